"""Close view of the core ring's south-west corner from a GDS: TopMetal1 blue, TopVia2 red,
TopMetal2 green, 90 x 44 um from (310, 318) um. Used for the pictures of release 2.1 and 2.1.1
(make eco-ring-picture).

Usage: python eco/ring_picture.py GDS PNG
"""
import sys

import klayout.db as db
import klayout.lay as lay

gds, png = sys.argv[1], sys.argv[2]
view = lay.LayoutView()
view.load_layout(gds, 0)
view.max_hier()
view.clear_layers()
for number, color, pattern in ((126, 0x4040FF, 5), (133, 0xFF2020, 0), (134, 0x20C020, 5)):
    node = lay.LayerPropertiesNode()
    node.source = f"{number}/0@1"
    node.fill_color = color
    node.frame_color = color
    node.dither_pattern = pattern
    view.insert_layer(view.end_layers(), node)
view.set_config("background-color", "#ffffff")
view.zoom_box(db.DBox(310, 318, 400, 362))
view.save_image(png, 900, 440)
