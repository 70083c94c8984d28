#!/usr/bin/env python3
# ============================================================================
# test_compare.py : self-test of compare.py on synthetic result files
# ============================================================================

import os
import subprocess
import sys
import tempfile

HERE = os.path.dirname(os.path.abspath(__file__))
COMPARE = os.path.join(HERE, "compare.py")

PINS = ["tone_valid", "tone_sos", "tone_data[0]", "tone_data[47]",
        "chest_valid", "chest_sos", "chest_data[5]",
        "soft_valid", "soft_data[15]",
        "eq_valid", "eq_sos", "eq_data[31]", "eq_sinr[7]",
        "hsel", "haddr[11]", "htrans[1]", "hwrite", "hsize[2]", "hwdata[0]",
        "hready", "hrdata[3]", "hreadyout", "hresp",
        "scan_in[0]", "scan_en", "scan_out[15]", "rst_n", "hresetn"]


# ----------------------------------------------------------------------------
# Synthetic runs
# ----------------------------------------------------------------------------

def rows(run, corner, mode):
    out = []
    for index, pin in enumerate(PINS):
        for check in ("setup", "hold"):
            if pin in ("rst_n", "hresetn") and check == "setup":
                out.append([pin, check, "none", "not timed"])
                continue
            if pin == "scan_en" and mode == "func":
                out.append([pin, check, "none", "case analysis"])
                continue
            flat = 100.0 + 7.5 * index + (40.0 if check == "setup" else 0.0)
            if corner == "ff":
                flat -= 30.0
            model = flat + (0.4 if index % 3 == 0 else -9.5 if index % 3 == 1 else 0.0)
            slack = flat if run == "flat" else model
            out.append([pin, check, f"{slack:.2f}", ""])
    return out


def write_run(folder, run, corner, mode, table):
    lines = [f"# parent timing run={run} corner={corner} mode={mode}",
             "pin\tcheck\tslack_ps\tnote"]
    lines += ["\t".join(row) for row in table]
    lines.append(f"# end {len(table)} rows")
    with open(os.path.join(folder, f"{run}_{corner}_{mode}.tsv"), "w") as out:
        out.write("\n".join(lines) + "\n")


def good_set(folder):
    for run in ("flat", "model"):
        for corner in ("ss", "ff"):
            for mode in ("func", "shift"):
                write_run(folder, run, corner, mode, rows(run, corner, mode))


def edit(folder, name, change):
    path = os.path.join(folder, name)
    with open(path) as stream:
        lines = stream.read().split("\n")
    change(lines)
    with open(path, "w") as out:
        out.write("\n".join(lines))


def set_slack(pin, check, shift):
    def change(lines):
        for number, line in enumerate(lines):
            fields = line.split("\t")
            if fields[:2] == [pin, check]:
                fields[2] = f"{float(fields[2]) + shift:.2f}"
                lines[number] = "\t".join(fields)
                return
        raise KeyError(pin)
    return change


def untime(pin, check):
    def change(lines):
        for number, line in enumerate(lines):
            if line.split("\t")[:2] == [pin, check]:
                lines[number] = f"{pin}\t{check}\tnone\tno path"
                return
        raise KeyError(pin)
    return change


def garble(lines):
    lines[5] = lines[5].replace("\t", " ")


def drop_row(lines):
    del lines[4]


def remove(folder):
    os.remove(os.path.join(folder, "model_ff_shift.tsv"))


# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------

# Each bad case: label, edit of the good set, text expected in the output
BAD_CASES = [
    ("model 0.6 ps above flat",
     lambda folder: edit(folder, "model_ss_func.tsv", set_slack("tone_data[0]", "setup", 0.6)),
     "ss func setup tone_data[0]: flat 155.00 ps, model 155.60 ps, model optimistic by 0.60 ps"),
    ("model 10.5 ps below flat",
     lambda folder: edit(folder, "model_ff_shift.tsv", set_slack("hrdata[3]", "hold", -10.5)),
     "ff shift hold hrdata[3]: flat 220.00 ps, model 209.50 ps, model pessimistic by 10.50 ps"),
    ("pin timed in one run only",
     lambda folder: edit(folder, "model_ss_shift.tsv", untime("eq_sinr[7]", "hold")),
     "ss shift hold eq_sinr[7]: timed in the flat run only, model gives 'no path'"),
    ("missing file", remove, "model_ff_shift.tsv: missing"),
    ("unparsable line",
     lambda folder: edit(folder, "flat_ff_func.tsv", garble), "flat_ff_func.tsv line 6: cannot parse"),
    ("count mismatch",
     lambda folder: edit(folder, "flat_ss_shift.tsv", drop_row),
     "flat_ss_shift.tsv line 58: trailer gives 56 rows, the file holds 55"),
]


def run_compare(folder):
    table = os.path.join(folder, "table.rst")
    process = subprocess.run([sys.executable, COMPARE, folder, "--table", table,
                              "--title", "Synthetic parent timing."],
                             capture_output=True, text=True)
    return process.returncode, process.stdout + process.stderr, table


def main():
    failed = 0
    with tempfile.TemporaryDirectory() as scratch:
        folder = os.path.join(scratch, "good")
        os.mkdir(folder)
        good_set(folder)
        code, output, table = run_compare(folder)
        with open(table) as stream:
            text = stream.read()
        good = (code == 0 and output.rstrip().endswith(f"parent: PASS, {len(PINS)} pins compared in 8 runs")
                and "\nSynthetic parent timing.\n" in text
                and "case analysis" in text)
        print(f"test_compare: {'ok  ' if good else 'FAIL'} good set passes")
        if not good:
            print(output)
            failed += 1

        for number, (label, change, expected) in enumerate(BAD_CASES):
            folder = os.path.join(scratch, f"bad{number}")
            os.mkdir(folder)
            good_set(folder)
            change(folder)
            code, output, _ = run_compare(folder)
            caught = code == 1 and expected in output and "parent: FAIL, " in output
            print(f"test_compare: {'ok  ' if caught else 'FAIL'} {label} fails")
            if not caught:
                print(output)
                failed += 1

    print(f"test_compare: {'PASS' if not failed else 'FAIL'}, "
          f"{1 + len(BAD_CASES) - failed} of {1 + len(BAD_CASES)} cases")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
