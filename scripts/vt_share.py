# ============================================================================
# vt_share.py : SLVT, LVT and RVT shares of the standard cells
# ============================================================================
# Usage: openroad -python vt_share.py DESIGN.odb [--limit PERCENT]

import argparse
import os
import sys

FLAVOURS = {"SL": "SLVT", "L": "LVT", "R": "RVT"}
PHYSICAL_TYPES = ("CORE_WELLTAP", "CORE_SPACER", "CORE_ANTENNACELL")


def fail(message):
    sys.exit(f"vt_share: FAIL, {message}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("odb")
    parser.add_argument("--limit", type=float, default=35.0, help="highest SLVT share in percent")
    args = parser.parse_args()

    if not os.path.exists(args.odb):
        fail(f"no database {args.odb}")
    sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
    import slices
    _, block = slices.load(args.odb)

    # Count the logic cells
    # Taps, fillers and decaps carry no logic, so they stay out of the count.
    counts = dict.fromkeys(FLAVOURS.values(), 0)
    for inst in block.getInsts():
        master = inst.getMaster()
        name = master.getName()
        if not master.isCore() or master.getType() in PHYSICAL_TYPES or name.startswith(("DECAP", "FILLER")):
            continue
        suffix = name.rsplit("_", 1)[-1]
        if suffix not in FLAVOURS:
            fail(f"no threshold flavour in {name}")
        counts[FLAVOURS[suffix]] += 1

    # Report
    total = sum(counts.values())
    if not total:
        fail(f"no standard cells in {args.odb}")
    print(f"{'flavour':<8}{'cells':>9}{'share':>9}")
    for flavour, count in counts.items():
        print(f"{flavour:<8}{count:>9}{100 * count / total:>8.2f}%")
    print(f"{'total':<8}{total:>9}")

    share = 100 * counts["SLVT"] / total
    if share > args.limit:
        fail(f"SLVT share {share:.2f}% is above the limit of {args.limit:g}%")
    print(f"vt_share: PASS, SLVT share {share:.2f}% within the limit of {args.limit:g}%")


if __name__ == "__main__":
    main()
