# ============================================================================
# eco_guides.py : route guides for the nets of one global-route cell
# ============================================================================
# Run in the flow environment after flow/eco_function_repair.tcl, on
# SAKER_ECO_STEM_grt.odb in place.
#
# The incremental global route leaves out nets whose pins lie in one
# global-route cell, and writes no guide for them. The router then finds no
# routes in the database (EST-0005 in the ECO route of the function round),
# and the detailed route no guide for those nets. Each such net gets the
# guides that a full global route gives a local net: the cells around its
# pins on M1, joined to its pins, and on M2.

import bisect
import os
import sys

import odb


def main():
    results = os.environ["RESULTS_DIR"]
    stem = os.environ["SAKER_ECO_STEM"]
    path = os.path.join(results, f"{stem}_grt.odb")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    tech = db.getTech()
    lower, upper = tech.findLayer("M1"), tech.findLayer("M2")
    grid = block.getGCellGrid()
    if grid is None:
        print(f"[ERROR FLW-0190] eco: no global-route grid in {path}")
        return 1
    grid_x, grid_y = sorted(grid.getGridX()), sorted(grid.getGridY())
    die = block.getDieArea()

    def cell_span(low, high, lines, end):
        start = lines[max(bisect.bisect_right(lines, low) - 1, 0)]
        index = bisect.bisect_right(lines, high)
        stop = lines[index] if index < len(lines) else end
        return start, stop

    added = []
    for net in block.getNets():
        if net.isSpecial() or net.getSigType() in ("POWER", "GROUND"):
            continue
        if len(net.getITerms()) + len(net.getBTerms()) < 2 or net.getGuides():
            continue
        boxes = [iterm.getBBox() for iterm in net.getITerms()]
        boxes += [pin.getBBox() for bterm in net.getBTerms() for pin in bterm.getBPins()]
        x0, x1 = cell_span(min(b.xMin() for b in boxes), max(b.xMax() for b in boxes), grid_x, die.xMax())
        y0, y1 = cell_span(min(b.yMin() for b in boxes), max(b.yMax() for b in boxes), grid_y, die.yMax())
        rect = odb.Rect(x0, y0, x1, y1)
        guide = odb.dbGuide_create(net, lower, upper, rect, False)
        guide.setIsConnectedToTerm(True)
        odb.dbGuide_create(net, upper, lower, rect, False)
        added.append(net.getName())
    print(f"[INFO FLW-0191] eco: guides added to {len(added)} nets within one global-route cell")
    for name in added[:50]:
        print(f"  {name}")
    odb.write_db(db, path)
    return 0


if __name__ == "__main__":
    sys.exit(main())
