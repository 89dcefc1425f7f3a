# ==============================================================================
# congestion.py
# Routing-use heat map of a routed DEF
# ==============================================================================

import argparse
import bisect
import re
import sys

import klayout.db as db

from def_reader import Layer, find_layer, macro_sizes, placed_outlines, read_def, save_picture, show_layers

parser = argparse.ArgumentParser(description="Render the routing use of the signal layers to a PNG.")
parser.add_argument("def_file")
parser.add_argument("png")
parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
parser.add_argument("--guides", help="route guides, for a DEF that is only globally routed")
parser.add_argument("--layers", nargs="+", default=["M2", "M3", "M4", "M5", "M6", "M7"])
parser.add_argument("--tile", type=float, default=5.0, help="tile size in um")
parser.add_argument("--edges", type=float, nargs="+", default=[10, 20, 30, 40, 50], help="bin edges in percent")
parser.add_argument("--width", type=int, default=1200)
arguments = parser.parse_args()

# ------------------------------------------------------------------------------
# Technology
# ------------------------------------------------------------------------------

directions = {}
pitches = {}
with open(arguments.lef[0]) as handle:
    technology = handle.read()
for name, body in re.findall(r"^LAYER\s+(\S+)\s*$(.*?)^END\s+\1\s*$", technology, re.S | re.M):
    direction = re.search(r"^\s*DIRECTION\s+(HORIZONTAL|VERTICAL)", body, re.M)
    pitch = re.search(r"^\s*PITCH\s+([\d.]+)(?:\s+([\d.]+))?\s*;", body, re.M)
    if direction and pitch:
        directions[name] = direction.group(1)
        # A PITCH with two values gives the x pitch first.
        pitches[name] = float(pitch.group(2) or pitch.group(1)) if direction.group(1) == "HORIZONTAL" else float(pitch.group(1))

for layer in arguments.layers:
    if layer not in directions:
        sys.exit(f"congestion.py: layer {layer} has no direction or pitch in {arguments.lef[0]}")

# ------------------------------------------------------------------------------
# DEF header
# ------------------------------------------------------------------------------

units = None
die_points = []
tracks = {layer: set() for layer in arguments.layers}
with open(arguments.def_file) as handle:
    for line in handle:
        if line.startswith("COMPONENTS"):
            break
        words = line.split()
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(words[3])
        elif line.startswith("DIEAREA"):
            numbers = [int(value) for value in re.findall(r"-?\d+", line)]
            die_points = list(zip(numbers[0::2], numbers[1::2]))
        elif line.startswith("TRACKS"):
            match = re.match(r"TRACKS\s+([XY])\s+(-?\d+)\s+DO\s+(\d+)\s+STEP\s+(\d+).*?\bLAYER\s+([^;]+);", line)
            if not match:
                sys.exit(f"congestion.py: cannot read {line.strip()}")
            axis, start, count, step = match.group(1), int(match.group(2)), int(match.group(3)), int(match.group(4))
            for layer in match.group(5).split():
                # Only the tracks that run in the preferred direction count,
                # and Y tracks are the horizontal ones.
                if layer in tracks and (axis == "Y") == (directions[layer] == "HORIZONTAL"):
                    tracks[layer].update(start + index * step for index in range(count))

if units is None or len(die_points) < 2:
    sys.exit(f"congestion.py: no UNITS or DIEAREA in {arguments.def_file}")

die = db.DBox(min(x for x, y in die_points) / units, min(y for x, y in die_points) / units,
              max(x for x, y in die_points) / units, max(y for x, y in die_points) / units)

# Layers without TRACKS get an even grid at the LEF pitch.
coordinates = {}
for layer in arguments.layers:
    if tracks[layer]:
        coordinates[layer] = sorted(value / units for value in tracks[layer])
    else:
        low, high = (die.bottom, die.top) if directions[layer] == "HORIZONTAL" else (die.left, die.right)
        count = int((high - low) / pitches[layer])
        coordinates[layer] = [low + (index + 0.5) * pitches[layer] for index in range(count)]

# ------------------------------------------------------------------------------
# Read
# ------------------------------------------------------------------------------

# The macros name a FOREIGN cell, and the reader would then leave out their
# obstructions, which take the tracks over the macros away.
source = read_def(arguments.def_file, arguments.lef, lef_geometry=True)
source_top = source.top_cell()

# ------------------------------------------------------------------------------
# Tiles
# ------------------------------------------------------------------------------

columns = max(1, round(die.width() / arguments.tile))
rows = max(1, round(die.height() / arguments.tile))
tile_width = die.width() / columns
tile_height = die.height() / rows

def grid():
    return [[0.0] * columns for _ in range(rows)]

def index_of(value, origin, size, count):
    return min(count - 1, max(0, int((value - origin) / size)))

