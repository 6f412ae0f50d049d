# ============================================================================
# spares.py
# Spare cell groups beside each bank engine's weight path
# ============================================================================

import fnmatch
import os
import re
import sys

import odb
from openroad import Design, Tech

sys.path.insert(0, "flow/common")
from settings import Settings

level = os.environ["LEVEL"]
settings = Settings(f"flow/{level}/config.tcl")
source_db, target_db = sys.argv[1:3]

tech = Tech()
design = Design(tech)
design.readDb(source_db)
block = design.getBlock()
database = block.getDataBase()

# A level without spare cells passes its database through
if not settings.items("place_spare_cells"):
    design.writeDb(target_db)
    sys.exit(0)


def plain(name):
    return name.replace("\\", "")


def center(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2


def natural_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def master(name):
    found = database.findMaster(name)
    if found is None:
        sys.exit(f"spares: no master {name}")
    return found


def tie(name, cell_and_pin, x, y):
    cell, pin = cell_and_pin
    inst = odb.dbInst_create(block, master(cell), f"{name}_tie")
    net = odb.dbNet_create(block, name)
    inst.findITerm(pin).connect(net)
    inst.setLocation(x, y)
    inst.setPlacementStatus("PLACED")
    held.extend([inst, net])
    return net


# ============================================================================
# Bank engines
# ============================================================================
# A bank engine is found from its SRAM: the shortest part of the SRAM's
# hierarchical name that matches the bank pattern names the engine.
macro_names = set(settings.items("design_macros"))
bank_pattern = settings.text("place_bank_pattern")
weight_pattern = settings.text("place_weight_pattern")
srams = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() in macro_names),
               key=lambda inst: natural_key(inst.getName()))

engines = []
for sram in srams:
    levels = plain(sram.getName()).split(".")
    prefixes = [".".join(levels[:depth]) for depth in range(1, len(levels))]
    engine = next((prefix for prefix in prefixes if fnmatch.fnmatchcase(prefix, bank_pattern)), None)
    if engine is None:
        sys.exit(f"spares: {plain(sram.getName())} lies in no instance named {bank_pattern}")
    engines.append(engine + ".")

held = []
clock_net = block.findNet(settings.text("design_clock"))
spare_masters = settings.items("place_spare_cells")
report = []

# ============================================================================
# Spare groups
# ============================================================================
for number, prefix in enumerate(engines):
    weight_cells = [inst for inst in block.getInsts()
                    if plain(inst.getName()).startswith(prefix)
                    and fnmatch.fnmatchcase(plain(inst.getName()), weight_pattern)
                    and not inst.getMaster().isBlock()]
    if not weight_cells:
        sys.exit(f"spares: no cell of {prefix} matches {weight_pattern}")
    x = sum(center(inst)[0] for inst in weight_cells) // len(weight_cells)
    y = sum(center(inst)[1] for inst in weight_cells) // len(weight_cells)

    low = tie(f"spare_bank{number}_low", settings.items("kit_tie_low"), x, y)
    high = tie(f"spare_bank{number}_high", settings.items("kit_tie_high"), x, y)
    for index, name in enumerate(spare_masters):
        spare = odb.dbInst_create(block, master(name), f"spare_bank{number}_{index}_{name}")
        for iterm in spare.getITerms():
            mterm = iterm.getMTerm()
            if mterm.getSigType() in ("POWER", "GROUND") or mterm.getIoType() != "INPUT":
                continue
            if spare.getMaster().isSequential() and mterm.getName() == "CLK":
                iterm.connect(clock_net)
            elif mterm.getName() == "RESET_B":
                iterm.connect(high)
            else:
                iterm.connect(low)
        spare.setLocation(x + (index - len(spare_masters) // 2) * 4000, y)
        spare.setPlacementStatus("PLACED")

        # Spare flops stay free: a dont_touch flop stops the clock tree builder.
        if not spare.getMaster().isSequential():
            held.append(spare)
    report.append(f"spare_bank{number}  {prefix:32} {len(weight_cells):5} weight cells"
                  f"  at ({x / 1000:.1f}, {y / 1000:.1f})")

block.globalConnect(False, False)
for item in held:
    item.setDoNotTouch(True)
design.writeDb(target_db)
print("\n".join(report))
