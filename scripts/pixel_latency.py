#!/usr/bin/env python3
# ============================================================================
# pixel_latency.py
# Builds and runs the pixel latency probe
# ============================================================================

import argparse
import json
import os
import re
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--limit", type=int, default=12, help="cycles, the specification's limit")
parser.add_argument("--build", default="build/latency")
options = parser.parse_args()

kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
sram = os.path.join(kit, "sg13g2_sram", "verilog")
cells = os.path.join(kit, "sg13g2_stdcell", "verilog")

design = json.load(open("design.json"))
sources = design["files"] + [
    os.path.join(sram, "RM_IHPSG13_2P_512x32_c2_bm_bist.v"),
    os.path.join(sram, "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"),
    os.path.join(sram, "RM_IHPSG13_1P_512x64_c2_bm_bist.v"),
    os.path.join(sram, "RM_IHPSG13_1P_core_behavioral_bm_bist.v"),
    os.path.join(cells, "sg13g2_stdcell.v"),
    os.path.join(cells, "sg13g2_udp.v"),
    "tests/latency_tb.sv",
]
for path in sources:
    if not os.path.exists(path):
        sys.exit(f"pixel latency: missing source {path}")

# Build
os.makedirs(options.build, exist_ok=True)
build = ["verilator", "--binary", "--timing", "-j", "4", "-Wno-fatal", "-Wno-lint", "-Wno-style",
         "-DFUNCTIONAL", "--top-module", "latency_tb", "--Mdir", options.build, "-o", "latency"] + sources
result = subprocess.run(build, capture_output=True, text=True)
if result.returncode != 0:
    sys.stdout.write(result.stdout[-4000:] + result.stderr[-4000:])
    sys.exit("pixel latency: build failed")

# Run
run = subprocess.run([os.path.join(options.build, "latency"), f"+limit={options.limit}"],
                     capture_output=True, text=True, timeout=600)
sys.stdout.write(run.stdout)
if run.returncode != 0:
    sys.exit("pixel latency: simulation crashed")
if not re.search(r"^LATENCY PASS ", run.stdout, re.M) or re.search(r"^LATENCY FAIL", run.stdout, re.M):
    sys.exit("pixel latency: FAIL")
print("pixel latency: PASS")
