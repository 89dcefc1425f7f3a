# ==============================================================================
# def_reader.py
# Reading and drawing the block's DEF with KLayout
# ==============================================================================

import re
from collections import namedtuple

import klayout.db as db
import klayout.lay as lay

# ------------------------------------------------------------------------------
# Read
# ------------------------------------------------------------------------------

def load_options(lef_files):
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = lef_files
    config.produce_placement_blockages = True
    config.placement_blockage_layer = "PLACEMENT_BLK"
    config.produce_regions = False
    config.special_routing_suffix = ".SPNET"
    config.obstructions_suffix = ".OBS"
    config.lef_pins_suffix = ".PIN"
    config.pins_suffix = ".PIN"
    config.via_geometry_suffix = ".VIA"
    config.routing_datatype = 0
    config.special_routing_datatype = 10
    config.via_geometry_datatype = 20
    config.pins_datatype = 30
    config.lef_pins_datatype = 30
    config.obstructions_datatype = 40
    return options


def read_def(def_file, lef_files, lef_geometry=False):
    options = load_options(lef_files)
    if lef_geometry:
        options.lefdef_config.macro_resolution_mode = 1
    layout = db.Layout()
    layout.read(def_file, options)
    return layout


def find_layer(layout, name, datatype=None):
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.name == name and datatype in (None, info.datatype):
            return index
    return None

# ------------------------------------------------------------------------------
# Cell outlines
# ------------------------------------------------------------------------------

# Outlines come from the LEF sizes, because the reader draws none and the
# shapes of a cell need not reach its edges.
def macro_sizes(lef_files):
    sizes = {}
    blocks = set()
    for lef in lef_files:
        with open(lef) as handle:
            text = handle.read()
        for name, body in re.findall(r"^MACRO\s+(\S+)\s*$(.*?)^END\s+\1\s*$", text, re.S | re.M):
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body, re.M)
            if size:
                sizes[name] = db.DBox(0, 0, float(size.group(1)), float(size.group(2)))
                if re.search(r"^\s*CLASS\s+BLOCK\b", body, re.M):
                    blocks.add(name)
    return sizes, blocks


def placed_outlines(layout, sizes):
    for instance in layout.top_cell().each_inst():
        name = instance.cell.name
        if name in sizes:
            yield name, sizes[name].transformed(instance.dcplx_trans).to_itype(layout.dbu)

# ------------------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------------------

# A fill of None leaves the fill colour unset, and a width of None leaves the
# line width at the view's default.
Layer = namedtuple("Layer", "name region frame fill pattern width", defaults=(None, 0, None))


def show_layers(layout, top, layers):
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.show_layout(layout, False)
    view.clear_layers()
    for number, layer in enumerate(layers, start=1):
        top.shapes(layout.layer(db.LayerInfo(number, 0, layer.name))).insert(layer.region)
        node = lay.LayerPropertiesNode()
        node.source = f"{number}/0@{index + 1}"
        node.frame_color = layer.frame
        if layer.fill is not None:
            node.fill_color = layer.fill
        node.dither_pattern = layer.pattern
        if layer.width is not None:
            node.width = layer.width
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    return view


def save_picture(view, png, width, box):
    height = int(width * box.height() / box.width())
    view.save_image(png, width, height)
