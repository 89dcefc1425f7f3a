# ==============================================================================
# def_reader.py
# KLayout options for reading the block's DEF
# ==============================================================================

import klayout.db as db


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
