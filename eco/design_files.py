#!/usr/bin/env python3
# ============================================================================
# design_files.py
# Design files of the patched tree for the ECO sign-off
# ============================================================================

import json
import re
import sys

TREE = "build/eco/tree"

PAIRS = (
    ("designs/tda_chan.json", "designs/tda_chan_eco.json"),
    ("design.json", "designs/tda_top_eco.json"),
)


def in_tree(path):
    return f"{TREE}/{path}"


def patched(design):
    design = json.loads(json.dumps(design))
    design["files"] = [in_tree(path) for path in design["files"]]
    for key in ("spec", "model"):
        if key in design:
            design[key] = in_tree(design[key])
    bench = design["bench"]
    bench["files"] = [in_tree(path) for path in bench["files"]]
    bench["data"] = [in_tree(path) for path in bench.get("data", [])]
    # The bench opens tests/cases/NAME from its run folder two levels down
    bench["plusargs"] = [re.sub(r"\+test=(\S+)", rf"+test=../../{TREE}/tests/cases/\1", args)
                         for args in bench["plusargs"]]
    return design


check = "--check" in sys.argv
stale = []
for source, target in PAIRS:
    with open(source) as handle:
        text = json.dumps(patched(json.load(handle)), indent=2) + "\n"
    if check:
        with open(target) as handle:
            if handle.read() != text:
                stale.append(target)
    else:
        with open(target, "w") as handle:
            handle.write(text)
if stale:
    sys.exit(f"design files out of date: {' '.join(stale)} (run eco/design_files.py)")
