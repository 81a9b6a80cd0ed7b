# CORE RING SPACE ON TOPMETAL2
# The core ring's east-west segments lie on TopMetal2, two 10 um lines of VDD and VSS 4 um
# apart along each of the core's north and south edges. The kit's rule TM2.bR asks for 5 um
# between TopMetal2 lines when one is wider than 5 um and they run side by side for more than
# 50 um. Release 2.1.1 narrows the outer segment of each such pair on its inner edge until
# the space is met, and remakes the TopVia2 arrays on it with the rows that still fit, on the
# via rule and cut pitch that the grid generator used. Nothing else is touched: no cell, no
# signal wire, no other layer's shape.
#
# Reads ECO_IN (the routed database), writes ECO_OUT, and lists every change in ECO_OUT with
# .txt added. Stops with an error when it finds no pair to change or a shape it cannot handle.
import os
import sys

import odb
import openroad

SPACE = float(os.environ.get("RING_SPACE", "5.0"))
WIDE = float(os.environ.get("RING_WIDE", "5.0"))
RUN = float(os.environ.get("RING_RUN", "50.0"))

db = openroad.get_db()
odb.read_db(db, os.environ["ECO_IN"])
block = db.getChip().getBlock()
tech = db.getTech()
dbu = block.getDbUnitsPerMicron()
tm2 = tech.findLayer("TopMetal2")
log = []


def um(value):
    return value / dbu


def stop(message):
    print(f"ring_space: ERROR {message}")
    sys.exit(1)


# SEGMENTS
# Every special wire shape on TopMetal2 wider than WIDE with its net and box.
segments = []
for name in ("VDD", "VSS"):
    net = block.findNet(name)
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia() or box.getTechLayer() != tm2:
                continue
            if min(box.getDX(), box.getDY()) > WIDE * dbu:
                segments.append((net, swire, box))

# PAIRS
# East-west segments of different nets that face each other closer than SPACE over more than
# RUN. The one farther from the die's centre line gives way.
die = block.getDieArea()
middle = (die.yMin() + die.yMax()) / 2
changes = []
for a in range(len(segments)):
    for b in range(a + 1, len(segments)):
        net_a, _, box_a = segments[a]
        net_b, _, box_b = segments[b]
        if net_a == net_b or box_a.getDX() <= box_a.getDY() or box_b.getDX() <= box_b.getDY():
            continue
        run = min(box_a.xMax(), box_b.xMax()) - max(box_a.xMin(), box_b.xMin())
        low, high = (box_a, box_b) if box_a.yMin() < box_b.yMin() else (box_b, box_a)
        gap = high.yMin() - low.yMax()
        if run <= RUN * dbu or gap <= 0 or gap >= SPACE * dbu:
            continue
        outer = low if abs(low.yMin() - middle) > abs(high.yMax() - middle) else high
        changes.append((outer, int(round(SPACE * dbu)) - gap, outer is low, gap, run))
        log.append(f"pair {net_a.getName()} {net_b.getName()} gap {um(gap):.2f} um run {um(run):.2f} um")
if not changes:
    stop(f"no TopMetal2 ring segments closer than {SPACE} um over more than {RUN} um")


def via_for(via, height):
    """A via of the same rule, cut size, pitch and column count, as many rows as fit in height."""
    params = via.getViaParams()
    pitch = params.getYCutSize() + params.getYCutSpacing()
    enclosure = max(params.getYTopEnclosure(), params.getYBottomEnclosure())
    rows = (height - 2 * enclosure + params.getYCutSpacing()) // pitch
    if rows < 1:
        stop(f"no TopVia2 row fits in {um(height):.2f} um")
    span = rows * params.getYCutSize() + (rows - 1) * params.getYCutSpacing()
    side = (height - span) // 2
    width = via.getBBox().getDX()
    name = f"via6_7_{width}_{height}_{rows}_{params.getNumCutCols()}_1960_1960"
    new = block.findVia(name)
    if new is None:
        new = odb.dbVia.create(block, name)
        new.setViaGenerateRule(via.getViaGenerateRule())
        fresh = odb.dbViaParams()
        fresh.setBottomLayer(params.getBottomLayer())
        fresh.setCutLayer(params.getCutLayer())
        fresh.setTopLayer(params.getTopLayer())
        fresh.setXCutSize(params.getXCutSize())
        fresh.setYCutSize(params.getYCutSize())
        fresh.setXCutSpacing(params.getXCutSpacing())
        fresh.setYCutSpacing(params.getYCutSpacing())
        fresh.setXBottomEnclosure(params.getXBottomEnclosure())
        fresh.setXTopEnclosure(params.getXTopEnclosure())
        fresh.setYBottomEnclosure(side)
        fresh.setYTopEnclosure(side)
        fresh.setNumCutRows(rows)
        fresh.setNumCutCols(params.getNumCutCols())
        new.setViaParams(fresh)
    return new, rows


