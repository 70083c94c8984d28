#!/usr/bin/env python3
"""Power of a sign-off run by group, from sign-off's power/instances.tsv.

    python3 scripts/power_groups.py RUN_DIR [RUN_DIR ...]

RUN_DIR is a `signoff run` output folder (its power/instances.tsv lists
every instance with its cell and its internal, switching and leakage power
in watts). Each instance falls into one group, in this order:

  macros         the SRAM macros (fakeram*, fakeregfile*)
  clock network  clock buffers and inverters of the tree (instances named
                 clkbuf_*, clkinv_*, clkload*, delaybuf_*, and cells named
                 *CKINV* or *BUFx24*), and the clock gates (ICG*)
  registers      flip-flops and latches (SDF*, DFF*, DHL*, DLL*)
  hold cells     HB* delay cells, and BUFx2 buffers named hold* or eco_hold*
  physical       fillers, decaps and taps (no power in practice)
  logic          everything else

and the table gives total power by group in mW, with leakage summed over
all groups as a last row (it is part of each group's total as well).
Fails on a missing file, a header other than sign-off's or an unparsed line.
"""
import csv
import os
import sys

HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
ORDER = ["macros", "clock network", "registers", "hold cells", "logic", "physical"]


def group(instance, cell):
    base = instance.rsplit("/", 1)[-1]
    if cell.startswith(("fakeram", "fakeregfile")):
        return "macros"
    if cell.startswith("ICG") or base.startswith(("clkbuf_", "clkinv_", "clkload", "delaybuf_")) \
            or "CKINV" in cell or cell.startswith("BUFx24"):
        return "clock network"
    if cell.startswith(("SDF", "DFF", "DHL", "DLL")):
        return "registers"
    if cell.startswith("HB") or (cell.startswith("BUFx2_") and base.startswith(("hold", "eco_hold"))):
        return "hold cells"
    if cell.startswith(("FILLER", "DECAP", "TAPCELL")):
        return "physical"
    return "logic"


def read(run):
    path = os.path.join(run, "power", "instances.tsv")
    if not os.path.isfile(path):
        sys.exit(f"power_groups: FAIL, no {path}")
    totals = {name: [0, 0.0] for name in ORDER}
    leakage = 0.0
    with open(path) as handle:
        rows = csv.reader(handle, delimiter="\t")
        if next(rows, None) != HEADER:
            sys.exit(f"power_groups: FAIL, unexpected header in {path}")
        for number, row in enumerate(rows, start=2):
            if len(row) != len(HEADER):
                sys.exit(f"power_groups: FAIL, unparsed line {number} in {path}")
            try:
                leak = float(row[4])
                total = float(row[5])
            except ValueError:
                sys.exit(f"power_groups: FAIL, unparsed line {number} in {path}")
            entry = totals[group(row[0], row[1])]
            entry[0] += 1
            entry[1] += total
            leakage += leak
    return totals, leakage


def main():
    runs = sys.argv[1:]
    if not runs:
        sys.exit(__doc__)
    results = [read(run) for run in runs]
    names = [os.path.basename(os.path.normpath(run)) for run in runs]
    print("group".ljust(16) + "".join(f"{name:>24}" for name in names))
    for name in ORDER:
        cells = "".join(f"{t[name][0]:>10,} {t[name][1] * 1e3:>10.2f} mW  " for t, _ in results)
        print(name.ljust(16) + cells)
    print("all".ljust(16) + "".join(
        f"{sum(v[0] for v in t.values()):>10,} {sum(v[1] for v in t.values()) * 1e3:>10.2f} mW  " for t, _ in results))
    print("leakage".ljust(16) + "".join(f"{'':>10} {leak * 1e3:>10.2f} mW  " for _, leak in results))


if __name__ == "__main__":
    main()
