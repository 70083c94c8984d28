#!/usr/bin/env python3
"""parent_summary.py : summary of one parent timing folder

Usage: scripts/parent_summary.py DIR

DIR is the folder of make parent-timing or make parent-timing-old (for
example build/flow/views/base/parent). For each pair of runs
flat_TAG.tsv and model_TAG.tsv it reads the slack of every pin and check,
and prints the number of pin, corner, mode and check pairs timed in both
runs, the largest difference of model and flat slack, and the largest
differences above and below zero for the inputs other than rst_n, for
rst_n and for the outputs, by corner, mode and check (positive: the model
is optimistic). The outputs are the output ports of the block's netlist
saker_irc.v beside DIR. Fails on a missing folder, netlist or run, and on
a line it cannot parse.
"""
import glob
import os
import re
import sys


def read(path):
    rows = {}
    for number, line in enumerate(open(path), 1):
        if line.startswith("#") or line.startswith("pin\t"):
            continue
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 4:
            sys.exit(f"parent_summary: {path} line {number}: cannot parse")
        rows[(fields[0], fields[1])] = fields[2]
    return rows


def outputs(netlist):
    names = set()
    text = open(netlist).read()
    module = text[text.index("module saker_irc"):]
    module = module[:module.index("endmodule")]
    for match in re.finditer(r"^\s*output\s+(\[(\d+):(\d+)\]\s+)?(\w+)\s*;", module, re.M):
        if match.group(1):
            high, low = int(match.group(2)), int(match.group(3))
            for bit in range(min(high, low), max(high, low) + 1):
                names.add(f"{match.group(4)}[{bit}]")
        else:
            names.add(match.group(4))
    if not names:
        sys.exit(f"parent_summary: no outputs in {netlist}")
    return names


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    folder = sys.argv[1]
    flats = sorted(glob.glob(os.path.join(folder, "flat_*.tsv")))
    if not flats:
        sys.exit(f"parent_summary: no flat runs in {folder}")
    block_outputs = outputs(os.path.join(os.path.dirname(os.path.abspath(folder)), "saker_irc.v"))
    pairs = 0
    untimed = 0
    largest = (0.0, None)
    groups = {}
    for flat_path in flats:
        tag = os.path.basename(flat_path)[len("flat_"):-len(".tsv")]
        model_path = os.path.join(folder, f"model_{tag}.tsv")
        if not os.path.exists(model_path):
            sys.exit(f"parent_summary: no model run for {tag}")
        flat, model = read(flat_path), read(model_path)
        for (pin, check), value in flat.items():
            try:
                difference = float(model[(pin, check)]) - float(value)
            except (KeyError, ValueError):
                untimed += 1
                continue
            pairs += 1
            if abs(difference) > abs(largest[0]):
                largest = (difference, f"{pin} {tag} {check}")
            group = "rst_n" if pin == "rst_n" else ("outputs" if pin in block_outputs else "inputs")
            low, high = groups.get((group, tag, check), ((0.0, "-"), (0.0, "-")))
            if difference > high[0]:
                high = (difference, pin)
            if difference < low[0]:
                low = (difference, pin)
            groups[(group, tag, check)] = (low, high)
    print(f"parent_summary: {pairs} pairs timed in both runs, {untimed} not, "
          f"largest difference {largest[0]:+.3f} ps ({largest[1]})")
    for (group, tag, check), (low, high) in sorted(groups.items()):
        print(f"parent_summary: {group:8s} {tag:9s} {check:5s} above zero {high[0]:+7.1f} {high[1]:18s} "
              f"below zero {low[0]:+7.1f} {low[1]}")


if __name__ == "__main__":
    main()
