# ============================================================================
# hold_cells.py : hold repair cells by kind and role
# ============================================================================
# Usage: openroad -python hold_cells.py DESIGN.odb [--max N] [--report FILE]

import argparse
import os
import re
import sys

KINDS = ("HB", "BUF", "other")
ROLES = ("scan link", "scan and logic", "functional")

# repair_timing names its cells hold<N> under the module's path, and the ECO
# stage names its fallback cells eco_hold_<round>_<N>, also under the path of
# the module whose pin they drive (two in u_tone_buffer in the release 1.2
# run, which the check of that run's commit left out).
REPAIR_NAME = re.compile(r"(^|/)hold[0-9]+$")
ECO_NAME = re.compile(r"(^|/)eco_hold_")


def fail(message):
    sys.exit(f"hold_cells: FAIL, {message}")


def kind_of(master):
    name = master.getName()
    if name.startswith("HB"):
        return "HB"
    if name.startswith("BUF"):
        return "BUF"
    return "other"


def output_net(inst):
    for iterm in inst.getITerms():
        if iterm.isOutputSignal():
            return iterm.getNet()
    return None


def reached_pins(inst, holds, memo, visiting):
    """Pins that a hold cell drives, through any hold cells after it."""
    name = inst.getName()
    if name in memo:
        return memo[name]
    if name in visiting:
        fail(f"hold cells form a loop at {name}")
    visiting.add(name)
    pins = set()
    net = output_net(inst)
    if net is not None:
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            sink = iterm.getInst()
            if sink.getName() in holds:
                pins |= reached_pins(sink, holds, memo, visiting)
            else:
                pins.add((sink.getName(), iterm.getMTerm().getName()))
        for bterm in net.getBTerms():
            pins.add(("", bterm.getName()))
    visiting.discard(name)
    memo[name] = frozenset(pins)
    return memo[name]


def role_of(pins):
    scan = sum(1 for _, pin in pins if pin == "SI")
    if scan == len(pins):
        return "scan link"
    if scan:
        return "scan and logic"
    return "functional"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("odb")
    parser.add_argument("--max", type=int, help="most hold cells allowed")
    parser.add_argument("--report", help="file for the table")
    args = parser.parse_args()

    if not os.path.isfile(args.odb):
        fail(f"no database {args.odb}")
    sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
    import slices
    try:
        _, block = slices.load(args.odb)
    except Exception as error:
        fail(f"cannot read {args.odb}: {error}")
    if block is None or not block.getInsts():
        fail(f"no instances in {args.odb}")

    # Hold cells by name
    holds = {}
    origins = {"repair": 0, "eco": 0}
    for inst in block.getInsts():
        name = inst.getName()
        if ECO_NAME.search(name):
            origins["eco"] += 1
        elif REPAIR_NAME.search(name):
            origins["repair"] += 1
        else:
            continue
        holds[name] = inst
    if not holds:
        fail(f"no cell named hold<N> or eco_hold_* in {args.odb}")

    # Kind and role
    # An unloaded hold cell has no role, so it stops the check.
    counts = {kind: dict.fromkeys(ROLES, 0) for kind in KINDS}
    masters = {}
    memo = {}
    for name, inst in sorted(holds.items()):
        pins = reached_pins(inst, holds, memo, set())
        if not pins:
            fail(f"hold cell {name} drives no pin")
        kind = kind_of(inst.getMaster())
        counts[kind][role_of(pins)] += 1
        master = inst.getMaster().getName()
        masters[master] = masters.get(master, 0) + 1

    # Table
    total = len(holds)
    lines = [f"{'kind':<8}" + "".join(f"{role:>16}" for role in ROLES) + f"{'total':>10}"]
    for kind in KINDS:
        row = counts[kind]
        lines.append(f"{kind:<8}" + "".join(f"{row[role]:>16,}" for role in ROLES) + f"{sum(row.values()):>10,}")
    lines.append(f"{'total':<8}" + "".join(f"{sum(counts[k][role] for k in KINDS):>16,}" for role in ROLES)
                 + f"{total:>10,}")
    lines.append("")
    lines.append(f"{'master':<24}{'cells':>10}")
    for master, count in sorted(masters.items(), key=lambda item: -item[1]):
        lines.append(f"{master:<24}{count:>10,}")
    lines.append("")
    lines.append(f"repair_timing (hold<N>) {origins['repair']:,}, ECO (eco_hold_*) {origins['eco']:,}")
    text = "\n".join(lines)
    print(text)
    if args.report:
        os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
        with open(args.report, "w") as report:
            report.write(text + "\n")

    if args.max is not None and total > args.max:
        fail(f"{total:,} hold cells, above the limit of {args.max:,}")
    limit = f" within the limit of {args.max:,}" if args.max is not None else ""
    print(f"hold_cells: PASS, {total:,} hold cells{limit}")


if __name__ == "__main__":
    main()
