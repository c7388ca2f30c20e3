#!/usr/bin/env python3
# ============================================================================
# layout_picture.py
# Picture of a merged GDS with its blocks' layout
# ============================================================================

import argparse
import sys

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("output")
parser.add_argument("--layers", required=True, help="KLayout layer properties file")
parser.add_argument("--width", type=int, default=1600)
parser.add_argument("--show", required=True, help="comma-separated layer/datatype pairs to draw")
arguments = parser.parse_args()

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.load_layout(arguments.gds, True)
view.load_layer_props(arguments.layers)
view.max_hier()

layout = view.active_cellview().layout()
top_cells = layout.top_cells()
if len(top_cells) != 1:
    sys.exit(f"layout_picture: {arguments.gds} has {len(top_cells)} top cells, expected one")

# Only the named layers are drawn, since the boundary and the M8 and M9
# straps cover the whole die
shown = {tuple(int(value) for value in pair.split("/")) for pair in arguments.show.split(",") if pair}
palette = [0x4a78c8, 0x5aa05a, 0xd08a3a, 0xb04a4a, 0x8a5ab0, 0x3aa0a0]
ordered = sorted(shown)
for layer in view.each_layer():
    key = (layer.source_layer, layer.source_datatype)
    layer.visible = key in shown
    if key in shown:
        color = palette[ordered.index(key) % len(palette)]
        layer.fill_color = color
        layer.frame_color = color
        layer.dither_pattern = 0
        layer.transparent = False

view.zoom_fit()
box = top_cells[0].dbbox()
height = max(1, round(arguments.width * box.height() / box.width()))
view.save_image(arguments.output, arguments.width, height)
print(f"layout_picture: {arguments.output} {arguments.width} x {height} px from {top_cells[0].name}")
