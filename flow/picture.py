# ==============================================================================
# picture.py
# Layout picture of a placed or routed DEF
# ==============================================================================

import argparse

import klayout.db as db

from def_reader import Layer, find_layer, macro_sizes, placed_outlines, read_def, save_picture, show_layers

parser = argparse.ArgumentParser(description="Render a DEF of the block to a PNG.")
parser.add_argument("def_file")
parser.add_argument("png")
parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
parser.add_argument("--width", type=int, default=1600)
arguments = parser.parse_args()

# ------------------------------------------------------------------------------
# Read
# ------------------------------------------------------------------------------

source = read_def(arguments.def_file, arguments.lef)
source_top = source.top_cell()
sizes, blocks = macro_sizes(arguments.lef)

# ------------------------------------------------------------------------------
# Layers
# ------------------------------------------------------------------------------

def region_of(name):
    index = find_layer(source, name)
    return db.Region() if index is None else db.Region(source_top.begin_shapes_rec(index))

# The picture gets a layout of its own with four layers: standard cells merged
# into areas, macros, placement blockages and the M9 supply straps.
macros = db.Region()
cells = db.Region()
for name, box in placed_outlines(source, sizes):
    if name in blocks:
        macros.insert(box)
    else:
        cells.insert(box)

layers = [
    Layer("cells",     cells.merged(),             0x7f8c8d, 0xb3b6b7),
    Layer("macros",    macros,                     0x1f618d, 0xaed6f1),
    Layer("blockages", region_of("PLACEMENT_BLK"), 0xd35400, 0xd35400, 9),
    Layer("straps",    region_of("M9.SPNET"),      0x566573, 0x566573, 5),
]

layout = db.Layout()
layout.dbu = source.dbu
top = layout.create_cell(source_top.name)
top.shapes(layout.layer(db.LayerInfo(0, 0, "die"))).insert(source_top.dbbox())

view = show_layers(layout, top, layers)
view.zoom_fit()

# ------------------------------------------------------------------------------
# Write
# ------------------------------------------------------------------------------

save_picture(view, arguments.png, arguments.width, top.dbbox())
