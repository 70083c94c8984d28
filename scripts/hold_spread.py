# ============================================================================
# hold_spread.py : flow hold estimates against sign-off, by class
# ============================================================================
# Usage: python3 hold_spread.py SPREAD_DIR SIGNOFF_TIMING_DIR RESULTS_DIR [--slow DIR] [--out DIR]

import argparse
import csv
import os
import re
import sys

import numpy

STAGES = {
    "cts": "4_cts.sdc",
    "grt": "5_1_grt.sdc",
    "final_single": "6_final.sdc",
    "final": "6_final.sdc",
    "final_once": "6_final.sdc",
}
CLASSES = ("scan link, one leaf", "scan link, two leaves", "input port", "internal")
PARTS = ("data_cell", "data_wire", "launch", "capture", "hold_time", "uncertainty", "crpr", "other")
NEAR = 30.0
HOLD_CELL = re.compile(r"(^|/)(hold[0-9]+|eco_hold_\S+)$")

csv.field_size_limit(sys.maxsize)


def fail(message):
    sys.exit(f"hold_spread: FAIL, {message}")


def read_rows(path):
    if not os.path.isfile(path):
        fail(f"no file {path}")
    with open(path) as stream:
        return list(csv.DictReader(stream, delimiter="\t", quoting=csv.QUOTE_NONE))


def hold_uncertainty(sdc):
    """Clock-level and pin-level hold uncertainty of a written SDC, in ps."""
    clocks, pins = {}, {}
    with open(sdc) as stream:
        for line in stream:
            found = re.match(r"set_clock_uncertainty -hold (\S+) (\S+)$", line.strip())
            if found:
                clocks[found.group(2)] = float(found.group(1))
                continue
            found = re.match(r"set_clock_uncertainty -hold (\S+) \[get_pins \{([^}]+)\}\]", line.strip())
            if found:
                pins[found.group(2)] = float(found.group(1))
    if not clocks:
        fail(f"no hold uncertainty in {sdc}")
    return clocks, pins


def signoff_facts(directory):
    """Hold slacks, uncertainty and input reference pins of one sign-off corner."""
    slacks, references, uncertainty = {}, {}, {}
    path = os.path.join(directory, "sta.tsv")
    if not os.path.isfile(path):
        fail(f"no sign-off facts {path}")
    with open(path) as stream:
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            if fields[:2] == ["slack", "min"]:
                slacks[fields[5]] = (fields[2], 1000 * float(fields[4]), fields[6])
            elif fields[:2] == ["sdc", "set_input_delay"] and "-min" in fields and "-reference_pin" in fields:
                pin = fields[fields.index("-reference_pin") + 1].removeprefix("pins:")
                references[fields[-1].removeprefix("ports:")] = pin
            elif fields[:3] == ["sdc", "set_clock_uncertainty", "-hold"]:
                uncertainty[fields[4]] = 1000 * float(fields[3])
    if not slacks:
        fail(f"no hold slack in {path}")
    return slacks, references, uncertainty


def classify(row):
    if row["port"] == "1":
        return "input port"
    cells = [cell.split(":")[0] for cell in row["path"].split(",") if cell]
    if row["endpoint"].endswith("/SI") and row["startpoint"].endswith("/QN") \
            and all(HOLD_CELL.search(cell) for cell in cells):
        if row["launch_net"] and row["launch_net"] == row["capture_net"]:
            return "scan link, one leaf"
        return "scan link, two leaves"
    return "internal"


def parts_of(row, uncertainty):
    """Slack parts of one path end: slack = launch + data - capture - hold_time - uncertainty + crpr."""
    offset = float(row["offset"])
    return {
        "launch": float(row["launch"]),
        "data_cell": float(row["data_cell"]),
        "data_wire": float(row["data_wire"]),
        "capture": float(row["capture"]),
        "hold_time": float(row["margin"]),
        "uncertainty": uncertainty,
        "crpr": uncertainty - offset,
        "slack": float(row["slack"]),
    }


