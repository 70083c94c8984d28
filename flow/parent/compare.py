#!/usr/bin/env python3
# ============================================================================
# compare.py : parent timing of the models against the flat block
# ============================================================================
# Usage: compare.py FOLDER --table OUT.rst [--title TEXT]

import argparse
import math
import os
import sys

RUNS = ("flat", "model")
CORNERS = ("ss", "ff")
MODES = ("func", "shift")
CHECKS = ("setup", "hold")
COLUMNS = "pin\tcheck\tslack_ps\tnote"

OPTIMISTIC_PS = 0.5
PESSIMISTIC_PS = 10.0

GROUPS = (
    ("tones", ("tone_valid", "tone_sos", "tone_data[*]")),
    ("channel estimates", ("chest_valid", "chest_sos", "chest_data[*]")),
    ("soft symbols", ("soft_valid", "soft_data[*]")),
    ("east outputs", ("eq_valid", "eq_sos", "eq_data[*]", "eq_sinr[*]")),
    ("AHB inputs", ("hsel", "haddr[*]", "htrans[*]", "hwrite", "hsize[*]",
                    "hwdata[*]", "hready")),
    ("AHB outputs", ("hrdata[*]", "hreadyout", "hresp")),
    ("scan inputs", ("scan_in[*]", "scan_en")),
    ("scan outputs", ("scan_out[*]",)),
    ("resets", ("rst_n", "hresetn")),
)

DEFAULT_TITLE = "Parent timing of the saker_irc models against the flat block."


def group_of(pin):
    base, bracket, rest = pin.partition("[")
    bit = bracket and rest.endswith("]") and rest[:-1].isdigit()
    for group, members in GROUPS:
        for member in members:
            if member.endswith("[*]"):
                if bit and member[:-3] == base:
                    return group
            elif member == pin:
                return group
    return None


# ----------------------------------------------------------------------------
# Result files
# ----------------------------------------------------------------------------

class Result:
    def __init__(self, slack, note, line):
        self.slack = slack
        self.note = note
        self.line = line


def parse_slack(text):
    if text == "none":
        return None
    value = float(text)
    if not math.isfinite(value):
        raise ValueError(text)
    return value


def read_result(path, run, corner, mode, faults):
    name = os.path.basename(path)
    if not os.path.isfile(path):
        faults.append(f"{name}: missing")
        return None
    with open(path, encoding="utf-8", errors="replace") as stream:
        lines = stream.read().split("\n")
    if lines and lines[-1] == "":
        lines.pop()

    def fault(number, reason):
        faults.append(f"{name} line {number}: {reason}")

    title = f"# parent timing run={run} corner={corner} mode={mode}"
    if not lines or lines[0].strip() != title:
        fault(1, f"expected '{title}'")
        return None
    if len(lines) < 2 or lines[1].rstrip("\r") != COLUMNS:
        fault(2, "expected the column line pin, check, slack_ps, note")
        return None

    rows = {}
    broken = False
    trailer = None
    for number, text in enumerate(lines[2:], start=3):
        text = text.rstrip("\r")
        if trailer is not None:
            fault(number, "line after the trailer")
            return None
        if text.startswith("# end "):
            words = text.split()
            if len(words) != 4 or words[3] != "rows" or not words[2].isdigit():
                fault(number, f"cannot parse trailer '{text}'")
                return None
            trailer = (number, int(words[2]))
            continue
        fields = text.split("\t")
        if len(fields) == 3:
            fields.append("")
        try:
            if len(fields) != 4 or not fields[0] or fields[1] not in CHECKS:
                raise ValueError(text)
            slack = parse_slack(fields[2])
        except ValueError:
            fault(number, f"cannot parse '{text}'")
            broken = True
            continue
        note = fields[3].strip()
        if slack is None and not note:
            fault(number, f"{fields[0]} {fields[1]} is not timed and gives no reason")
            broken = True
            continue
        key = (fields[0], fields[1])
        if key in rows:
            fault(number, f"second row for {fields[0]} {fields[1]}")
            broken = True
            continue
        if group_of(fields[0]) is None:
            fault(number, f"pin {fields[0]} is in no port group")
            broken = True
        rows[key] = Result(slack, note, number)

    if trailer is None:
        fault(len(lines) + 1, "no trailer '# end N rows'")
        return None
    if trailer[1] != len(lines) - 3:
        fault(trailer[0], f"trailer gives {trailer[1]} rows, the file holds "
                          f"{len(lines) - 3}")
        return None
    return None if broken else rows


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

def compare(flat, model, corner, mode, failures, untimed, deltas):
    names = {"flat": f"flat_{corner}_{mode}.tsv", "model": f"model_{corner}_{mode}.tsv"}
    for key in sorted(set(flat) | set(model)):
        pin, check = key
        place = f"{corner} {mode} {check} {pin}"
        if key not in model or key not in flat:
            present, absent = ("flat", "model") if key in flat else ("model", "flat")
            line = (flat if key in flat else model)[key].line
            failures.append((pin, f"{place}: in {names[present]} line {line}, "
                                  f"no row in {names[absent]}"))
            continue
        reference = flat[key]
        candidate = model[key]
        if reference.slack is None and candidate.slack is None:
            untimed.append((pin, corner, mode, check, reference.note, candidate.note))
            continue
        if reference.slack is None or candidate.slack is None:
            if candidate.slack is None:
                timed, other, missing = "flat", "model", candidate
            else:
                timed, other, missing = "model", "flat", reference
            failures.append((pin, f"{place}: timed in the {timed} run only, "
                                  f"{other} gives '{missing.note}' "
                                  f"({names[other]} line {missing.line})"))
            continue
        # Rounded to avoid failing a pin on the last bit of a 0.5 ps step.
        delta = round(candidate.slack - reference.slack, 6)
        deltas.append((pin, corner, mode, check, reference.slack, candidate.slack, delta))
        if delta > OPTIMISTIC_PS:
            verdict = f"model optimistic by {delta:.2f} ps"
        elif delta < -PESSIMISTIC_PS:
            verdict = f"model pessimistic by {-delta:.2f} ps"
        else:
            continue
        failures.append((pin, f"{place}: flat {reference.slack:.2f} ps, model "
                              f"{candidate.slack:.2f} ps, {verdict} "
                              f"({names['model']} line {candidate.line})"))


# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

def grid(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows)
              for column in range(len(header))]
    rule = "+" + "+".join("-" * (width + 2) for width in widths) + "+"
    bold = rule.replace("-", "=")

    def line(row):
        return "| " + " | ".join(str(cell).ljust(width)
                                 for cell, width in zip(row, widths)) + " |"

    out = [rule, line(header), bold]
    for row in rows:
        out += [line(row), rule]
    return "\n".join(out)


def literal(pin):
    return f"``{pin}``"


def group_rows(deltas):
    rows = []
    for group, _ in GROUPS:
        for corner in CORNERS:
            for mode in MODES:
                for check in CHECKS:
                    chosen = [entry for entry in deltas
                              if entry[1:4] == (corner, mode, check)
                              and group_of(entry[0]) == group]
                    row = [group, corner.upper(), mode, check, len(chosen)]
                    if not chosen:
                        rows.append(row + ["none"] * 5)
                        continue
                    worst = min(chosen, key=lambda entry: entry[4])
                    above = max(chosen, key=lambda entry: entry[6])
                    below = min(chosen, key=lambda entry: entry[6])
                    row += [literal(worst[0]), f"{worst[4]:.2f}", f"{worst[5]:.2f}"]
                    row.append(f"{above[6]:+.2f} {literal(above[0])}"
                               if above[6] > 0 else "none")
                    row.append(f"{below[6]:+.2f} {literal(below[0])}"
                               if below[6] < 0 else "none")
                    rows.append(row)
    return rows


def write_table(path, title, deltas, untimed, failures, faults):
    pins = len({entry[0] for entry in deltas})
    if faults:
        verdict = ("The comparison is incomplete, because result files are "
                   "missing or do not parse.")
    elif failures:
        verdict = (f"{len({pin for pin, _ in failures})} of the pins are outside "
                   "the bars or timed in one run only.")
    else:
        verdict = f"Every one of the {pins} pins timed in both runs is within the bars."
    text = [".. Generated by flow/parent/compare.py (make parent-timing). Do not edit.", "",
            title, "",
            f"A model slack may be at most {OPTIMISTIC_PS} ps above and "
            f"{PESSIMISTIC_PS:g} ps below the flat slack of the same pin and check. "
            + verdict,
            "",
            "The worst pin has the lowest flat slack in its group. The last two "
            "columns give the largest difference of model and flat slack above "
            "and below zero, in ps.",
            "",
            grid(["Group", "Corner", "Mode", "Check", "Pins timed", "Worst pin",
                  "Flat (ps)", "Model (ps)", "Above zero", "Below zero"],
                 group_rows(deltas)),
            ""]

    if untimed:
        text += ["The pins below are timed in neither run.", "",
                 grid(["Pin", "Corner", "Mode", "Check", "Flat", "Model"],
                      [[literal(pin), corner.upper(), mode, check, flat, model]
                       for pin, corner, mode, check, flat, model in untimed]),
                 ""]
    else:
        text += ["Every pin is timed in both runs.", ""]

    with open(path, "w", encoding="utf-8") as out:
        out.write("\n".join(text))


def main():
    parser = argparse.ArgumentParser(description="Compare the parent timing runs.")
    parser.add_argument("folder")
    parser.add_argument("--table", required=True)
    parser.add_argument("--title", default=DEFAULT_TITLE)
    parser.add_argument("--modes", default=",".join(MODES),
                        help="modes to compare, for models written in fewer")
    arguments = parser.parse_args()
    modes = tuple(arguments.modes.split(","))
    if not modes or any(mode not in MODES for mode in modes):
        print(f"parent: FAIL, unknown modes '{arguments.modes}'")
        return 1

    faults = []
    results = {}
    for run in RUNS:
        for corner in CORNERS:
            for mode in modes:
                path = os.path.join(arguments.folder, f"{run}_{corner}_{mode}.tsv")
                results[run, corner, mode] = read_result(path, run, corner, mode, faults)

    failures = []
    untimed = []
    deltas = []
    for corner in CORNERS:
        for mode in modes:
            flat = results["flat", corner, mode]
            model = results["model", corner, mode]
            if flat is not None and model is not None:
                compare(flat, model, corner, mode, failures, untimed, deltas)

    write_table(arguments.table, arguments.title, deltas, untimed, failures, faults)

    for fault in faults:
        print(f"parent: FAIL {fault}")
    for _, failure in failures:
        print(f"parent: FAIL {failure}")
    for pin, corner, mode, check, flat, model in untimed:
        print(f"parent: untimed {corner} {mode} {check} {pin}: flat '{flat}', model '{model}'")

    outside = len({pin for pin, _ in failures})
    if faults:
        print(f"parent: FAIL, {outside} pins outside the bars, "
              f"{len(faults)} fault{'s' if len(faults) != 1 else ''} in the result files")
        return 1
    if failures:
        print(f"parent: FAIL, {outside} pins outside the bars")
        return 1
    print(f"parent: PASS, {len({entry[0] for entry in deltas})} pins compared "
          f"in {len(results)} runs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
