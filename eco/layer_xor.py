#!/usr/bin/env python3
"""Compares two GDS files on named layers as drawn on the mask: each layer's shapes of the top
cell and everything under it, merged, and XORed. PASS when every layer is equal; FAIL with the
area and the first places of each difference. A file or layer that cannot be read fails.

The mask list compares cell by cell, so a new via cell that carries an unchanged layer's
enclosure counts there as a change of that layer. This check judges what the mask holds.
"""
import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("first")
parser.add_argument("second")
parser.add_argument("--layer", action="append", required=True, help="NUMBER/DATATYPE")
args = parser.parse_args()


def region(path, number, datatype):
    layout = db.Layout()
    layout.read(path)
    cells = list(layout.top_cells())
    if len(cells) != 1:
        print(f"FAIL layer_xor: {path} has {len(cells)} top cells")
        sys.exit(2)
    shapes = db.Region(cells[0].begin_shapes_rec(layout.layer(number, datatype)))
    shapes.merge()
    return shapes, layout.dbu


failed = []
for text in args.layer:
    number, datatype = (int(part) for part in text.split("/"))
    first, dbu = region(args.first, number, datatype)
    second, _ = region(args.second, number, datatype)
    if first.is_empty() and second.is_empty():
        print(f"FAIL layer_xor: {text} is empty in both files")
        sys.exit(2)
    difference = first ^ second
    area = difference.area() * dbu * dbu
    print(f"{text}: {first.count()} and {second.count()} merged shapes, difference {difference.count()} shapes, {area:.3f} um2")
    for polygon in list(difference.each())[:3]:
        print(f"  {polygon.bbox().to_dtype(dbu)}")
    if not difference.is_empty():
        failed.append(text)
if failed:
    print(f"FAIL layer_xor: {', '.join(failed)} differ")
    sys.exit(1)
print(f"PASS layer_xor: {', '.join(args.layer)} equal")
