import re
import sys
import time

import klayout.db as db
import pya

started = time.time()


def log(text):
    print(f"[{time.time() - started:6.1f} s] {text}", flush=True)


def stop(text):
    print(f"ERROR: {text}", file=sys.stderr, flush=True)
    sys.exit(1)


def um(value):
    return round(value / layout.dbu)


# READ
layout = db.Layout()
layout.read(in_gds)
top = layout.cell(design_name)
if top is None or len(layout.top_cells()) != 1:
    stop(f"{in_gds} must hold {design_name} as its only top cell")

boundary = layout.find_layer(189, 4)
die = top.bbox_per_layer(boundary) if boundary is not None else db.Box()
if die.empty():
    stop(f"{in_gds} has no die area (189/4)")
inner = die.enlarged(-um(float(seal_width)), -um(float(seal_width)))
drawn = db.Box()
for index in layout.layer_indexes():
    if index != boundary:
        drawn += top.bbox_per_layer(index)
if not drawn.inside(inner):
    stop(f"the design reaches into the {seal_width} um seal ring band: {drawn.to_dtype(layout.dbu)} against {inner.to_dtype(layout.dbu)}")
log(f"die {die.to_dtype(layout.dbu)}, seal ring band {seal_width} um")

# PLACED CELLS
# The streamer makes a cell of each via of the DEF, and those are no placed cells. Pads,
# bond pads and macros keep all fill out of the layers that they use. Standard cells keep
# out the front-end fill, and Metal1 fill except over the row fillers, which hold only rails.
# For Metal1 a standard cell counts by its boundary, because its well reaches 0.39 um into
# the next row and would leave no room between the rails.
PAD_CELLS = re.compile(r"^(sg13g2_(IOPad|Filler|Corner)|bondpad_)")
ROW_FILLERS = re.compile(r"^sg13g2_fill_\d+$")
placed, fillers = set(), set()
cells, logic, pads, macros = db.Region(), db.Region(), db.Region(), db.Region()
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith("VIA_"):
        continue
    box = instance.bbox()
    placed.add(instance.cell_index)
    cells.insert(box)
    if ROW_FILLERS.match(name):
        fillers.add(instance.cell_index)
        row = instance.bbox(boundary)
        continue
    if PAD_CELLS.match(name):
        pads.insert(box)
    elif box.height() > um(10.0):
        macros.insert(box)
    else:
        box = instance.bbox(boundary)
    logic.insert(box)
for region in (cells, logic, pads, macros):
    region.merge()

# Lines on the row edges split the space over the rows from the open areas at their ends.
# They are 10 nm wide, so that the polygons that they cut keep their corners on the 5 nm
# grid, and with them the fill that finds its own grid there.
GRID = um(0.005)
row_edges = db.Region()
for y in range(row.bottom % row.height(), die.top, row.height()):
    row_edges.insert(db.Box(die.left, y - GRID, die.right, y + GRID))
log(f"{top.child_instances()} instances, {macros.count()} macros")

# SEAL RING
# The ring is the kit's PCell at the die size, kept as plain shapes without its text, so
# that no PCell context and no label reaches the GDS.
library = pya.Library.library_by_name("SG13_dev")
if library is None:
    stop("the SG13_dev PCell library is not loaded (run klayout -n sg13g2 with KLAYOUT_PATH at the kit)")
declaration = library.layout().pcell_declaration("sealring")
defaults = declaration.params_as_hash(declaration.get_parameters())
edge = float(re.sub("[a-zA-Z]+", "", defaults["edgeBox"].default))
width = die.width() * layout.dbu - 2 * edge
height = die.height() * layout.dbu - 2 * edge
variant = layout.cell(layout.add_pcell_variant(library, declaration.id(), {"l": f"{width}u", "w": f"{height}u"}))
seal = layout.create_cell("sealring")
for index in layout.layer_indexes():
    if layout.get_info(index).layer != 63:
        seal.shapes(index).insert(db.Region(variant.begin_shapes_rec(index)))
layout.delete_cell(variant.cell_index())
top.insert(db.CellInstArray(seal.cell_index(), db.Trans(die.left, die.bottom)))

ring = db.Region()
for index in layout.layer_indexes():
    if layout.get_info(index).datatype == 0:
        ring.insert(seal.begin_shapes_rec(index))
ring.move(die.left, die.bottom)
if not (ring & db.Region(inner)).is_empty():
    stop(f"the seal ring reaches inside the {seal_width} um band")
log(f"seal ring {width:.1f} x {height:.1f} um inside a {edge:g} um edge box")

# FILL AREA
# Fill lies inside the innermost ring and 5 um clear of it, as Seal.b asks of Activ.
middle = db.Region(db.Box(die.center(), die.center()).enlarged(1, 1))
allowed = (db.Region(die) - ring).sized(-um(5.0)).interacting(middle)
bond_pads = db.Region(top.begin_shapes_rec(layout.layer(41, 0)))
log(f"fill area {allowed.area() * layout.dbu ** 2 / 1e6:.3f} mm2")

