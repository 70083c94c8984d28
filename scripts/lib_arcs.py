#!/usr/bin/env python3
"""lib_arcs.py : how far the arcs of one Liberty model moved against another

Usage: scripts/lib_arcs.py OLD.lib NEW.lib [INDEX]

Reads the pins of the saker_irc cell in both models and, for each timing
type (setup, hold, recovery, clock-to-output, clock tree path), prints the
number of rise and fall values found in both, the mean difference NEW - OLD
of each and the range over both, in the models' time unit. Tables are read
at the load index INDEX (default 11.52, a point of the models' index);
scalar values are read as they stand. Fails on a file it cannot read, on a
table without the index, and on an arc that is in one model only.
"""
import re
import sys


def arcs(path, index):
    """{(pin, related_pin, timing_type, table): value}"""
    text = open(path).read()
    if 'cell ("saker_irc")' not in text and "cell(saker_irc)" not in text:
        sys.exit(f"lib_arcs: no saker_irc cell in {path}")
    result = {}
    pin = None
    timing = None
    table = None
    table_index = None
    for number, line in enumerate(text.splitlines(), 1):
        s = line.strip()
        m = re.match(r'pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{', s)
        if m:
            pin = m.group(1)
            continue
        if s.startswith("timing()") or s.startswith("timing ()"):
            timing = {"related_pin": "", "timing_type": ""}
            continue
        if timing is None:
            continue
        m = re.match(r'(related_pin|timing_type)\s*:\s*"?([^";]+)"?\s*;', s)
        if m:
            timing[m.group(1)] = m.group(2)
            continue
        m = re.match(r'(\w+)\s*\(\s*[\w]*\s*\)\s*\{', s)
        if m:
            table = m.group(1)
            table_index = None
            continue
        m = re.match(r'index_1\s*\(\s*"([^"]*)"\s*\)', s)
        if m and table:
            table_index = [float(v) for v in m.group(1).split(",")]
            continue
        m = re.match(r'values\s*\(\s*"([^"]*)"\s*\)', s)
        if m and table:
            values = [float(v) for v in m.group(1).split(",")]
            if table_index is None:
                if len(values) != 1:
                    sys.exit(f"lib_arcs: {path} line {number}: table without index")
                value = values[0]
            else:
                hits = [i for i, x in enumerate(table_index) if abs(x - index) < 1e-6]
                if not hits:
                    sys.exit(f"lib_arcs: {path} line {number}: index {index} not in the table")
                value = values[hits[0]]
            key = (pin, timing["related_pin"], timing["timing_type"], table)
            if key in result:
                sys.exit(f"lib_arcs: {path} line {number}: arc {key} twice")
            result[key] = value
            table = None
            continue
    if not result:
        sys.exit(f"lib_arcs: no arcs read from {path}")
    return result


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit(__doc__)
    index = float(sys.argv[3]) if len(sys.argv) == 4 else 11.52
    old = arcs(sys.argv[1], index)
    new = arcs(sys.argv[2], index)
    only = sorted(set(old) ^ set(new))
    if only:
        for key in only[:10]:
            print(f"lib_arcs: arc in one model only: {key}")
        sys.exit(f"lib_arcs: {len(only)} arcs in one model only")
    groups = {}
    for key in sorted(old):
        pin, related, kind, table = key
        if table.endswith("transition"):
            continue
        edge = "rise" if "rise" in table else "fall"
        name = kind
        if kind == "setup_rising" and pin == "rst_n":
            name = "setup_rising (rst_n)"
        groups.setdefault(name, {}).setdefault(edge, []).append(new[key] - old[key])
    print(f"{'timing type':26s} {'arcs (rise, fall)':18s} {'mean (rise, fall)':22s} range")
    for name, edges in sorted(groups.items()):
        rise, fall = edges.get("rise", []), edges.get("fall", [])
        both = rise + fall
        mean = lambda v: f"{sum(v) / len(v):+.1f}" if v else "-"
        print(f"{name:26s} {len(rise):>4d}, {len(fall):<12d} {mean(rise):>8s}, {mean(fall):<12s} "
              f"{min(both):+.1f} to {max(both):+.1f}")


if __name__ == "__main__":
    main()
