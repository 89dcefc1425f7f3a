# ==============================================================================
# picture.py
# Layout picture of a placed or routed DEF
# ==============================================================================

import argparse
import re

import klayout.db as db
import klayout.lay as lay

from def_reader import load_options

parser = argparse.ArgumentParser(description="Render a DEF of the block to a PNG.")
parser.add_argument("def_file")
parser.add_argument("png")
parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
parser.add_argument("--width", type=int, default=1600)
arguments = parser.parse_args()

# ------------------------------------------------------------------------------
# Read
# ------------------------------------------------------------------------------

options = load_options(arguments.lef)

# ------------------------------------------------------------------------------
# Layers
# ------------------------------------------------------------------------------

source = db.Layout()
source.read(arguments.def_file, options)
source_top = source.top_cell()

def region_of(name):
    for layer in source.layer_indexes():
        if source.get_info(layer).name == name:
            return db.Region(source_top.begin_shapes_rec(layer))
    return db.Region()

# Cell sizes come from the LEF files, because the reader leaves the macro
# cells without an outline.
sizes = {}
for lef in arguments.lef:
    with open(lef) as handle:
        text = handle.read()
    for name, width, height in re.findall(r"^MACRO\s+(\S+)\s*$.*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S | re.M):
        sizes[name] = db.DBox(0, 0, float(width), float(height))

# The picture gets a layout of its own with four layers: standard cells merged
# into areas, macros, placement blockages and the M9 supply straps.
macros = db.Region()
cells = db.Region()
for instance in source_top.each_inst():
    name = instance.cell.name
    if name not in sizes:
        continue
    box = sizes[name].transformed(instance.dcplx_trans).to_itype(source.dbu)
    if name.startswith("fakeram"):
        macros.insert(box)
    else:
        cells.insert(box)

layers = {
    "cells":     (cells.merged(),                0x7f8c8d, 0xb3b6b7, 0),
    "macros":    (macros,                        0x1f618d, 0xaed6f1, 0),
    "blockages": (region_of("PLACEMENT_BLK"),    0xd35400, 0xd35400, 9),
    "straps":    (region_of("M9.SPNET"),         0x566573, 0x566573, 5),
}

layout = db.Layout()
layout.dbu = source.dbu
top = layout.create_cell(source_top.name)
top.shapes(layout.layer(db.LayerInfo(0, 0, "die"))).insert(source_top.dbbox())

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.show_layout(layout, False)
view.clear_layers()
for number, (name, (region, frame, fill, pattern)) in enumerate(layers.items(), start=1):
    top.shapes(layout.layer(db.LayerInfo(number, 0, name))).insert(region)
    node = lay.LayerPropertiesNode()
    node.source = f"{number}/0@{index + 1}"
    node.frame_color = frame
    node.fill_color = fill
    node.dither_pattern = pattern
    view.insert_layer(view.end_layers(), node)

view.max_hier()
view.zoom_fit()

# ------------------------------------------------------------------------------
# Write
# ------------------------------------------------------------------------------

box = top.dbbox()
height = int(arguments.width * box.height() / box.width())
view.save_image(arguments.png, arguments.width, height)
