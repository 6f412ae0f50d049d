# ============================================================================
# stamp.py
# Content stamp of a flow stage's inputs and settings
# ============================================================================

"""Rewrites the stamp file only when the inputs' content has changed, so that
make redoes a stage on a changed input and not on a newer date alone."""

import argparse
import hashlib
import json
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from settings import Settings

parser = argparse.ArgumentParser()
parser.add_argument("stamp")
parser.add_argument("--config", required=True)
parser.add_argument("--prefixes", nargs="*", default=[])
parser.add_argument("--files", nargs="*", default=[])
parser.add_argument("--rtl", action="store_true", help="adds the RTL files that the design file names")
arguments = parser.parse_args()
settings = Settings(arguments.config)

files = list(arguments.files)
design_json = settings.text("design_json") if "design_json" in settings else ""
if arguments.rtl and os.path.exists(design_json):
    with open(design_json) as handle:
        files = [design_json] + json.load(handle)["files"] + files

lines = []
for path in files:
    if not os.path.isfile(path):
        sys.exit(f"stamp: input {path} not found")
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for chunk in iter(lambda: handle.read(1 << 20), b""):
            digest.update(chunk)
    lines.append(f"file {path} {digest.hexdigest()}")

for name in sorted(settings.values):
    if any(name.startswith(prefix) for prefix in arguments.prefixes):
        lines.append(f"set {name} {settings.text(name)}")

content = "\n".join(lines) + "\n"
previous = open(arguments.stamp).read() if os.path.exists(arguments.stamp) else None
stage = os.path.basename(arguments.stamp)
if content != previous:
    os.makedirs(os.path.dirname(arguments.stamp) or ".", exist_ok=True)
    with open(arguments.stamp, "w") as handle:
        handle.write(content)
    print(f"stamp {stage}: inputs changed")
