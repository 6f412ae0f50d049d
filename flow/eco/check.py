# ============================================================================
# check.py
# Compare points of a database against the new netlist
# ============================================================================

import argparse
import os
import sys

from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, "flow/common")
import netlist as model
from settings import Settings

parser = argparse.ArgumentParser()
parser.add_argument("--db", required=True)
parser.add_argument("--netlist", required=True, help="the new synthesized netlist as Yosys JSON")
parser.add_argument("--seed", type=int, default=2)
arguments = parser.parse_args()

settings = Settings("flow/tda_chan/config.tcl")
held = {port: 0 for port in settings.items("design_scan_controls")}
ignored = [r"port:scan_(in|out)\[?\d*\]?"]
cells = model.read_liberty(settings.text("kit_cell_lib(slow)"))
new = model.read_json_netlist(arguments.netlist, cells, settings.text("design_name"),
                              set(settings.items("design_macros")))
tech = Tech()
design = Design(tech)
design.readDb(arguments.db)
old = model.read_odb_netlist(design.getBlock(), cells)

# The seed differs from the patch's own, so that the check draws new vectors
differ, missing, agree = model.compare(old, new, arguments.seed, held, ignored)
for key in differ[:20]:
    print(f"differs     {key}")
for key in missing[:20]:
    print(f"missing     {key}")
if old.undriven:
    print(f"undriven    {len(old.undriven)} nets, first {old.net_names[old.undriven[0]]}")
if differ or missing or old.undriven:
    print(f"ECO CHECK FAIL: {len(differ)} compare points differ, {len(missing)} missing, "
          f"{len(old.undriven)} nets undriven, {agree} agree ({model.WIDTH} vectors)")
    sys.exit(1)
print(f"ECO CHECK PASS: {agree} compare points agree ({model.WIDTH} vectors)")
