#!/usr/bin/env python3
# Picture of a placed or routed DEF: SRAMs, standard cells by top-level unit, pins by interface
import argparse
import collections
import glob
import os
import re
import sys

try:
    import klayout.db as db
    import klayout.lay as lay
except ImportError:
    sys.exit("layout_picture.py: the klayout Python module is missing (run it with $PYTHON_EXE)")

UNITS = {
    "u_capture": 0xE6194B,
    "u_chan_buf": 0x3CB44B,
    "u_port_sel": 0xFFE119,
    "u_mac_array": 0x4363D8,
    "u_dft_weight": 0xF58231,
    "u_delay_sel": 0x911EB4,
    "u_coef_buf": 0x42D4F4,
    "u_proj_buf": 0xF032E6,
    "u_quant": 0xBFEF45,
    "u_report_seq": 0x469990,
    "u_regs": 0x9A6324,
    "u_cfg_bridge": 0x800000,
    "u_ctrl": 0x000075,
}
NEUTRAL_COLOR = 0xA9A9A9
NEUTRAL_LABEL = "clock tree, buffers, reset sync"
RESET_SYNCHRONIZERS = {"u_core_reset", "u_cfg_reset", "u_core_reset_cfg"}

SRAMS = [
    ("fakeram_256x128", re.compile(r"gen_bank\\?\[(\d+)\\?\]"), "C{}"),
    ("fakeram_256x128", re.compile(r"gen_set\\?\[(\d+)\\?\].*u_wide"), "CF{}"),
    ("fakeram7_256x32", re.compile(r"gen_set\\?\[(\d+)\\?\].*u_narrow"), "X{}"),
    ("fakeram7_64x256", re.compile(r""), "PROJ"),
]

PIN_GROUPS = [
    ("est", re.compile(r"est_"), 0xC03000),
    ("rpt", re.compile(r"rpt_"), 0x0060C0),
    ("cfg", re.compile(r"cfg_"), 0x008040),
    ("scan", re.compile(r"scan_"), 0x806000),
    ("clocks, resets", re.compile(r"(clk|rst)_"), 0xA00080),
]

STRIP_SHARE = 0.06
STRIP_FILL = 0xF6D8D8
STRIP_TEXT = 0xA02020
SRAM_FILL = 0xF2F2F2
TEXT_COLOR = 0x202020

# A net with more pins than this is a clock, reset or enable tree and says nothing about the unit
UNIT_FANOUT_LIMIT = 48

parser = argparse.ArgumentParser(description="Draw a DEF of csi_top as a small PNG.")
parser.add_argument("def_file")
parser.add_argument("png_file")
parser.add_argument("--revision", choices=["base", "reduced", "csi8"], default="base",
                    help="csi8 is the 8-lane derivative, whose outline has no strip")
parser.add_argument("--width", type=int, default=1200)
parser.add_argument("--lef", action="append", default=[], help="extra LEF (the ASAP7 cell and SRAM LEFs are read anyway)")
args = parser.parse_args()


def fail(message):
    sys.exit(f"layout_picture.py: {message}")


# Cell and SRAM sizes from the LEFs
if "FLOW_HOME" not in os.environ:
    fail("FLOW_HOME is not set")
