# ==============================================================================
# unit_picture.py
# Layout picture of the block coloured by unit
# ==============================================================================

import argparse
import re
import sys
from collections import Counter, defaultdict

import klayout.db as db

from def_reader import Layer, macro_sizes, save_picture, show_layers

parser = argparse.ArgumentParser(description="Render the placed cells of a DEF by unit, with macros and pins.")
parser.add_argument("def_file")
parser.add_argument("png")
parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF files")
parser.add_argument("--width", type=int, default=1200)
parser.add_argument("--fanout", type=int, default=24, help="largest net that carries a unit to its cells")
parser.add_argument("--mark", help="name prefix of cells drawn enlarged in a colour of their own")
parser.add_argument("--mark-label", default="ECO cells")
arguments = parser.parse_args()

# ------------------------------------------------------------------------------
# Units
# ------------------------------------------------------------------------------

UNITS = [
    ("u_bank_0",    "Bank 0",             0x4e79a7),
    ("u_bank_1",    "Bank 1",             0x59a14f),
    ("u_bank_2",    "Bank 2",             0xb07aa1),
    ("u_bank_3",    "Bank 3",             0x9c755f),
    ("u_ingress",   "Ingress",            0xf28e2b),
    ("u_rsp_queue", "Response queue",     0xe15759),
    ("u_snp_queue", "Snoop queue",        0xedc948),
    ("u_regs",      "Registers and CSR",  0x76b7b2),
]
UNIT_OF_PREFIX = {prefix: label for prefix, label, colour in UNITS}
UNIT_OF_PREFIX["u_csr"] = "Registers and CSR"
OTHER = "Clock tree and top level"
COLOURS = {label: colour for prefix, label, colour in UNITS}
COLOURS[OTHER] = 0xbab0ac

PIN_GROUPS = [
    (re.compile(r"^req_"),   "Ingress"),
    (re.compile(r"^rsp_"),   "Response queue"),
    (re.compile(r"^snp_"),   "Snoop queue"),
    (re.compile(r"^s_axi_"), "Registers and CSR"),
]

PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
HIERARCHY = re.compile(r"(?:^|[^A-Za-z0-9_])(" + "|".join(map(re.escape, UNIT_OF_PREFIX)) + r")\.")
MACRO_LABELS = {"u_vector_0": "vec 0", "u_vector_1": "vec 1", "u_tag_a": "tag A", "u_tag_b": "tag B", "u_coarse": "coarse"}

# ------------------------------------------------------------------------------
# DEF
# ------------------------------------------------------------------------------

# The DEF is read as text, and its wiring is skipped, since the picture needs
# only placement, pins and connectivity.
def statements(handle, end):
    text = []
    for line in handle:
        if line.startswith(end):
            return
        text.append(line)
        if line.rstrip().endswith(";"):
            yield " ".join(text)
            text = []

units = 1000
die = None
components = {}
pins = []
neighbours = defaultdict(set)

