import csv
import os
import re
import sys
from collections import defaultdict
from pathlib import Path

import odb

NETS = ("VDD", "VSS")
CORE_PADS = {"sg13g2_IOPadVdd": "vdd", "sg13g2_IOPadVss": "vss"}


def verdict(passed, headline):
    print(("PASS " if passed else "FAIL ") + headline)
    sys.exit(0 if passed else 1)


def lef_limits(path):
    limits = {}
    layer = None
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if len(words) >= 2 and words[0] == "LAYER":
            layer = words[1]
        elif len(words) >= 2 and words[0] == "END" and words[1] == layer:
            layer = None
        elif layer and words[:2] == ["DCCURRENTDENSITY", "AVERAGE"]:
            limits[layer] = float(words[2])
    return limits


# SHAPE INDEX
# A segment of the solver runs between two nodes on the net's shapes. It is given the width of
# the narrowest shape that holds both of its ends, or else one of them, across its direction.
class Shapes:
    TILE = 10000

    def __init__(self):
        self.tiles = defaultdict(list)

    def add(self, layer, rect, kind):
        shape = (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax(), kind)
        for column in range(shape[0] // self.TILE, shape[2] // self.TILE + 1):
            for row in range(shape[1] // self.TILE, shape[3] // self.TILE + 1):
                self.tiles[(layer, column, row)].append(shape)

    def holding(self, layer, point):
        return [shape for shape in self.tiles.get((layer, point[0] // self.TILE, point[1] // self.TILE), [])
                if shape[0] <= point[0] <= shape[2] and shape[1] <= point[1] <= shape[3]]

    def width(self, layer, a, b):
        at_a = self.holding(layer, a)
        at_b = self.holding(layer, b)
        both = [shape for shape in at_a if shape in at_b]
        candidates = both or at_a + at_b
        if not candidates:
            return None
        if a[1] == b[1]:
            widths = [(y1 - y0, kind) for x0, y0, x1, y1, kind in candidates]
        elif a[0] == b[0]:
            widths = [(x1 - x0, kind) for x0, y0, x1, y1, kind in candidates]
        else:
            widths = [(min(x1 - x0, y1 - y0), kind) for x0, y0, x1, y1, kind in candidates]
        return min(widths, key=lambda width: (width[0], width[1] == "cell pin"))


class Vias:
    TILE = 10000

    def __init__(self):
        self.boxes = defaultdict(list)
        self.tiles = defaultdict(list)

    def add(self, cut_layer, rect, cuts, kind):
        via = [rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax(), cuts, kind, 0.0]
        self.boxes[cut_layer].append(via)
        reach = self.TILE // 2
        for column in range((via[0] - reach) // self.TILE, (via[2] + reach) // self.TILE + 1):
            for row in range((via[1] - reach) // self.TILE, (via[3] + reach) // self.TILE + 1):
                self.tiles[(cut_layer, column, row)].append(via)
        return via

    def holding(self, cut_layer, point, margin=0):
        return [via for via in self.tiles.get((cut_layer, point[0] // self.TILE, point[1] // self.TILE), [])
                if via[0] - margin <= point[0] <= via[2] + margin and via[1] - margin <= point[1] <= via[3] + margin]

    # The solver joins a via to nearby nodes of the shapes above and below it, which can lie a
    # few microns outside the array. Such a connection goes to the via nearest to its middle.
    def find(self, cut_layer, a, b):
        for margin in (0, self.TILE // 2):
            at_a = self.holding(cut_layer, a, margin)
            at_b = self.holding(cut_layer, b, margin)
            both = [via for via in at_a if via in at_b]
            if both:
                middle = ((a[0] + b[0]) / 2, (a[1] + b[1]) / 2)
                return min(both, key=lambda via: abs((via[0] + via[2]) / 2 - middle[0]) + abs((via[1] + via[3]) / 2 - middle[1]))
        return None


def via_cuts(sbox):
    definition = sbox.getBlockVia() if sbox.getBlockVia() else sbox.getTechVia()
    cuts = defaultdict(int)
    for box in definition.getBoxes():
        layer = box.getTechLayer()
        if layer.getType() == "CUT":
            cuts[layer.getName()] += 1
    return cuts


def via_metal(sbox):
    definition = sbox.getBlockVia() if sbox.getBlockVia() else sbox.getTechVia()
    x, y = sbox.getViaXY()
    for box in definition.getBoxes():
        layer = box.getTechLayer()
        if layer.getType() == "ROUTING":
            yield layer.getName(), odb.Rect(box.xMin() + x, box.yMin() + y, box.xMax() + x, box.yMax() + y)


def load_net(block, net):
    shapes = Shapes()
    vias = Vias()

    # GRID WIRES
    for swire in net.getSWires():
        for sbox in swire.getWires():
            if sbox.isVia():
                for cut_layer, count in via_cuts(sbox).items():
                    vias.add(cut_layer, odb.Rect(sbox.xMin(), sbox.yMin(), sbox.xMax(), sbox.yMax()), count, "grid via")
                for layer, rect in via_metal(sbox):
                    shapes.add(layer, rect, "via metal")
            else:
                kind = {"RING": "ring", "STRIPE": "strap", "FOLLOWPIN": "rail"}.get(sbox.getWireShapeType(), "grid")
                shapes.add(sbox.getTechLayer().getName(), odb.Rect(sbox.xMin(), sbox.yMin(), sbox.xMax(), sbox.yMax()), kind)

    # CELL, PAD AND MACRO PINS
    for iterm in net.getITerms():
        master = iterm.getInst().getMaster()
        kind = "macro pin" if master.isBlock() else "cell pin" if master.isCore() else f"pad pin of {master.getName()}"
        for layer, rect in iterm.getGeometries():
            if layer.getType() == "ROUTING":
                shapes.add(layer.getName(), rect, kind)
    return shapes, vias


def read_currents(path, dbu):
    rows = []
    with open(path, newline="") as file:
        reader = csv.reader(file)
        header = next(reader, None)
        if not header or len(header) != 7 or "Current" not in header[6]:
            verdict(False, f"current_density unexpected header in {path}")
        for number, row in enumerate(reader, start=2):
            try:
                a = (round(float(row[1]) * dbu), round(float(row[2]) * dbu))
                b = (round(float(row[4]) * dbu), round(float(row[5]) * dbu))
                rows.append((row[0], a, row[3], b, abs(float(row[6])) * 1e3))
            except (IndexError, ValueError):
                verdict(False, f"current_density unreadable line {number} of {path}")
    if not rows:
        verdict(False, f"current_density no segments in {path}")
    return rows


def solver_figure(log, name, unit):
    text = log.read_text(errors="replace") if log.is_file() else ""
    found = re.search(rf"{name}\s*:\s*(\S+) {unit}", text)
    return float(found.group(1)) if found else None


def pad_capacity(master, pin_name, limits, dbu):
    # The kit gives no current rating for its supply pads, so a pad is judged by the metal of its
    # core supply pin. Current enters over the port on the bond pad edge and leaves along the
    # rails that run through the pad to both neighbours. The pad's inner metal is not in its LEF.
    width = master.getWidth()
    bond_side = 0.0
    rails = 0.0
    for mpin in master.findMTerm(pin_name).getMPins():
        for box in mpin.getGeometry():
            layer = box.getTechLayer().getName()
            if layer not in limits:
                continue
            if box.yMin() == 0:
                bond_side += limits[layer] * box.getDX() / dbu
            elif box.xMin() == 0 and box.xMax() == width:
                rails += limits[layer] * box.getDY() / dbu
    return min(bond_side, 2 * rails), bond_side, 2 * rails


def main():
    for name in ("CHECK_ODB", "CHECK_IR_DIR", "TECH_LEF"):
        if not os.environ.get(name) or not Path(os.environ[name]).exists():
            verdict(False, f"current_density {name} is not set or does not exist")
    odb_path = os.environ["CHECK_ODB"]
    ir_dir = Path(os.environ["CHECK_IR_DIR"])
    out = Path(os.environ.get("CHECK_OUT", "build/checks/current_density"))
    out.mkdir(parents=True, exist_ok=True)

    # LIMITS
    # Routing layers are rated in mA per um of width and cut layers in mA per cut, as the kit
    # states them. CURRENT_DENSITY_SCALE takes a fraction of every limit.
    scale = float(os.environ.get("CURRENT_DENSITY_SCALE", "1.0"))
    limits = {layer: value * scale for layer, value in lef_limits(os.environ["TECH_LEF"]).items()}
    if not limits:
        verdict(False, "current_density no DCCURRENTDENSITY in the technology LEF")

    db = odb.dbDatabase.create()
    odb.read_db(db, odb_path)
    block = db.getChip().getBlock()
    tech = db.getTech()
    dbu = block.getDefUnits()
    order = [layer.getName() for layer in tech.getLayers()]

    def cut_between(lower, upper):
        low, high = sorted((order.index(lower), order.index(upper)))
        between = [name for name in order[low + 1:high] if tech.findLayer(name).getType() == "CUT"]
        return between[0] if len(between) == 1 else None

    report = []
    structures = []
    failures = []
    worst = (0.0, "")

    for net_name in NETS:
        net = block.findNet(net_name)
        path = ir_dir / f"{net_name}.current.csv"
        if net is None or not path.is_file():
            verdict(False, f"current_density missing net {net_name} or {path}")
        shapes, vias = load_net(block, net)
        rows = read_currents(path, dbu)

        # WIRES
        layer_worst = {}
        structure_worst = {}
        unmatched = defaultdict(lambda: [0, 0.0])
        for layer_a, a, layer_b, b, current in rows:
            if layer_a == layer_b:
                found = shapes.width(layer_a, a, b)
                if found is None:
                    unmatched[layer_a][0] += 1
                    unmatched[layer_a][1] = max(unmatched[layer_a][1], current)
                    width = tech.findLayer(layer_a).getWidth()
                    kind = "unmatched"
                else:
                    width, kind = found
                limit = limits[layer_a] * width / dbu
                ratio = current / limit
                if ratio > layer_worst.get(layer_a, (-1,))[0]:
                    layer_worst[layer_a] = (ratio, current, limit, f"{width / dbu:g} um {kind}", a)
                structure = kind.split(" of ")[0]
                if ratio > structure_worst.get(structure, (-1,))[0]:
                    structure_worst[structure] = (ratio, current, limit, f"{width / dbu:g} um {layer_a}", a)
            else:
                cut_layer = cut_between(layer_a, layer_b)
                via = vias.find(cut_layer, a, b) if cut_layer else None
                if via is None:
                    key = cut_layer or f"{layer_a}-{layer_b}"
                    via = vias.add(key, odb.Rect(*a, *a), 1, "unmatched")
                via[6] += current

        # VIAS
        # A via array carries the sum of its connections, shared evenly by its cuts.
        for cut_layer, boxes in vias.boxes.items():
            for x0, y0, x1, y1, cuts, kind, current in boxes:
                if cut_layer not in limits or current == 0.0:
                    continue
                limit = limits[cut_layer] * cuts
                ratio = current / limit
                if ratio > layer_worst.get(cut_layer, (-1,))[0]:
                    layer_worst[cut_layer] = (ratio, current, limit, f"{cuts} cuts {kind}", ((x0 + x1) // 2, (y0 + y1) // 2))

        for layer in order:
            if layer not in layer_worst:
                continue
            ratio, current, limit, shape, point = layer_worst[layer]
            where = f"({point[0] / dbu:.1f}, {point[1] / dbu:.1f})"
            report.append((net_name, layer, current, limit, 100 * ratio, shape, where))
            if ratio > worst[0]:
                worst = (ratio, f"{net_name} {layer}")
            if ratio > 1.0:
                failures.append(f"{net_name} {layer} {current:.3f} mA over {limit:.3f} mA at {where}")
        for structure in ("ring", "strap", "rail", "via metal", "pad pin", "macro pin", "cell pin", "unmatched"):
            if structure in structure_worst:
                ratio, current, limit, shape, point = structure_worst[structure]
                structures.append((net_name, structure, current, limit, 100 * ratio, shape,
                                   f"({point[0] / dbu:.1f}, {point[1] / dbu:.1f})"))
        # A current file from another database leaves many segments off the net's shapes.
        for layer, (count, current) in unmatched.items():
            print(f"{net_name} {layer}: {count} segments on no shape of the net, up to {current:.4f} mA, judged at the minimum width")
        off_shapes = sum(count for count, current in unmatched.values())
        if off_shapes > 0.01 * len(rows):
            failures.append(f"{net_name} {off_shapes} of {len(rows)} segments lie on no shape of {odb_path}")

        # SUPPLY PADS
        # The net is fed at its pins on the bond pads. A pad's current is what crosses the edge
        # of its bond pad pin.
        sources = []
        for bterm in net.getBTerms():
            for bpin in bterm.getBPins():
                for box in bpin.getBoxes():
                    sources.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
        pads = [inst for inst in block.getInsts()
                if inst.getMaster().getName() in CORE_PADS
                and any(iterm.getNet() == net for iterm in inst.getITerms()
                        if iterm.getMTerm().getName() == CORE_PADS[inst.getMaster().getName()])]

        def inside(point, box):
            return box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3]

        delivered = 0.0
        for inst in sorted(pads, key=lambda inst: inst.getName()):
            bbox = inst.getBBox()
            centre = ((bbox.xMin() + bbox.xMax()) / 2, (bbox.yMin() + bbox.yMax()) / 2)
            source = min(sources, key=lambda box: abs((box[0] + box[2]) / 2 - centre[0]) + abs((box[1] + box[3]) / 2 - centre[1]))
            current = sum(row[4] for row in rows if inside(row[1], source) != inside(row[3], source))
            delivered += current
            master = inst.getMaster()
            capacity, bond_side, rails = pad_capacity(master, CORE_PADS[master.getName()], limits, dbu)
            name = inst.getName().split(".")[0]
            report.append((net_name, name, current, capacity, 100 * current / capacity,
                           f"bond side {bond_side:.0f} mA, rails {rails:.0f} mA", ""))
            if current / capacity > worst[0]:
                worst = (current / capacity, f"{net_name} {name}")
            if current > capacity:
                failures.append(f"{net_name} {name} {current:.3f} mA over {capacity:.3f} mA")

        # CONSISTENCY
        # The pads must deliver the whole current of the net, power over the supply of the
        # solver's VDD run, which also catches a short file.
        power = solver_figure(ir_dir / f"{net_name}.log", "Total power", "W")
        volts = solver_figure(ir_dir / f"{NETS[0]}.log", "Supply voltage", "V")
        expected = power / volts * 1e3 if power and volts else None
        print(f"{net_name}: {len(rows)} segments, {len(pads)} core supply pads deliver {delivered:.2f} mA"
              + (f", solver total {expected:.2f} mA" if expected else ""))
        if expected is None:
            failures.append(f"{net_name} no total power in {ir_dir / (net_name + '.log')}")
        elif abs(delivered - expected) > 0.02 * expected:
            failures.append(f"{net_name} pads deliver {delivered:.2f} mA of {expected:.2f} mA")

    # REPORT
    lines = [f"{'net':4} {'layer or pad':22} {'current mA':>11} {'limit mA':>10} {'of limit':>9}  shape"]
    for net_name, name, current, limit, percent, shape, where in report:
        lines.append(f"{net_name:4} {name:22} {current:11.4f} {limit:10.3f} {percent:8.2f}%  {shape} {where}".rstrip())
    lines.append("")
    lines.append(f"{'net':4} {'structure':22} {'current mA':>11} {'limit mA':>10} {'of limit':>9}  shape")
    for net_name, name, current, limit, percent, shape, where in structures:
        lines.append(f"{net_name:4} {name:22} {current:11.4f} {limit:10.3f} {percent:8.2f}%  {shape} {where}")
    text = "\n".join(lines)
    print(text)
    (out / "current_density.txt").write_text(text + "\n")
    for failure in failures:
        print("failed:", failure)

    headline = f"current_density worst {100 * worst[0]:.1f} % of limit ({worst[1]})"
    verdict(not failures, headline if not failures else f"{headline}, {len(failures)} failed")


main()
