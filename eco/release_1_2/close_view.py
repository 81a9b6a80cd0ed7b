"""Close view of the ECO's cells: the DEF's cells in the window round them, as a PPM image."""
import argparse
import re

import numpy as np

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--cells", required=True)
parser.add_argument("--margin-um", type=float, default=20.0)
parser.add_argument("--width", type=int, default=900)
parser.add_argument("--out", required=True)
args = parser.parse_args()

# MASTER SIZES
sizes = {}
for lef in args.lef:
    master = None
    for line in open(lef):
        if match := re.match(r"\s*MACRO\s+(\S+)", line):
            master = match.group(1)
        elif master and (match := re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)):
            sizes[master] = (float(match.group(1)), float(match.group(2)))

# PLACED CELLS
text = open(args.def_file).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
cells = {}
for match in re.finditer(r"-\s+(\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", section):
    name, master, x, y, orient = match.groups()
    width, height = sizes.get(master, (0.0, 0.0))
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    cells[name.replace("\\", "")] = (master, int(x) / units, int(y) / units, width, height)

new = {line.strip().replace("\\", "") for line in open(args.cells) if line.strip()}
missing = new - cells.keys()
if missing:
    raise SystemExit(f"FAIL: {len(missing)} ECO cells are not in {args.def_file}: {sorted(missing)[:3]}")

# WINDOW
boxes = [cells[name] for name in new]
x_min = min(box[1] for box in boxes) - args.margin_um
y_min = min(box[2] for box in boxes) - args.margin_um
x_max = max(box[1] + box[3] for box in boxes) + args.margin_um
y_max = max(box[2] + box[4] for box in boxes) + args.margin_um
scale = args.width / (x_max - x_min)
height_px = int((y_max - y_min) * scale) + 1
image = np.zeros((height_px, args.width, 3), dtype=np.uint8)


def fill(box, colour, edge=None):
    _, x, y, width, height = box
    left = int((x - x_min) * scale)
    right = int((x + width - x_min) * scale)
    top = height_px - 1 - int((y + height - y_min) * scale)
    bottom = height_px - 1 - int((y - y_min) * scale)
    left, right = max(left, 0), min(right, args.width - 1)
    top, bottom = max(top, 0), min(bottom, height_px - 1)
    if left > right or top > bottom:
        return
    image[top:bottom + 1, left:right + 1] = colour
    if edge is not None:
        image[top, left:right + 1] = edge
        image[bottom, left:right + 1] = edge
        image[top:bottom + 1, left] = edge
        image[top:bottom + 1, right] = edge


# Fillers dark, base cells grey, ECO flops red, other ECO cells yellow
for name, box in cells.items():
    if name in new or box[1] > x_max or box[1] + box[3] < x_min or box[2] > y_max or box[2] + box[4] < y_min:
        continue
    if box[0].startswith("sg13g2_fill_"):
        fill(box, (40, 40, 40))
    else:
        fill(box, (120, 120, 120), (70, 70, 70))
for name in new:
    box = cells[name]
    fill(box, (230, 40, 40) if "sdf" in box[0] else (240, 200, 40), (255, 255, 255))

with open(args.out, "wb") as out:
    out.write(f"P6 {args.width} {height_px} 255\n".encode())
    out.write(image.tobytes())
print(f"{len(new)} ECO cells in {x_min:.1f} {y_min:.1f} {x_max:.1f} {y_max:.1f} um")