def pieces(low, high, origin, size, count):
    first = index_of(low, origin, size, count)
    last = index_of(high, origin, size, count)
    for index in range(first, last + 1):
        start = low if index == first else origin + index * size
        end = high if index == last else origin + (index + 1) * size
        if end > start:
            yield index, start, end

def spread(lengths, x1, y1, x2, y2):
    if y1 == y2:
        row = index_of(y1, die.bottom, tile_height, rows)
        for column, start, end in pieces(min(x1, x2), max(x1, x2), die.left, tile_width, columns):
            lengths[row][column] += end - start
    elif x1 == x2:
        column = index_of(x1, die.left, tile_width, columns)
        for row, start, end in pieces(min(y1, y2), max(y1, y2), die.bottom, tile_height, rows):
            lengths[row][column] += end - start
    else:
        row = index_of((y1 + y2) / 2, die.bottom, tile_height, rows)
        column = index_of((x1 + x2) / 2, die.left, tile_width, columns)
        lengths[row][column] += abs(x2 - x1) + abs(y2 - y1)

# ------------------------------------------------------------------------------
# Capacity
# ------------------------------------------------------------------------------

# A tile offers every track of the layer that crosses it, over the tile's
# length. Macro obstructions, routing blockages and the power grid take tracks
# away. They are widened by half a pitch across the tracks, so that a track
# counts as taken when a wire on it could not keep its spacing.
capacity = {}
for layer in arguments.layers:
    horizontal = directions[layer] == "HORIZONTAL"
    positions = coordinates[layer]
    if horizontal:
        across = (die.bottom, tile_height, rows)
        along = (die.left, tile_width, columns)
    else:
        across = (die.left, tile_width, columns)
        along = (die.bottom, tile_height, rows)

    def tracks_between(low, high):
        return bisect.bisect_left(positions, high) - bisect.bisect_left(positions, low)

    available = grid()
    for line in range(across[2]):
        low = across[0] + line * across[1]
        room = tracks_between(low, low + across[1]) * along[1]
        for step in range(along[2]):
            row, column = (line, step) if horizontal else (step, line)
            available[row][column] = room

    blocked = db.Region()
    for suffix, datatype in ((".OBS", 40), (".SPNET", 10), (".BLK", 0)):
        index = find_layer(source, layer + suffix, datatype)
        if index is not None:
            blocked.insert(source_top.begin_shapes_rec(index))
    margin = int(round(pitches[layer] / 2 / source.dbu))
    blocked = blocked.sized(0, margin) if horizontal else blocked.sized(margin, 0)

    for trapezoid in blocked.merged().decompose_trapezoids_to_region().each():
        box = trapezoid.bbox().to_dtype(source.dbu)
        if horizontal:
            across_range, along_range = (box.bottom, box.top), (box.left, box.right)
        else:
            across_range, along_range = (box.left, box.right), (box.bottom, box.top)
        for line, low, high in pieces(*across_range, *across):
            count = tracks_between(low, high)
            if count == 0:
                continue
            for step, start, end in pieces(*along_range, *along):
                row, column = (line, step) if horizontal else (step, line)
                available[row][column] -= count * (end - start)

    capacity[layer] = [[max(0.0, value) for value in values] for values in available]

# ------------------------------------------------------------------------------
# Wire length
# ------------------------------------------------------------------------------

# Routed wires are measured along their centre lines, without the end
# extensions and patches. A guide spans the GCells that a wire crosses, so its
# wire runs from the centre of its first GCell to the centre of its last.
lengths = {layer: grid() for layer in arguments.layers}
if arguments.guides:
    wiring = "route guides"
    with open(arguments.guides) as handle:
        for line in handle:
            words = line.split()
            if len(words) != 5 or words[4] not in lengths:
                continue
            x1, y1, x2, y2 = (int(word) / units for word in words[:4])
            width, height = x2 - x1, y2 - y1
            if width > height:
                middle = (y1 + y2) / 2
                spread(lengths[words[4]], x1 + height / 2, middle, x2 - height / 2, middle)
            elif height > width:
                middle = (x1 + x2) / 2
                spread(lengths[words[4]], middle, y1 + width / 2, middle, y2 - width / 2)
else:
    wiring = "routed wires"
    for layer in arguments.layers:
        index = find_layer(source, layer, 0)
        if index is None:
            continue
        for shape in source_top.shapes(index).each(db.Shapes.SPaths):
            points = list(shape.dpath.each_point())
            for first, second in zip(points, points[1:]):
                spread(lengths[layer], first.x, first.y, second.x, second.y)

total_length = sum(sum(map(sum, lengths[layer])) for layer in arguments.layers)
if total_length == 0:
    sys.exit(f"congestion.py: no {wiring} on {' '.join(arguments.layers)}; a globally routed DEF needs --guides")