with open(arguments.def_file) as handle:
    for line in handle:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [int(value) / units for value in re.findall(r"-?\d+", line)]
            die = db.DBox(min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
        elif line.startswith("COMPONENTS"):
            for statement in statements(handle, "END COMPONENTS"):
                match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
                if match:
                    name, master, x, y, orientation = match.groups()
                    components[name] = (master, int(x) / units, int(y) / units, orientation)
        elif line.startswith("PINS"):
            for statement in statements(handle, "END PINS"):
                name = re.search(r"-\s+(\S+)", statement).group(1)
                layer = re.search(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
                placed = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
                if layer and placed and not re.search(r"\+\s+USE\s+(POWER|GROUND)", statement):
                    pins.append((name, int(placed.group(1)) / units, int(placed.group(2)) / units))
        elif line.startswith("NETS"):
            for statement in statements(handle, "END NETS"):
                head = statement.split("+", 1)[0]
                members = [instance for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head) if instance != "PIN"]
                if 1 < len(members) <= arguments.fanout:
                    for member in members:
                        neighbours[member].update(members)
            break

if die is None or not components:
    sys.exit(f"unit_picture.py: no DIEAREA or COMPONENTS in {arguments.def_file}")

# ------------------------------------------------------------------------------
# Unit of each cell
# ------------------------------------------------------------------------------

# Flops, clock gates and macros keep their module path in the flat netlist.
# Logic gates and repair buffers do not, so each takes the unit that most of
# its neighbours on small nets hold, over repeated passes.
unit_of = {}
for name, (master, x, y, orientation) in components.items():
    if PHYSICAL.match(master):
        continue
    match = HIERARCHY.search(name)
    if match:
        unit_of[name] = UNIT_OF_PREFIX[match.group(1)]

open_cells = [name for name, (master, *rest) in components.items()
              if name not in unit_of and not PHYSICAL.match(master)]
for rounds in range(100):
    found = {}
    for name in open_cells:
        votes = Counter(unit_of[other] for other in neighbours.get(name, ()) if other in unit_of)
        if votes:
            found[name] = max(votes.items(), key=lambda item: (item[1], item[0]))[0]
    if not found:
        break
    unit_of.update(found)
    open_cells = [name for name in open_cells if name not in found]

for name in open_cells:
    unit_of[name] = OTHER

# Marked cells are a micron larger all round, so that single gates show.
if arguments.mark:
    COLOURS[arguments.mark_label] = 0xd62728
    for name in unit_of:
        if name.startswith(arguments.mark):
            unit_of[name] = arguments.mark_label

# ------------------------------------------------------------------------------
# Shapes
# ------------------------------------------------------------------------------

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("snoop_filter")

sizes, blocks = macro_sizes(arguments.lef)

def box_of(master, x, y, orientation):
    width, height = sizes[master].width(), sizes[master].height()
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return db.DBox(x, y, x + width, y + height)

regions = {label: db.Region() for label in COLOURS}
macros = db.Region()
macro_boxes = []
for name, (master, x, y, orientation) in components.items():
    if PHYSICAL.match(master) or master not in sizes:
        continue
    box = box_of(master, x, y, orientation)
    if master in blocks:
        macros.insert(box.to_itype(layout.dbu))
        macro_boxes.append((name, box))
    elif arguments.mark and unit_of[name] == arguments.mark_label:
        regions[unit_of[name]].insert(box.enlarged(1.0, 1.0).to_itype(layout.dbu))
    else:
        regions[unit_of[name]].insert(box.to_itype(layout.dbu))

generator = db.TextGenerator.default_generator()

def text(label, height):
    return generator.text(label, layout.dbu, height / generator.dheight())

def text_at(region, label, height, x, y, centred=True, turned=False):
    shapes = text(label, height)
    if turned:
        shapes.transform(db.Trans(db.Trans.R90))
    bounds = shapes.bbox().to_dtype(layout.dbu)
    dx = x - (bounds.center().x if centred else bounds.left)
    dy = y - (bounds.center().y if centred else bounds.bottom)
    region.insert(shapes.moved(db.Vector(round(dx / layout.dbu), round(dy / layout.dbu))))

labels = db.Region()
for name, box in macro_boxes:
    match = re.match(r"u_bank_(\d)\.(u_\w+?)\.", name)
    label = f"{match.group(1)} {MACRO_LABELS.get(match.group(2), match.group(2))}" if match else name
    text_at(labels, label, min(3.2, box.width() / 7.0), box.center().x, box.center().y)

# Pins are drawn as ticks outside the edge, coloured as the unit they serve.
tick = 5.0
pin_regions = {label: db.Region() for label in COLOURS}
for name, x, y in pins:
    label = next((group for pattern, group in PIN_GROUPS if pattern.match(name)), OTHER)
    if abs(y - die.top) < 1.0:
        box = db.DBox(x - 0.35, die.top + 0.5, x + 0.35, die.top + 0.5 + tick)
    elif abs(x - die.left) < 1.0:
        box = db.DBox(die.left - 0.5 - tick, y - 0.12, die.left - 0.5, y + 0.12)
    elif abs(x - die.right) < 1.0:
        box = db.DBox(die.right + 0.5, y - 0.12, die.right + 0.5 + tick, y + 0.12)
    else:
        box = db.DBox(x - 0.35, die.bottom - 0.5 - tick, x + 0.35, die.bottom - 0.5)
    pin_regions[label].insert(box.to_itype(layout.dbu))

text_at(labels, "North edge: request, response and snoop pins", 4.0, die.center().x, die.top + tick + 4.0)
text_at(labels, "West edge: AXI4-Lite, clocks, resets, scan", 4.0, die.left - tick - 4.0, die.center().y, turned=True)

# ------------------------------------------------------------------------------
# Legend
# ------------------------------------------------------------------------------

legend_regions = {label: db.Region() for label in COLOURS}
legend_text = db.Region()
row_height = 9.0
x = die.left
y = die.bottom - 12.0
for label in COLOURS:
    shapes = text(label, 4.5)
    width = 7.0 + shapes.bbox().to_dtype(layout.dbu).width() + 9.0
    if x + width > die.right:
        x = die.left
        y -= row_height
    legend_regions[label].insert(db.DBox(x, y, x + 5.0, y + 5.0).to_itype(layout.dbu))
    text_at(legend_text, label, 4.5, x + 7.0, y + 0.25, centred=False)
    x += width
if x + 40.0 > die.right:
    x = die.left
    y -= row_height
macro_key = db.DBox(x, y, x + 5.0, y + 5.0)
text_at(legend_text, "SRAM macro", 4.5, x + 7.0, y + 0.25, centred=False)

# ------------------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------------------

layers = []
for label, colour in COLOURS.items():
    layers.append(Layer(f"cells {label}", regions[label], colour, colour, 0, 1))
for label, colour in COLOURS.items():
    layers.append(Layer(f"pins {label}", pin_regions[label], colour, colour, 0, 1))
    layers.append(Layer(f"key {label}", legend_regions[label], colour, colour, 0, 1))
layers.append(Layer("macros", macros + db.Region(macro_key.to_itype(layout.dbu)), 0x17202a, 0xffffff, 0, 1))
layers.append(Layer("die", db.Region(die.to_itype(layout.dbu)) - db.Region(die.enlarged(-0.4, -0.4).to_itype(layout.dbu)), 0x17202a, 0x17202a, 0, 1))
layers.append(Layer("text", labels + legend_text, 0x17202a, 0x17202a, 0, 1))

view = show_layers(layout, top, layers)
frame = top.dbbox().enlarged(4.0, 4.0)
view.zoom_box(frame)
save_picture(view, arguments.png, arguments.width, frame)

counts = Counter(unit_of[name] for name in unit_of if components[name][0] not in blocks)
print("Cells by unit: " + ", ".join(f"{label} {counts[label]}" for label in COLOURS))