# FILL CELLS
# A footprint is its shape with a margin all round, so that abutting footprints keep the
# filler space. Passes run from the largest shape down, each in what the last one left.
FRONT = {(1, 22): (0.8, 0.8, 4.2, 4.2), (5, 22): (0.5, 1.8, 4.5, 3.2)}  # GatPoly crosses Activ, 0.3 um end caps
FRONT_PITCH = 5.0
METALS = [
    # name, layer, spacing to metal, margin, keep-out, shapes (width, height)
    ("Metal1", 8, 0.42, 0.22, "logic", [(3.0, 3.0), (3.0, 2.4), (2.0, 2.0), (1.0, 1.0)]),  # 2.4 um fits between rails
    ("Metal2", 10, 0.42, 0.22, "macros", [(3.0, 3.0), (2.0, 2.0), (1.0, 1.0)]),
    ("Metal3", 30, 0.42, 0.22, "macros", [(3.0, 3.0), (2.0, 2.0), (1.0, 1.0)]),
    ("Metal4", 50, 0.42, 0.45, "macros", [(2.6, 2.6), (1.6, 1.6)]),
    ("Metal5", 67, 0.42, 0.45, "pads", [(2.6, 2.6), (1.6, 1.6)]),
    ("TopMetal1", 126, 3.0, 1.55, "pads", [(6.0, 6.0)]),
    ("TopMetal2", 134, 3.0, 1.55, "pads", [(6.0, 6.0)]),
]
KEEP = {"logic": logic, "macros": macros + pads, "pads": pads}


def fill_cell(name, shapes, footprint):
    cell = layout.create_cell(name)
    for (number, datatype), box in shapes.items():
        cell.shapes(layout.layer(number, datatype)).insert(db.DBox(*box).to_itype(layout.dbu))
    return cell, db.DBox(0, 0, *footprint).to_itype(layout.dbu)


def place(region, cell, footprint, origin=None):
    """Footprints on a grid from origin, or from the best point of each polygon; returns what is left."""
    left, untouched = db.Region(), db.Region()
    top.fill_region(region, cell.cell_index(), footprint, db.Vector(footprint.width(), 0),
                    db.Vector(0, footprint.height()), origin, left, db.Vector(0, 0), untouched)
    return left + untouched


class Tiles(db.TileOutputReceiver):
    def __init__(self):
        self.regions = []

    def put(self, ix, iy, tile, obj, dbu, clip):
        self.regions.append(obj.dup())


def free_space(number, grow, keep):
    """Per tile, the fill area less the keep-out and the layer's wires, vias and row rails grown by grow."""
    processor = db.TilingProcessor()
    processor.threads = int(threads)
    processor.dbu = layout.dbu
    processor.scale_to_dbu = False
    processor.tile_size(200.0, 200.0)
    processor.tile_border(5.0, 5.0)
    processor.frame = die.to_dtype(layout.dbu)
    for datatype in (0, 2, 23):
        shapes = top.begin_shapes_rec(layout.layer(number, datatype))
        shapes.unselect_cells(list(placed - fillers))
        processor.input(f"layer{datatype}", shapes)
    processor.input("allowed", allowed)
    processor.input("keep", keep)
    free = Tiles()
    processor.output("free", free)
    processor.queue(f"_output(free, (allowed & _tile) - (layer0 + layer2).sized({grow}) - layer23 - keep)")
    processor.execute(f"free space on {number}")
    return sorted(free.regions, key=lambda region: (region.bbox().left, region.bbox().bottom))


# FRONT END
front, footprint = fill_cell("fill_front", FRONT, (FRONT_PITCH, FRONT_PITCH))
place(allowed - cells.sized(um(1.5)) - bond_pads.sized(um(12.0)), front, footprint, die.p1)
fills = [(front, FRONT)]
log("front end filled")

# METALS
# The first pass lies on one grid from the die origin. The smaller shapes then find their own
# grid in each leftover polygon, which fills the gaps between wires and the rows better.
for name, number, spacing, margin, keep, passes in METALS:
    shapes = []
    for at, (shape_width, shape_height) in enumerate(passes):
        box = {(number, 22): (margin, margin, margin + shape_width, margin + shape_height)}
        shapes.append(fill_cell(f"fill_{name.lower()}_{at}", box, (shape_width + 2 * margin, shape_height + 2 * margin)))
        fills.append((shapes[-1][0], box))
    grow = max(um(spacing - margin), 0)
    for region in free_space(number, grow, KEEP[keep].sized(um(spacing))):
        region = place(region, *shapes[0], die.p1)
        if keep == "logic":
            region -= row_edges
        for cell, footprint in shapes[1:]:
            region = place(region, cell, footprint)
    log(f"{name} filled")

# GRID
for instance in top.each_inst():
    spots = [instance.trans.disp]
    if instance.is_regular_array():
        spots += [instance.a, instance.b]
    if any(spot.x % GRID or spot.y % GRID for spot in spots):
        stop(f"{instance.cell.name} is placed off the 5 nm grid at {instance.dbbox()}")

# WRITE
options = db.SaveLayoutOptions()
options.write_context_info = False
layout.write(out_gds, options)
log(f"wrote {out_gds}")

# FILL BY LAYER
counts = {}
for instance in top.each_inst():
    counts[instance.cell_index] = counts.get(instance.cell_index, 0) + instance.size()
added = {}
for cell, boxes in fills:
    for (number, _), box in boxes.items():
        added[number] = added.get(number, 0) + counts.get(cell.cell_index(), 0) * db.DBox(*box).area()
die_um2 = die.to_dtype(layout.dbu).area()
for number, area in added.items():
    print(f"fill on {number}: {area / 1e6:.3f} mm2, {100 * area / die_um2:.1f}% of the die")
