#!/usr/bin/env python3
# ============================================================================
# bench_variant.py
# Design files for the ECO bench on other RTL or cases
# ============================================================================

import argparse
import json
import sys

TREE = "build/eco/tree/"

parser = argparse.ArgumentParser()
parser.add_argument("design", help="design file of the patched tree")
parser.add_argument("target")
parser.add_argument("--frozen-rtl", action="store_true",
                    help="take every RTL file from the frozen tree")
parser.add_argument("--runs-from", metavar="DESIGN",
                    help="take the runs and their data from another design file")
options = parser.parse_args()

design = json.load(open(options.design))

# RTL of the frozen tree, bench and cases of the patched one
if options.frozen_rtl:
    def frozen(path):
        return path[len(TREE):] if path.startswith(TREE + "rtl/") else path

    moved = [path for path in design["files"] + design["bench"]["files"] if frozen(path) != path]
    if not moved:
        sys.exit(f"bench variant: no RTL of {TREE} in {options.design}")
    design["files"] = [frozen(path) for path in design["files"]]
    design["bench"]["files"] = [frozen(path) for path in design["bench"]["files"]]

# Runs and cases of the frozen tree
if options.runs_from:
    other = json.load(open(options.runs_from))
    design["bench"]["plusargs"] = other["bench"]["plusargs"]
    design["bench"]["data"] = other["bench"]["data"]

with open(options.target, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
