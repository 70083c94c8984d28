#!/usr/bin/env python3
# ============================================================================
# shift_hold.py : move the hold arcs of chosen pins in a model
# ============================================================================
import argparse
import fnmatch
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--pins", required=True, help="glob of the pins to move")
parser.add_argument("--ps", type=float, required=True)
parser.add_argument("models", nargs="+")
args = parser.parse_args()

for path in args.models:
    lines = open(path).read().split("\n")
    pin = ""
    kind = ""
    moved = 0
    for number, line in enumerate(lines):
        match = re.match(r'\s*pin\("([^"]+)"\)', line)
        if match:
            pin = match.group(1)
        match = re.match(r"\s*timing_type : (\w+);", line)
        if match:
            kind = match.group(1)
        match = re.match(r'(\s*values\(")([-0-9.]+)("\);)$', line)
        if match and kind == "hold_rising" and fnmatch.fnmatchcase(pin, args.pins):
            value = float(match.group(2)) + args.ps
            lines[number] = f"{match.group(1)}{value:.5f}{match.group(3)}"
            moved += 1
    if not moved:
        sys.exit(f"shift_hold: no hold arc of {args.pins} in {path}")
    open(path, "w").write("\n".join(lines))
    print(f"shift_hold: {moved} hold values of {args.pins} moved by {args.ps} ps in {path}")