# ------------------------------------------------------------------------------
# Use
# ------------------------------------------------------------------------------

def percentile(values, fraction):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(fraction * len(ordered)))] if ordered else 0.0

use = grid()
for row in range(rows):
    for column in range(columns):
        length = sum(lengths[layer][row][column] for layer in arguments.layers)
        room = sum(capacity[layer][row][column] for layer in arguments.layers)
        use[row][column] = 100 * length / room if room > 0 else None

summary = []
for layer in arguments.layers + ["all"]:
    names = arguments.layers if layer == "all" else [layer]
    length = sum(sum(map(sum, lengths[name])) for name in names)
    room = sum(sum(map(sum, capacity[name])) for name in names)
    if layer == "all":
        values = [value for values in use for value in values if value is not None]
    else:
        values = [100 * lengths[layer][row][column] / capacity[layer][row][column]
                  for row in range(rows) for column in range(columns) if capacity[layer][row][column] > 0]
    summary.append(f"{layer} mean {100 * length / room:.1f}% p99 {percentile(values, 0.99):.1f}%")

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

def blend(fraction):
    anchors = [0xffffcc, 0xfed976, 0xfd8d3c, 0xe31a1c, 0x800026]
    position = fraction * (len(anchors) - 1)
    index = min(len(anchors) - 2, int(position))
    weight = position - index
    colour = 0
    for shift in (16, 8, 0):
        low = (anchors[index] >> shift) & 0xff
        high = (anchors[index + 1] >> shift) & 0xff
        colour |= int(round(low + weight * (high - low))) << shift
    return colour

edges = sorted(arguments.edges)
colours = [blend(index / len(edges)) for index in range(len(edges) + 1)]
bins = [db.Region() for _ in colours]
counts = [0 for _ in colours]
for row in range(rows):
    for column in range(columns):
        if use[row][column] is not None:
            box = db.DBox(die.left + column * tile_width, die.bottom + row * tile_height,
                          die.left + (column + 1) * tile_width, die.bottom + (row + 1) * tile_height)
            number = bisect.bisect_right(edges, use[row][column])
            bins[number].insert(box.to_itype(source.dbu))
            counts[number] += 1

print(f"{columns} x {rows} tiles of {tile_width:.2f} x {tile_height:.2f} um, {' '.join(arguments.layers)}, from {wiring}")
print()
print(f"{'bin':<5}{'use (%)':<12}{'colour':<10}tiles")
bounds = [0] + edges
for index, colour in enumerate(colours):
    label = f"{bounds[index]:g} to {edges[index]:g}" if index < len(edges) else f"{bounds[index]:g} up"
    print(f"{index + 1:<5}{label:<12}#{colour:06x}   {counts[index]}")

print()
header = "".join(f"{layer:>7}" for layer in arguments.layers)
print(f"{'rank':<6}{'x1':>8}{'y1':>8}{'x2':>8}{'y2':>8}{'use':>8}{header}")
ranked = sorted(((value, row, column) for row, values in enumerate(use) for column, value in enumerate(values)
                 if value is not None), reverse=True)
for rank, (value, row, column) in enumerate(ranked[:10], start=1):
    x1 = die.left + column * tile_width
    y1 = die.bottom + row * tile_height
    breakdown = ""
    for layer in arguments.layers:
        room = capacity[layer][row][column]
        breakdown += f"{100 * lengths[layer][row][column] / room:7.1f}" if room > 0 else f"{'-':>7}"
    print(f"{rank:<6}{x1:8.1f}{y1:8.1f}{x1 + tile_width:8.1f}{y1 + tile_height:8.1f}{value:8.1f}{breakdown}")

print()
print("Wire length: " + ", ".join(f"{layer} {sum(map(sum, lengths[layer])):.0f} um" for layer in arguments.layers))
print("Routing use: " + ", ".join(summary))

# ------------------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------------------

sizes, blocks = macro_sizes(arguments.lef)
macros = db.Region()
for name, box in placed_outlines(source, sizes):
    if name in blocks:
        macros.insert(box)

layout = db.Layout()
layout.dbu = source.dbu
top = layout.create_cell(source_top.name)

# Layers later in the list are drawn on top, so the outlines come last.
layers = [Layer(f"bin{index + 1}", region, colour, colour, 0, 1) for index, (region, colour) in enumerate(zip(bins, colours))]
layers += [Layer("die",    db.Region(die.to_itype(source.dbu)), 0x17202a, None, 1, 2),
           Layer("macros", macros,                              0x17202a, None, 1, 2)]

view = show_layers(layout, top, layers)
frame = die.enlarged(die.width() / 200, die.width() / 200)
view.zoom_box(frame)
save_picture(view, arguments.png, arguments.width, frame)
