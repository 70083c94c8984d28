# ============================================================================
# eco_clear.py : remove the routed wires over the ECO's new and moved cells
# ============================================================================
# Run in the flow environment (make eco), between flow/eco.tcl and
# flow/eco_route.tcl, on the round's SAKER_ECO_STEM_grt.odb (5_4_eco_grt.odb
# in the first round) in place.
#
# The ECO legalizes its new and moved cells into a routed database. Wires of
# untouched nets then run over the new cells' pins on M1 to M3, and the
# detailed route on the routed database cannot rebuild them: the ECO route of
# run full_pass_2_eco met 253 violations in its first iteration (M2 spacing
# 100, M1 spacing 48, 69 shorts), and that of full_pass_1_eco stalled at 575,
# 398 of them at the new cells' pins. Every net with a wire segment, patch
# or via on M1, V1 or M2 that reaches into a new or moved cell's outline,
# grown by 0.3 um to each side and 0.05 um up and down, loses its wire here
# and is routed again from its global-route guides. Supply nets keep theirs.
#
# flow/eco.tcl writes the new and moved cells, one name a line, to
# SAKER_ECO_STEM_cells.txt; an empty file means nothing was edited, and the database
# is left as it is.

import os
import sys

import odb

MARGIN_X_UM = 0.3
MARGIN_Y_UM = 0.05
LAYERS = {"M1", "M2", "V1"}


def main():
    results = os.environ["RESULTS_DIR"]
    stem = os.environ.get("SAKER_ECO_STEM", "5_4_eco")
    path = os.path.join(results, f"{stem}_grt.odb")
    listing = os.path.join(results, f"{stem}_cells.txt")
    with open(listing) as handle:
        names = [line.strip() for line in handle if line.strip()]
    if not names:
        print("[INFO FLW-0155] eco: nothing edited; no wire removed")
        return 0

    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    margin_x = int(MARGIN_X_UM * block.getDbUnitsPerMicron())
    margin_y = int(MARGIN_Y_UM * block.getDbUnitsPerMicron())

    boxes = []
    own_nets = set()
    for name in names:
        inst = block.findInst(name)
        if inst is None:
            print(f"[ERROR FLW-0156] eco: no cell {name} in {path}")
            return 1
        box = inst.getBBox()
        boxes.append((box.xMin() - margin_x, box.yMin() - margin_y,
                      box.xMax() + margin_x, box.yMax() + margin_y))
        for iterm in inst.getITerms():
            if iterm.getNet() is not None:
                own_nets.add(iterm.getNet().getName())

    def hits(x0, y0, x1, y1):
        lx, hx = min(x0, x1), max(x0, x1)
        ly, hy = min(y0, y1), max(y0, y1)
        for bx0, by0, bx1, by1 in boxes:
            if lx <= bx1 and hx >= bx0 and ly <= by1 and hy >= by0:
                return True
        return False

    decoder = odb.dbWireDecoder()
    path_ops = (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION,
                odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE)
    via_ops = (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA)
    point_ops = (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT)
    cleared = []
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        wire = net.getWire()
        if wire is None:
            continue
        decoder.begin(wire)
        layer = None
        last = None
        over = False
        while not over:
            op = decoder.next()
            if op == odb.dbWireDecoder.END_DECODE:
                break
            if op in path_ops:
                layer = decoder.getLayer().getName()
                last = None
            elif op in point_ops:
                point = decoder.getPoint()
                x, y = point[0], point[1]
                if layer in LAYERS:
                    if last is not None:
                        over = hits(last[0], last[1], x, y)
                    else:
                        over = hits(x, y, x, y)
                last = (x, y)
            elif op in via_ops:
                via = decoder.getVia() if op == odb.dbWireDecoder.VIA else decoder.getTechVia()
                bottom = via.getBottomLayer().getName()
                top = via.getTopLayer().getName()
                if last is not None and {bottom, top} & {"M1", "M2"}:
                    over = hits(last[0], last[1], last[0], last[1])
                # the path goes on from the via on its other layer
                layer = top if layer == bottom else bottom
            elif op == odb.dbWireDecoder.RECT:
                # a patch, given relative to the current point
                if last is not None and layer in LAYERS:
                    over = hits(last[0], last[1], last[0], last[1])
        if over:
            cleared.append(net)

    for net in cleared:
        odb.dbWire_destroy(net.getWire())
    others = [net.getName() for net in cleared if net.getName() not in own_nets]
    print(f"[INFO FLW-0157] eco: wires removed from {len(cleared)} nets over "
          f"{len(names)} new or moved cells ({len(others)} of them untouched by the edit)")
    for name in sorted(others)[:50]:
        print(f"  {name}")
    odb.write_db(db, path)
    return 0


if __name__ == "__main__":
    sys.exit(main())
