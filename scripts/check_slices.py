# ============================================================================
# check_slices.py : fail on a slice register outside its slice
# ============================================================================
# Usage: openroad -python check_slices.py DESIGN.odb [REPORT]
# Without REPORT the path comes from $SAKER_SLICES_REPORT, and with neither no
# report is written.

import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import slices


def microns(value):
    return value / 1000


def slot_of(block, spec, box, bit, inst):
    """Origin that place_slices aims at for this bit: the column's centre, the bit's row."""
    site = slices.site_width(block)
    width = inst.getMaster().getWidth()
    x = box[0] + ((box[2] - box[0] - width) // 2) // site * site
    y = box[1] + bit * spec.row_step * slices.row_height(block)
    return x, y


def worst_name(distance, inst, prefix=""):
    return f"{prefix}{slices.plain_name(inst)}" if distance else ""


def register_groups(flops, spec):
    groups = {}
    pattern = re.compile(spec.pattern)
    for inst in flops:
        name = pattern.match(slices.plain_name(inst)).group(1)
        groups[name] = groups.get(name, 0) + 1
    return groups


# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

def check_slice(block, spec):
    columns = slices.registers(block, spec)
    result = {"spec": spec, "columns": [], "displaced": [], "checked": 0, "inside": 0,
              "groups": {}, "worst": (0, None)}
    if not columns:
        result["displaced"].append(f"{spec.name}: no flops match {spec.pattern}")
        return result
    boxes = slices.column_boxes(block, spec, len(columns))
    result["groups"] = register_groups([inst for flops in columns for inst in flops], spec)

    for index, (flops, box) in enumerate(zip(columns, boxes)):
        inside = 0
        worst = (0, None)
        for bit, inst in enumerate(flops):
            result["checked"] += 1
            where = inst.getBBox()
            if inst.isPlaced() and slices.inside(inst, box):
                inside += 1
            else:
                result["displaced"].append(f"{spec.name}: {slices.plain_name(inst)} at "
                                           f"({microns(where.xMin()):.3f}, {microns(where.yMin()):.3f})")
            x, y = slot_of(block, spec, box, bit, inst)
            distance = abs(where.xMin() - x) + abs(where.yMin() - y)
            if worst[1] is None or distance > worst[0]:
                worst = (distance, inst)
        result["inside"] += inside
        result["columns"].append((index, box, len(flops), inside, worst))
        if result["worst"][1] is None or worst[0] > result["worst"][0]:
            result["worst"] = worst
    return result


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def write_report(path, source, block, results, verdict):
    x_min, y_min, x_max, y_max = slices.core_box(block)
    lines = [
        f"slice check of {source}",
        f"core ({microns(x_min):.3f}, {microns(y_min):.3f}) to ({microns(x_max):.3f}, {microns(y_max):.3f}) um, "
        f"row {microns(slices.row_height(block)):.3f} um, site {microns(slices.site_width(block)):.3f} um",
        "distance to slot: Manhattan, from the cell's origin to the site and row that place_slices aims at",
        "",
    ]

    for result in results:
        spec = result["spec"]
        lines.append(f"== {spec.name}")
        lines.append(f"pattern          {spec.pattern}")
        lines.append(f"registers        {result['checked']} flops in {len(result['columns'])} columns "
                     f"of {spec.column_bits} bits, one bit every {spec.row_step} rows")
        for name, count in result["groups"].items():
            lines.append(f"  group          {name}, {count} flops")
        region = ", ".join(f"{value:.2f}" for value in spec.region)
        lines.append(f"region           x0, x1, y0, y1 = {region} of the core")
        if result["columns"]:
            boxes = [column[1] for column in result["columns"]]
            left, bottom = min(b[0] for b in boxes), min(b[1] for b in boxes)
            right, top = max(b[2] for b in boxes), max(b[3] for b in boxes)
            lines.append(f"bounds           ({microns(left):.3f}, {microns(bottom):.3f}) to "
                         f"({microns(right):.3f}, {microns(top):.3f}) um, column pitch "
                         f"{microns(boxes[0][2] - boxes[0][0]):.3f} um")
        lines.append(f"inside           {result['inside']} of {result['checked']}")
        lines.append(f"displaced        {len(result['displaced'])}")
        for entry in result["displaced"]:
            lines.append(f"  {entry}")
        distance, inst = result["worst"]
        if inst is not None:
            lines.append(f"worst to slot    {microns(distance):.3f} um{worst_name(distance, inst, ', ')}")
        lines.append("")

        if result["columns"]:
            lines.append(f"{'column':>6}  {'x0':>8}  {'x1':>8}  {'y0':>8}  {'y1':>8}  {'bits':>4}  "
                         f"{'inside':>6}  {'worst':>7}  register of the worst")
            for index, box, bits, inside, (distance, inst) in result["columns"]:
                lines.append(f"{index:>6}  {microns(box[0]):>8.3f}  {microns(box[2]):>8.3f}  "
                             f"{microns(box[1]):>8.3f}  {microns(box[3]):>8.3f}  {bits:>4}  "
                             f"{inside:>6}  {microns(distance):>7.3f}  {worst_name(distance, inst) or '-'}")
            lines.append("")

    lines.append(verdict)
    folder = os.path.dirname(os.path.abspath(path))
    os.makedirs(folder, exist_ok=True)
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main(path, report):
    if not os.path.exists(path):
        sys.exit(f"check_slices: FAIL, no database {path}")
    _, block = slices.load(path)

    results = [check_slice(block, spec) for spec in slices.SLICES]
    checked = sum(result["checked"] for result in results)
    displaced = [entry for result in results for entry in result["displaced"]]

    if displaced:
        verdict = f"check_slices: FAIL, {len(displaced)} of {checked} slice registers displaced"
    else:
        verdict = f"check_slices: PASS, {checked} slice registers inside their slices"
    if report:
        write_report(report, path, block, results, verdict)

    for line in displaced[:20]:
        print(f"check_slices: {line}")
    for result in results:
        distance, inst = result["worst"]
        if inst is not None:
            print(f"check_slices: {result['spec'].name} {result['inside']} of {result['checked']} inside, "
                  f"worst {microns(distance):.3f} um from its slot")
    if report:
        print(f"check_slices: report {report}")
    if displaced:
        sys.exit(verdict)
    print(verdict)


if __name__ == "__main__":
    if len(sys.argv) not in (2, 3):
        sys.exit("usage: check_slices.py DESIGN.odb [REPORT]")
    main(sys.argv[1], sys.argv[2] if len(sys.argv) == 3 else os.environ.get("SAKER_SLICES_REPORT"))
