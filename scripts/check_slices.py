# ============================================================================
# check_slices.py : fail on a slice register outside its slice
# ============================================================================
# Usage: openroad -python check_slices.py DESIGN.odb

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import slices


def main(path):
    if not os.path.exists(path):
        sys.exit(f"check_slices: FAIL, no database {path}")
    _, block = slices.load(path)

    checked = 0
    displaced = []
    for spec in slices.SLICES:
        columns = slices.registers(block, spec)
        if not columns:
            displaced.append(f"{spec.name}: no flops match {spec.pattern}")
            continue
        boxes = slices.column_boxes(block, spec, len(columns))
        for flops, box in zip(columns, boxes):
            for inst in flops:
                checked += 1
                if not inst.isPlaced() or not slices.inside(inst, box):
                    where = inst.getBBox()
                    displaced.append(f"{spec.name}: {slices.plain_name(inst)} at "
                                     f"({where.xMin() / 1000:.3f}, {where.yMin() / 1000:.3f})")

    for line in displaced[:20]:
        print(f"check_slices: {line}")
    if displaced:
        sys.exit(f"check_slices: FAIL, {len(displaced)} of {checked} slice registers displaced")
    print(f"check_slices: PASS, {checked} slice registers inside their slices")


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit("usage: check_slices.py DESIGN.odb")
    main(sys.argv[1])
