#!/usr/bin/env python3
# ==============================================================
# gds_picture.py  README picture of the routed GDS
# ==============================================================
#   $PYTHON_EXE scripts/gds_picture.py GDS PNG

import sys

import klayout.lay as lay

gds, out = sys.argv[1], sys.argv[2]
view = lay.LayoutView()
view.load_layout(gds, 0)
view.max_hier()
view.clear_layers()

# M1 shows the cell rows, M5 the routing, and the empty SRAM views leave
# the macros dark with their names.
for source, color, transparent in (("19/0@1", 0x3050A0, False),
                                   ("50/0@1", 0xD04040, True),
                                   ("235/0@1", 0xFFFFFF, False)):
    layer = lay.LayerPropertiesNode()
    layer.source = source
    layer.fill_color = color
    layer.frame_color = color
    layer.dither_pattern = 1 if source.startswith("235") else 0
    layer.transparent = transparent
    view.insert_layer(view.end_layers(), layer)

view.set_config("background-color", "#000000")
view.zoom_fit()
view.save_image(out, 1200, 760)