lef_files = sorted(glob.glob(os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lef/*.lef"))) + args.lef
if not lef_files:
    fail("no ASAP7 LEF under $FLOW_HOME/platforms/asap7/lef")
masters = {}
for lef_file in lef_files:
    macro = None
    with open(lef_file) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) == 2:
                macro = words[1]
                masters[macro] = {"size": None, "block": None}
            elif macro and words[0] == "SIZE" and masters[macro]["size"] is None:
                masters[macro]["size"] = (float(words[1]), float(words[3]))
            elif macro and words[0] == "CLASS" and masters[macro]["block"] is None:
                masters[macro]["block"] = words[1] == "BLOCK"
            elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None

# DEF sections
with open(args.def_file) as handle:
    text = handle.read()


def section(name):
    match = re.search(rf"^\s*{name}\s+(\d+)\s*;(.*?)^\s*END\s+{name}\b", text, re.M | re.S)
    if not match:
        fail(f"{args.def_file} has no {name} section")
    return int(match.group(1)), match.group(2)


units_match = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.M)
die_match = re.search(r"^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
design_match = re.search(r"^\s*DESIGN\s+(\S+)", text, re.M)
if not (units_match and die_match and design_match):
    fail(f"{args.def_file} lacks UNITS, DIEAREA or DESIGN")
dbu = int(units_match.group(1))
die_left, die_bottom, die_right, die_top = (int(value) / dbu for value in die_match.groups())
die_width = die_right - die_left
die_height = die_top - die_bottom

component_count, component_text = section("COMPONENTS")
components = re.findall(
    r"^\s*-\s+(\S+)\s+(\S+)[^;]*?\+\s*(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", component_text, re.M)
if len(components) != component_count:
    fail(f"{len(components)} of {component_count} components read as placed")

pin_count, pin_text = section("PINS")
pins = []
for pin in re.finditer(r"^\s*-\s+(\S+)(.*?);", pin_text, re.M | re.S):
    name, body = pin.groups()
    if re.search(r"\+\s*USE\s+(POWER|GROUND)", body):
        continue
    place = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", body)
    if not place:
        fail(f"pin {name} is not placed")
    pins.append((name, int(place.group(1)) / dbu, int(place.group(2)) / dbu))

net_count, net_text = section("NETS")
nets = re.findall(r"^\s*-\s+\S+((?:\s*\(\s*\S+\s+\S+\s*\))*)", net_text, re.M)
if len(nets) != net_count:
    fail(f"{len(nets)} of {net_count} nets read")
del text

# Sort the instances into SRAMs, unit cells, cells to colour by connection, and neutral cells
index_of = {}
cell_boxes = []
labels = []
relabel = []
srams = []
for name, master, x, y, orientation in components:
    if master not in masters or masters[master]["size"] is None:
        fail(f"no LEF size for {master} ({name})")
    width, height = masters[master]["size"]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    left, bottom = int(x) / dbu, int(y) / dbu
    outline = (left, bottom, left + width, bottom + height)
    top_name = re.split(r"[./]", name, maxsplit=1)[0]

    if masters[master]["block"]:
        for sram_master, pattern, label_format in SRAMS:
            match = pattern.search(name)
            if master == sram_master and match:
                srams.append((label_format.format(*match.groups()), outline))
                break
        else:
            fail(f"SRAM {name} ({master}) has no label")
        if top_name in UNITS:
            index_of[name] = len(cell_boxes)
            cell_boxes.append(None)
            labels.append(top_name)
            relabel.append(False)
        continue
    if master.startswith(("FILLER", "DECAP", "TAPCELL")):
        continue

    index_of[name] = len(cell_boxes)
    cell_boxes.append(outline)
    if top_name in UNITS:
        labels.append(top_name)
        relabel.append(False)
    elif top_name.startswith("u_") and top_name not in RESET_SYNCHRONIZERS:
        fail(f"top-level instance {top_name} has no colour")
    elif re.fullmatch(r"_\d+_", name) or name.startswith("remap"):
        # Synthesis names its gates by number and the repair's remapped gates by counter, so they
        # take the unit of the registers they connect to
        labels.append(None)
        relabel.append(True)
    else:
        labels.append(None)
        relabel.append(False)

sram_labels = sorted(label for label, _ in srams)
planned_labels = sorted([f"C{bank}" for bank in range(10)] + ["CF0", "CF1", "X0", "X1", "PROJ"])
if sram_labels != planned_labels:
    fail(f"SRAMs {' '.join(sram_labels)} are not the planned {' '.join(planned_labels)}")

# Cell graph through the nets
cell_nets = [[] for _ in cell_boxes]
net_cells = []
for connections in nets:
    members = []
    for instance, _ in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections):
        if instance in index_of:
            members.append(index_of[instance])
    if 1 < len(members) <= UNIT_FANOUT_LIMIT:
        for member in members:
            cell_nets[member].append(len(net_cells))
        net_cells.append(members)

# Grow the units outward, a net at a time: each cell joins the unit most of its reached
# neighbours belong to. Buffers pass a unit on but are drawn neutral.
unit_of = list(labels)
frontier = [index for index, label in enumerate(unit_of) if label]
while frontier:
    votes = {}
    for index in frontier:
        for net in cell_nets[index]:
            for other in net_cells[net]:
                if unit_of[other] is None:
                    votes.setdefault(other, collections.Counter())[unit_of[index]] += 1
    for other, counter in votes.items():
        unit_of[other] = counter.most_common(1)[0][0]
    frontier = list(votes)

# Layout to draw, in microns
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
layer_properties = []


def new_layer(fill, frame=None, dither=0, width=1):
    index = len(layer_properties) + 1
    layer_properties.append((index, fill, fill if frame is None else frame, dither, width))
    return top.shapes(layout.layer(index, 0))


def box(left, bottom, right, top_edge):
    return db.DBox(left, bottom, right, top_edge)


def text(shapes, string, x, y, halign=db.HAlign.HAlignLeft, valign=db.VAlign.VAlignCenter):
    label = db.DText(string, db.DTrans(db.DVector(x, y)))
    label.halign = halign
    label.valign = valign
    shapes.insert(label)


# Later layers are drawn over earlier ones. Text layers get no frame width, which would mark each
# text origin with a dot.
unit_shapes = {unit: new_layer(color) for unit, color in UNITS.items()}
neutral_shapes = new_layer(NEUTRAL_COLOR)
strip_shapes = new_layer(STRIP_FILL)
sram_shapes = new_layer(SRAM_FILL, frame=0x303030, width=2)
die_shapes = new_layer(0x000000, dither=1, width=2)
pin_shapes = {}
pin_text_shapes = {}
for group, _, color in PIN_GROUPS:
    pin_shapes[group] = new_layer(color)
    pin_text_shapes[group] = new_layer(color, width=0)
strip_text_shapes = new_layer(STRIP_TEXT, width=0)
text_shapes = new_layer(TEXT_COLOR, width=0)

# Text has a fixed size in pixels, so offsets around it are set in pixels and converted
margin = 18.0
view_width = die_width + 2 * margin
pixel = view_width / args.width
line = 16 * pixel

# Die and SRAMs
die_shapes.insert(box(die_left, die_bottom, die_right, die_top))
for label, (left, bottom, right, top_edge) in srams:
    sram_shapes.insert(box(left, bottom, right, top_edge))
    text(text_shapes, label, (left + right) / 2, (bottom + top_edge) / 2, db.HAlign.HAlignCenter)

# Standard cells by unit
cell_counts = collections.Counter()
for index, cell_box in enumerate(cell_boxes):
    if cell_box is None:
        continue
    unit = unit_of[index] if (labels[index] or relabel[index]) else None
    cell_counts[unit or ("unassigned" if relabel[index] else "neutral")] += 1
    (unit_shapes[unit] if unit else neutral_shapes).insert(box(*cell_box))

# Strip that the reduced revision gives up
if args.revision == "base":
    strip_bottom = die_top - STRIP_SHARE * die_height
    strip_shapes.insert(box(die_left, strip_bottom, die_right, die_top))
    text(strip_text_shapes, f"strip given up by the reduced outline ({STRIP_SHARE:.0%}, {die_top - strip_bottom:.2f} um)",
         die_left + die_width / 2, (strip_bottom + die_top) / 2, db.HAlign.HAlignCenter)

# Pins as ticks out of their edge, and one label per interface and edge
tick = 2.0
spans = collections.defaultdict(list)
for name, x, y in pins:
    for group, pattern, _ in PIN_GROUPS:
        if pattern.match(name):
            break
    else:
        fail(f"pin {name} belongs to no interface")
    distances = {"west": x - die_left, "east": die_right - x, "south": y - die_bottom, "north": die_top - y}
    edge = min(distances, key=distances.get)
    if edge == "west":
        pin_shapes[group].insert(box(die_left - tick, y - 0.15, die_left, y + 0.15))
    elif edge == "east":
        pin_shapes[group].insert(box(die_right, y - 0.15, die_right + tick, y + 0.15))
    elif edge == "south":
        pin_shapes[group].insert(box(x - 0.15, die_bottom - tick, x + 0.15, die_bottom))
    else:
        pin_shapes[group].insert(box(x - 0.15, die_top, x + 0.15, die_top + tick))
    spans[(group, edge)].append(y if edge in ("west", "east") else x)
for (group, edge), positions in spans.items():
    middle = (min(positions) + max(positions)) / 2
    gap = tick + 6 * pixel
    if edge == "west":
        text(pin_text_shapes[group], group, die_left - gap, middle, db.HAlign.HAlignRight)
    elif edge == "east":
        text(pin_text_shapes[group], group, die_right + gap, middle)
    elif edge == "south":
        text(pin_text_shapes[group], group, middle, die_bottom - gap - line / 2, db.HAlign.HAlignCenter)
    else:
        text(pin_text_shapes[group], group, middle, die_top + gap + line / 2, db.HAlign.HAlignCenter)

# Title
revision_name = {"base": "base outline", "reduced": "reduced outline", "csi8": "csi8, 8 lanes"}[args.revision]
title_y = die_top + tick + 6 * pixel + 2.2 * line
text(text_shapes, f"{design_match.group(1)}, {revision_name}, die {die_width:g} x {die_height:g} um",
     die_left + die_width / 2, title_y, db.HAlign.HAlignCenter)

# Legend of the units in five columns
entries = [(unit, unit_shapes[unit]) for unit in UNITS] + [(NEUTRAL_LABEL, neutral_shapes)]
columns = 5
column_width = die_width / columns
legend_top = die_bottom - tick - 6 * pixel - 2.4 * line
swatch = 10 * pixel
for position, (label, shapes) in enumerate(entries):
    row, column = divmod(position, columns)
    x = die_left + column * column_width
    y = legend_top - row * 1.4 * line
    shapes.insert(box(x, y - swatch / 2, x + swatch, y + swatch / 2))
    text(text_shapes, label, x + swatch + 6 * pixel, y)
legend_bottom = legend_top - (len(entries) - 1) // columns * 1.4 * line - line

# Render
view = lay.LayoutView()
view.set_config("drawing-workers", "1")
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-font", "0")
view.set_config("default-font-size", "2")
view.set_config("no-stipple", "false")
view.show_layout(layout, False)
view.clear_layers()
for index, fill, frame, dither, width in layer_properties:
    node = lay.LayerPropertiesNode()
    node.source = f"{index}/0@1"
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = dither
    node.width = width
    view.insert_layer(view.end_layers(), node)
view.max_hier()

view_box = db.DBox(die_left - margin, legend_bottom - line / 2, die_right + margin, title_y + line)
height = round(args.width * view_box.height() / view_box.width())
if os.path.exists(args.png_file):
    os.remove(args.png_file)
view.save_image_with_options(args.png_file, args.width, height, 0, 1, 0, view_box, False)
if not os.path.isfile(args.png_file):
    fail(f"{args.png_file} was not written")

summary = ", ".join(f"{name} {count}" for name, count in sorted(cell_counts.items(), key=lambda item: -item[1]))
print(f"{args.png_file}: {args.width} x {height} px, {os.path.getsize(args.png_file) // 1024} kB")
print(f"{len(srams)} SRAMs, {len(pins)} signal pins, cells: {summary}")