def capture_uncertainty(row, clocks, pins):
    clock_pin = row["endpoint"].rsplit("/", 1)[0] + "/CLK"
    if clock_pin in pins:
        return pins[clock_pin]
    if len(set(clocks.values())) != 1:
        fail("clocks with different hold uncertainty need the clock of each path end")
    return next(iter(clocks.values()))


def loss_parts(stage, signoff):
    """Slack lost from the stage estimate to sign-off, split so that the parts add up."""
    parts = {
        "launch": stage["launch"] - signoff["launch"],
        "data_cell": stage["data_cell"] - signoff["data_cell"],
        "data_wire": stage["data_wire"] - signoff["data_wire"],
        "capture": signoff["capture"] - stage["capture"],
        "hold_time": signoff["hold_time"] - stage["hold_time"],
        "uncertainty": signoff["uncertainty"] - stage["uncertainty"],
        "crpr": stage["crpr"] - signoff["crpr"],
    }
    parts["other"] = stage["slack"] - signoff["slack"] - sum(parts.values())
    return parts


def percentile(values, share):
    return float(numpy.percentile(values, share)) if values else float("nan")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("spread", help="folder of the stage_*.tsv files from hold_spread.tcl")
    parser.add_argument("signoff", help="sign-off timing folder of one mode and corner")
    parser.add_argument("results", help="flow results folder of the variant")
    parser.add_argument("--reference", default="final_single", help="stage that stands for sign-off's parts")
    parser.add_argument("--slow", help="sign-off timing folder of the slow corner, for the two-corner stages")
    parser.add_argument("--out", help="folder for the tables and the joined rows")
    args = parser.parse_args()
    out = args.out or args.spread

    # Sign-off
    # Sign-off's sta.tsv holds slacks only. Its parts are those of the
    # single-corner session on the same SPEF, with sign-off's uncertainty and
    # input reference pins, and what remains is the part "other".
    signoff_slacks, signoff_references, signoff_clock_uncertainty = signoff_facts(args.signoff)
    reference_rows = {row["endpoint"]: row for row in read_rows(os.path.join(args.spread, f"stage_{args.reference}.tsv"))}
    pin_arrivals = {row["pin"]: float(row["arrival"])
                    for row in read_rows(os.path.join(args.spread, f"stage_{args.reference}.pins.tsv"))}
    signoff_uncertainty = set(signoff_clock_uncertainty.values())
    if len(signoff_uncertainty) != 1:
        fail(f"sign-off hold uncertainty is not one value: {sorted(signoff_uncertainty)}")
    signoff_uncertainty = signoff_uncertainty.pop()

    reference_clocks, reference_pins = hold_uncertainty(os.path.join(args.results, STAGES[args.reference]))
    signoff_parts, classes = {}, {}
    for endpoint, (role, slack, start) in signoff_slacks.items():
        row = reference_rows.get(endpoint)
        if role != "hold" or row is None or row["startpoint"] != start:
            continue
        parts = parts_of(row, capture_uncertainty(row, reference_clocks, reference_pins))
        parts["uncertainty"] = signoff_uncertainty
        if row["port"] == "1":
            reference = signoff_references.get(start)
            if reference not in pin_arrivals:
                fail(f"no clock arrival for sign-off's reference pin of {start}")
            parts["launch"] = pin_arrivals[reference]
        parts["slack"] = slack
        signoff_parts[endpoint] = parts
        classes[endpoint] = classify(row)

    # Stages
    stages = [name for name in STAGES if os.path.isfile(os.path.join(args.spread, f"stage_{name}.tsv"))]
    if not stages:
        fail(f"no stage_*.tsv in {args.spread}")
    summary, joined, excluded, trees = {}, [], {}, {}
    for name in stages:
        sdc = STAGES[name]
        clocks, pins = hold_uncertainty(os.path.join(args.results, sdc))
        rows = read_rows(os.path.join(args.spread, f"stage_{name}.tsv"))
        skipped = {"role": 0, "not in sign-off": 0, "start differs": 0, "path differs": 0}
        for row in rows:
            endpoint = row["endpoint"]
            if row["role"] != "hold":
                skipped["role"] += 1
                continue
            if endpoint not in signoff_parts:
                skipped["not in sign-off"] += 1
                continue
            if row["startpoint"] != signoff_slacks[endpoint][2]:
                skipped["start differs"] += 1
                continue
            if row["path"] != reference_rows[endpoint]["path"]:
                skipped["path differs"] += 1
                continue
            stage = parts_of(row, capture_uncertainty(row, clocks, pins))
            parts = loss_parts(stage, signoff_parts[endpoint])
            loss = stage["slack"] - signoff_parts[endpoint]["slack"]
            tree = re.sub(r"^clknet_leaf_[0-9]+_", "", row["capture_net"])
            trees.setdefault((name, tree), []).append(float(row["capture"]) - float(reference_rows[endpoint]["capture"]))
            summary.setdefault((name, classes[endpoint]), []).append(
                (loss, parts, signoff_parts[endpoint]["slack"]))
            joined.append([name, endpoint, classes[endpoint], f"{stage['slack']:.4f}",
                           f"{signoff_parts[endpoint]['slack']:.4f}", f"{loss:.4f}"]
                          + [f"{parts[part]:.4f}" for part in PARTS])
        excluded[name] = skipped

    # Joined rows
    os.makedirs(out, exist_ok=True)
    with open(os.path.join(out, "hold_spread.tsv"), "w") as stream:
        stream.write("\t".join(["stage", "endpoint", "class", "stage_slack", "signoff_slack", "loss"] + list(PARTS)) + "\n")
        for line in joined:
            stream.write("\t".join(line) + "\n")

    # Tables
    def entries_of(name, group, near=False):
        return [entry for (stage_name, kind), values in summary.items()
                if stage_name == name and group in (kind, "all") for entry in values
                if not near or entry[2] < NEAR]

    def loss_line(name, group, entries):
        losses = [entry[0] for entry in entries]
        errors = [entry[0] - entry[1]["uncertainty"] for entry in entries]
        return (f"{name:<13}{group:<23}{len(losses):>7,}{numpy.median(losses):>8.2f}{percentile(losses, 1):>8.2f}"
                f"{percentile(losses, 99):>8.2f}{max(losses):>8.2f}{percentile(errors, 1):>9.2f}"
                f"{percentile(errors, 99):>9.2f}{max(errors):>9.2f}")

    header = (f"{'stage':<13}{'class':<23}{'count':>7}{'median':>8}{'p1':>8}{'p99':>8}{'max':>8}"
              f"{'err p1':>9}{'err p99':>9}{'err max':>9}")
    lines = ["Loss is the stage's hold slack minus sign-off's, in ps (positive: sign-off is worse). The error",
             "columns leave out the uncertainty part, which the flow adds on purpose.", "", header]
    for name in stages:
        for group in CLASSES + ("all",):
            entries = entries_of(name, group)
            if entries:
                lines.append(loss_line(name, group, entries))
    lines += ["", "Median of each part of the loss, in ps.", "",
              f"{'stage':<13}{'class':<23}" + "".join(f"{part:>12}" for part in PARTS)]
    for name in stages:
        for group in CLASSES:
            entries = entries_of(name, group)
            if entries:
                medians = [numpy.median([entry[1][part] for entry in entries]) for part in PARTS]
                lines.append(f"{name:<13}{group:<23}" + "".join(f"{value:>12.2f}" for value in medians))

    # Launch and capture latency errors share the tree's common part, so
    # their spread is judged together, with pessimism removal.
    groups = {
        "data": ("data_cell", "data_wire"),
        "clock": ("launch", "capture", "crpr"),
        "hold_time": ("hold_time",),
        "uncertainty": ("uncertainty",),
        "other": ("other",),
    }
    lines += ["", "Spread of the parts of the loss (99th minus 1st percentile), in ps. Clock is launch, capture and",
              "pessimism removal together; error is the loss without the uncertainty part.", "",
              f"{'stage':<13}{'class':<23}" + "".join(f"{group:>12}" for group in groups) + f"{'error':>12}"]
    for name in stages:
        for group in CLASSES:
            entries = entries_of(name, group)
            if not entries:
                continue
            widths = []
            for members in groups.values():
                values = [sum(entry[1][part] for part in members) for entry in entries]
                widths.append(percentile(values, 99) - percentile(values, 1))
            errors = [entry[0] - entry[1]["uncertainty"] for entry in entries]
            widths.append(percentile(errors, 99) - percentile(errors, 1))
            lines.append(f"{name:<13}{group:<23}" + "".join(f"{value:>12.2f}" for value in widths))

    # Capture latency by clock tree
    estimated = [name for name in stages if not name.startswith("final")]
    counts = {}
    for (name, tree), values in trees.items():
        counts[tree] = max(counts.get(tree, 0), len(values))
    lines += ["", f"Capture latency of the stage less that of stage {args.reference}, median by the clock tree of",
              "the endpoint (trees with 500 ends or more), in ps.", "",
              f"{'tree':<32}{'ends':>8}" + "".join(f"{name:>10}" for name in estimated)]
    for tree, count in sorted(counts.items(), key=lambda item: -item[1]):
        if count >= 500:
            medians = [numpy.median(trees.get((name, tree), [float("nan")])) for name in estimated]
            lines.append(f"{tree:<32}{count:>8,}" + "".join(f"{value:>10.2f}" for value in medians))

    lines += ["", f"Loss on ends whose sign-off hold slack is under {NEAR:g} ps, in ps.", "", header]
    for name in stages:
        for group in CLASSES + ("all",):
            entries = entries_of(name, group, near=True)
            if entries:
                lines.append(loss_line(name, group, entries))
    lines.append("")

    if args.slow:
        slow_slacks, _, _ = signoff_facts(args.slow)
        lines += ["Loss at the slow corner on the same ends, in ps (slack only, from the two-corner sessions).", "",
                  f"{'stage':<13}{'count':>7}{'median':>8}{'p1':>8}{'p99':>8}{'max':>8}"]
        for name in stages:
            path = os.path.join(args.spread, f"stage_{name}_slow.tsv")
            if not os.path.isfile(path):
                continue
            compared = {line[1] for line in joined if line[0] == name}
            losses = [float(row["slack"]) - slow_slacks[row["endpoint"]][1] for row in read_rows(path)
                      if row["endpoint"] in compared and row["endpoint"] in slow_slacks
                      and row["startpoint"] == slow_slacks[row["endpoint"]][2]]
            if losses:
                lines.append(f"{name:<13}{len(losses):>7,}{numpy.median(losses):>8.2f}{percentile(losses, 1):>8.2f}"
                             f"{percentile(losses, 99):>8.2f}{max(losses):>8.2f}")
        worst_slow = min(slack for role, slack, _ in slow_slacks.values() if role == "hold")
        lines += ["", f"Worst sign-off hold slack at the slow corner: {worst_slow:.2f} ps", ""]

    lines.append("Path ends left out of each stage.")
    lines.append("")
    lines.append(f"{'stage':<13}" + "".join(f"{reason:>18}" for reason in next(iter(excluded.values()))))
    for name in stages:
        lines.append(f"{name:<13}" + "".join(f"{count:>18,}" for count in excluded[name].values()))
    lines.append("")
    worst = min(signoff_parts.items(), key=lambda item: item[1]["slack"])
    lines.append(f"Worst sign-off hold slack among the classified ends: {worst[1]['slack']:.2f} ps at {worst[0]}")
    text = "\n".join(lines)
    print(text)
    with open(os.path.join(out, "hold_spread.txt"), "w") as stream:
        stream.write(text + "\n")


if __name__ == "__main__":
    main()
