# ============================================================================
# place_slices.py : place and fix the datapath registers in slices
# ============================================================================
# Usage: openroad -python place_slices.py IN.odb OUT.odb

import os
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import slices


def occupied_by_row(block):
    """Intervals already taken in each row, from taps and macros."""
    taken = defaultdict(list)
    row = slices.row_height(block)
    for inst in block.getInsts():
        if not inst.isPlaced():
            continue
        box = inst.getBBox()
        for y in range(box.yMin() // row * row, box.yMax(), row):
            taken[y].append((box.xMin(), box.xMax()))
    return taken


def rows_by_y(block):
    found = defaultdict(list)
    for row in block.getRows():
        box = row.getBBox()
        found[box.yMin()].append((box.xMin(), box.xMax(), row.getOrient()))
    return found


def free_x(want, width, box, taken, row_spans, site):
    """The site nearest to want inside box where a cell of width fits."""
    candidates = sorted(range(box[0], box[2] - width + 1, site), key=lambda x: abs(x - want))
    for x in candidates:
        if any(x < stop and start < x + width for start, stop in taken):
            continue
        for start, stop, orient in row_spans:
            if start <= x and x + width <= stop:
                return x, orient
    return None, None


def main(source, target):
    design, block = slices.load(source)
    site = slices.site_width(block)
    row = slices.row_height(block)
    taken = occupied_by_row(block)
    rows = rows_by_y(block)

    for spec in slices.SLICES:
        columns = slices.registers(block, spec)
        if not columns:
            raise SystemExit(f"place_slices: no flops match {spec.pattern}")
        boxes = slices.column_boxes(block, spec, len(columns))

        for flops, box in zip(columns, boxes):
            for bit, inst in enumerate(flops):
                y = box[1] + bit * spec.row_step * row
                width = inst.getMaster().getWidth()
                want = box[0] + ((box[2] - box[0] - width) // 2) // site * site
                x, orient = free_x(want, width, box, taken[y], rows[y], site)
                if x is None:
                    raise SystemExit(f"place_slices: no site for {slices.plain_name(inst)} in {spec.name}")
                inst.setOrient(orient)
                inst.setLocation(x, y)
                inst.setPlacementStatus("LOCKED")
                taken[y].append((x, x + width))

        print(f"place_slices: {spec.name} {len(columns)} columns of {spec.column_bits} bits, "
              f"pitch {(boxes[0][2] - boxes[0][0]) / 1000:.3f} um")

    design.writeDb(target)


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: place_slices.py IN.odb OUT.odb")
    main(sys.argv[1], sys.argv[2])