# CHANGES
for outer, cut, is_low, gap, run in changes:
    x0, y0, x1, y1 = outer.xMin(), outer.yMin(), outer.xMax(), outer.yMax()
    ny0, ny1 = (y0, y1 - cut) if is_low else (y0 + cut, y1)
    swire = outer.getSWire()
    net = swire.getNet()
    shape = outer.getWireShapeType()
    direction = outer.getDirection()
    # Vias of the segment's net whose TopMetal2 lies on the segment's full height.
    vias = []
    for box in swire.getWires():
        if not box.isVia() or box.getBlockVia() is None:
            continue
        via = box.getBlockVia()
        if via.getTopLayer() != tm2:
            continue
        if box.yMin() == y0 and box.yMax() == y1 and box.xMin() >= x0 and box.xMax() <= x1:
            vias.append(box)
    odb.dbSBox.destroy(outer)
    odb.dbSBox.create(swire, tm2, x0, ny0, x1, ny1, shape, direction, 0)
    log.append(f"segment {net.getName()} {um(x0):.2f} {um(y0):.2f} {um(x1):.2f} {um(y1):.2f}"
               f" -> {um(x0):.2f} {um(ny0):.2f} {um(x1):.2f} {um(ny1):.2f}, space {um(gap):.2f} -> {um(gap + cut):.2f} um")
    for box in vias:
        old = box.getBlockVia()
        x = (box.xMin() + box.xMax()) // 2
        new, rows = via_for(old, ny1 - ny0)
        kind = box.getWireShapeType()
        odb.dbSBox.destroy(box)
        odb.dbSBox.create(swire, new, x, (ny0 + ny1) // 2, kind)
        log.append(f"via {net.getName()} at x {um(x):.2f}: {old.getName()} -> {new.getName()}")
    log.append(f"vias remade on this segment: {len(vias)}")
    if not vias:
        stop(f"no TopVia2 found on the {net.getName()} segment at y {um(y0):.2f}")

# RESULT
# The segments are read again: no pair may be left closer than SPACE.
left = []
for name in ("VDD", "VSS"):
    for swire in block.findNet(name).getSWires():
        for box in swire.getWires():
            if not box.isVia() and box.getTechLayer() == tm2 and min(box.getDX(), box.getDY()) > WIDE * dbu:
                left.append(box)
for a in range(len(left)):
    for b in range(a + 1, len(left)):
        box_a, box_b = left[a], left[b]
        if box_a.getSWire().getNet() == box_b.getSWire().getNet():
            continue
        run = min(box_a.xMax(), box_b.xMax()) - max(box_a.xMin(), box_b.xMin())
        gap = max(box_b.yMin() - box_a.yMax(), box_a.yMin() - box_b.yMax())
        if run > RUN * dbu and 0 < gap < SPACE * dbu:
            stop(f"segments at y {um(box_a.yMin()):.2f} and {um(box_b.yMin()):.2f} still {um(gap):.2f} um apart")
odb.write_db(db, os.environ["ECO_OUT"])
with open(os.environ["ECO_OUT"] + ".txt", "w") as out:
    out.write("\n".join(log) + "\n")
print("\n".join(log))
print(f"ring_space: {len(changes)} segments narrowed")
