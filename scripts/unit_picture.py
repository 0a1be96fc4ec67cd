#!/usr/bin/env python3
"""Unit picture of a placed DEF"""
import argparse
import glob
import os
import re
import sys
import time
from collections import Counter, defaultdict

# Start OpenBLAS with one thread instead of one per core, since nothing here multiplies matrices
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
import numpy  # noqa: E402
import klayout.db as db  # noqa: E402
import klayout.lay as lay  # noqa: E402

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("png")
parser.add_argument("--size", type=int, default=800, help="picture width and height in pixels")
parser.add_argument("--bin", type=float, default=1.08, help="side of a shading bin in um")
args = parser.parse_args()
start = time.time()


def fail(message):
    print(f"unit_picture: FAIL {message}")
    sys.exit(1)


def progress(message):
    print(f"unit_picture: {time.time() - start:5.1f} s  {message}", flush=True)


# Read cell sizes and classes from the kit's LEFs
lef_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
lef_files = sorted(glob.glob(os.path.join(lef_dir, "*.lef")))
if not lef_files:
    fail(f"no LEF in {lef_dir}")
masters = {}
for lef in lef_files:
    for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", open(lef).read(), re.S | re.M):
        size = re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)", body)
        kind = re.search(r"CLASS\s+([^;]+);", body)
        if size:
            masters[name] = (float(size.group(1)), float(size.group(2)), kind.group(1).split() if kind else [])
progress(f"{len(masters)} masters from {len(lef_files)} LEFs")

# Split the DEF into its sections
try:
    text = open(args.def_file).read()
except OSError as error:
    fail(str(error))


def section(name):
    found = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    if not found:
        fail(f"no {name} section in {args.def_file}")
    return found.group(1)


design = re.search(r"^DESIGN\s+(\S+)", text, re.M)
units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
die_points = re.search(r"^DIEAREA(.*?);", text, re.M)
if not (design and units and die_points):
    fail(f"{args.def_file} lacks DESIGN, UNITS or DIEAREA")
design = design.group(1)
dbu = 1.0 / int(units.group(1))
components = section("COMPONENTS")
pins = section("PINS")
nets = section("NETS")
blockages = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.S | re.M)
del text
progress(f"read {args.def_file}")

# Cut the notch, a hard placement blockage in a corner of the die, out of the die
corners = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die_points.group(1))]
if len(corners) == 2:
    die = db.Region(db.Box(*corners[0], *corners[1]))
else:
    die = db.Region(db.Polygon([db.Point(x, y) for x, y in corners]))
die_box = die.bbox()
notch = db.Region()
for rule in (blockages.group(1).split(";") if blockages else []):
    if "PLACEMENT" not in rule or "SOFT" in rule or "PARTIAL" in rule:
        continue
    for x1, y1, x2, y2 in re.findall(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", rule):
        box = db.Box(int(x1), int(y1), int(x2), int(y2))
        touches_x = box.left == die_box.left or box.right == die_box.right
        touches_y = box.bottom == die_box.bottom or box.top == die_box.top
        if touches_x and touches_y:
            notch.insert(box)
outline = die - notch
progress(f"outline {die_box.width() * dbu:.1f} by {die_box.height() * dbu:.1f} um, notch {notch.area() * dbu * dbu:.0f} um2")

# Collect placed cells and macros
UNIT_NAME = re.compile(r"^\\?([A-Za-z][A-Za-z0-9_]*?)\\?[./]")
COMPONENT = re.compile(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", re.S)
cells = []
macros = []
skipped = 0
unknown_masters = set()
for statement in components.split(";"):
    found = COMPONENT.search(statement)
    if not found:
        continue
    name, master, x, y, orient = found.groups()
    if master not in masters:
        unknown_masters.add(master)
        continue
    width, height, kind = masters[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    if "SPACER" in kind or "WELLTAP" in kind or "ENDCAP" in kind:
        skipped += 1
        continue
    unit = UNIT_NAME.match(name)
    place = (name, int(x), int(y), round(width / dbu), round(height / dbu), unit.group(1) if unit else None)
    (macros if kind[:1] == ["BLOCK"] else cells).append(place)
if unknown_masters:
    fail(f"no LEF size for {len(unknown_masters)} masters, such as {sorted(unknown_masters)[0]}")
if not cells:
    fail(f"no placed standard cells in {args.def_file}")
progress(f"{len(cells)} cells and {len(macros)} macros placed, {skipped} fill and tap cells left out")

# Give unnamed cells the unit that most of their neighbours have
# Synthesis flattens the design, so only registers and macros keep their unit's prefix. Clock,
# scan and wide nets join unrelated units, so they carry no votes.
index = {place[0]: number for number, place in enumerate(cells)}
labels = [place[5] for place in cells]
named = sum(label is not None for label in labels)
NET_PINS = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
members_of = []
nets_of = defaultdict(list)
for statement in nets.split(";"):
    head, _, rest = statement.partition("+")
    if "USE CLOCK" in rest[:200] or "USE SCAN" in rest[:200]:
        continue
    members = [index[cell] for cell, pin in NET_PINS.findall(head) if cell in index and pin not in ("SI", "SE", "CLK")]
    if 2 <= len(members) <= 40:
        for member in members:
            nets_of[member].append(len(members_of))
        members_of.append(members)
frontier = [number for number, label in enumerate(labels) if label]
rounds = 0
while frontier:
    votes = defaultdict(Counter)
    for number in frontier:
        for net in nets_of[number]:
            for member in members_of[net]:
                if labels[member] is None:
                    votes[member][labels[number]] += 1
    frontier = []
    for member, count in votes.items():
        labels[member] = max(sorted(count), key=count.__getitem__)
        frontier.append(member)
    rounds += 1
del nets
unknown = sum(label is None for label in labels)
progress(f"units: {named} cells by name, {len(cells) - named - unknown} by connection in {rounds} rounds, {unknown} unknown")

# Order units by size and fold the small ones together
cell_count = Counter(label for label in labels if label)
UNIT_COLORS = ["#4e79a7", "#f28e2b", "#59a14f", "#e15759", "#b07aa1", "#76b7b2", "#edc948", "#9c755f", "#ff9da7", "#9aa32a"]
legend_units = [unit for unit, count in cell_count.most_common() if count >= 0.01 * len(cells)][:len(UNIT_COLORS)]
unit_slot = {unit: slot for slot, unit in enumerate(legend_units)}
other_slot = len(legend_units)
unknown_slot = other_slot + 1

# Sum cell area per unit in bins
bin_size = round(args.bin / dbu)
columns = -(-die_box.width() // bin_size)
rows = -(-die_box.height() // bin_size)
area = numpy.zeros((unknown_slot + 1, rows, columns))
for (name, x, y, width, height, _), label in zip(cells, labels):
    slot = unknown_slot if label is None else unit_slot.get(label, other_slot)
    column = min((x + width // 2 - die_box.left) // bin_size, columns - 1)
    row = min((y + height // 2 - die_box.bottom) // bin_size, rows - 1)
    area[slot, row, column] += width * height
area /= bin_size * bin_size

# Smooth over neighbouring bins so that each unit shows as a region
padded = numpy.pad(area, ((0, 0), (1, 1), (1, 1)))
smooth = sum(padded[:, 1 + dy:rows + 1 + dy, 1 + dx:columns + 1 + dx] for dy in (-1, 0, 1) for dx in (-1, 0, 1)) / 9
dominant = smooth.argmax(axis=0)
density = smooth.sum(axis=0)
known = smooth[:unknown_slot].sum(axis=0)


def blend(color, weight):
    channels = [int(color[i:i + 2], 16) for i in (1, 3, 5)]
    return "#" + "".join(f"{round(255 - (255 - c) * weight):02x}" for c in channels)


# Build the picture's layout
layout = db.Layout()
layout.dbu = dbu
top = layout.create_cell(design)
styles = []


def layer(fill, frame=None, pattern=0, width=1):
    number = len(styles)
    styles.append((number, fill, frame or fill, pattern, width))
    return top.shapes(layout.layer(number, 0))


# Shade each bin by its main unit, lighter where cells are sparse
LEVELS = (0.15, 0.35)
shade_layers = {}
for slot in range(unknown_slot + 1):
    color = UNIT_COLORS[slot] if slot < len(legend_units) else "#a0a0a0" if slot == other_slot else "#505050"
    for level in range(len(LEVELS) + 1):
        shade_layers[slot, level] = (layer(blend(color, 0.35 + 0.3 * level)), db.Region())
for row in range(rows):
    for column in range(columns):
        if density[row, column] < 0.03:
            continue
        slot = dominant[row, column] if known[row, column] >= smooth[unknown_slot, row, column] else unknown_slot
        level = int(numpy.searchsorted(LEVELS, density[row, column]))
        x = die_box.left + column * bin_size
        y = die_box.bottom + row * bin_size
        shade_layers[slot, level][1].insert(db.Box(x, y, x + bin_size, y + bin_size))
for shapes, region in shade_layers.values():
    shapes.insert((region.merged() & outline))
progress(f"shaded {rows} by {columns} bins of {args.bin} um")

# Draw the notch and the outline
NOTCH_FILL = "#f0f0f0"
notch_shapes = layer(NOTCH_FILL, "#a0a0a0", 0, 1)
notch_shapes.insert(notch)
outline_shapes = layer("#ffffff", "#000000", 1, 3)
outline_shapes.insert(outline)

# Draw the macros with short names
MACRO_FILL = "#f4f4f4"
macro_shapes = layer(MACRO_FILL, "#202020", 0, 2)
label_shapes = layer("#000000", "#000000", 1, 1)
origins = []


def label(text, height, x, y, angle=0, centered=False, background="#ffffff"):
    # Font 2 is KLayout's scalable sans font. The viewer also marks each text's origin with a
    # dot, so the origin is kept just left of the first letter and covered later.
    if centered:
        half = round(0.4 * height * len(text) / dbu)
        x, y = (x - half, y) if angle == 0 else (x, y - half)
    item = db.Text(text, db.Trans(angle, False, x, y))
    item.size = round(height / dbu)
    item.font = 2
    item.halign = db.Text.HAlignLeft
    item.valign = db.Text.VAlignCenter
    label_shapes.insert(item)
    origins.append((x, y, background))


for name, x, y, width, height, _ in macros:
    macro_shapes.insert(db.Box(x, y, x + width, y + height))
    parts = re.split(r"\\?[./]", name)
    short = (parts[-2] if len(parts) > 1 else parts[-1]).removeprefix("u_").replace("_", " ")
    vertical = height > width
    room = (height if vertical else width) * dbu - 4
    size = min(4.5, room / (0.8 * len(short)))
    label(short, size, x + width // 2, y + height // 2, 1 if vertical else 0, True, MACRO_FILL)
progress(f"{len(macros)} macros drawn")

# Mark each pin on its edge
PIN_GROUPS = [
    ("ingress", r"in_", "#1b2a80"),
    ("egress", r"out_", "#8a1c1c"),
    ("APB", r"apb_|pclk$|presetn$", "#1d6b2a"),
    ("scan and test", r"scan_|test_mode$", "#8a5a00"),
    ("clock and reset", r"clk$|rst_n$", "#000000"),
    ("other", r"", "#606060"),
]
pin_shapes = [layer(color) for _, _, color in PIN_GROUPS]
pin_count = Counter()
mark = round(4.0 / dbu)
for statement in pins.split(";"):
    found = re.search(r"-\s+(\S+).*?\+\s+(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement, re.S)
    if not found or "+ SPECIAL" in statement:
        continue
    name, x, y = found.group(1), int(found.group(2)), int(found.group(3))
    group = next(number for number, (_, pattern, _) in enumerate(PIN_GROUPS) if re.match(pattern, name))
    edges = [(x - die_box.left, db.Box(x - mark, y - 60, x, y + 60)),
             (die_box.right - x, db.Box(x, y - 60, x + mark, y + 60)),
             (y - die_box.bottom, db.Box(x - 60, y - mark, x + 60, y)),
             (die_box.top - y, db.Box(x - 60, y, x + 60, y + mark))]
    pin_shapes[group].insert(min(edges, key=lambda edge: edge[0])[1])
    pin_count[PIN_GROUPS[group][0]] += 1
if not pin_count:
    fail(f"no placed pins in {args.def_file}")
progress("pins: " + ", ".join(f"{count} {group}" for group, count in pin_count.items()))

# Place the legend in the notch, or beside the die when there is none
margin = round(6 / dbu)
legend_background = "#ffffff" if notch.is_empty() else NOTCH_FILL
if notch.is_empty():
    legend_left = die_box.right + margin
    legend_box = db.Box(legend_left, die_box.center().y, legend_left + die_box.width() // 2, die_box.top)
else:
    legend_box = notch.bbox().enlarged(-round(4 / dbu), -round(4 / dbu))
scale = legend_box.width() * dbu / 115
line = round(6.4 * scale / dbu)
text_size = 3.4 * scale
swatch = db.Box(0, -round(1.8 * scale / dbu), round(5 * scale / dbu), round(1.8 * scale / dbu))
left = legend_box.left
y = legend_box.top - round(4 * scale / dbu)
label(design, 7 * scale, left, y, background=legend_background)
y -= round(10 * scale / dbu)
label(os.path.basename(args.def_file), 3 * scale, left, y, background=legend_background)
y -= round(9 * scale / dbu)
column = left + round(0.6 * legend_box.width())
label("cells by unit", text_size, left, y, background=legend_background)
label("pins", text_size, column, y, background=legend_background)
top_row = y - line

# List the units
entries = [(unit, UNIT_COLORS[slot]) for unit, slot in unit_slot.items()]
if any(label_name and label_name not in unit_slot for label_name in labels):
    entries.append(("other units", "#a0a0a0"))
entries.append(("unit unknown", "#505050"))
y = top_row
for name, color in entries:
    layer(blend(color, 0.65)).insert(swatch.moved(left, y))
    label(name, text_size, left + round(7 * scale / dbu), y, background=legend_background)
    y -= line
label("lighter where sparse", 0.8 * text_size, left, y, background=legend_background)

# List the pin groups, the macro and a scale bar
pin_swatch = db.Box(0, -round(0.4 * scale / dbu), round(5 * scale / dbu), round(0.4 * scale / dbu))
y = top_row
for number, (name, _, _) in enumerate(PIN_GROUPS):
    if pin_count[name]:
        pin_shapes[number].insert(pin_swatch.moved(column, y))
        label(name, text_size, column + round(7 * scale / dbu), y, background=legend_background)
        y -= line
macro_shapes.insert(swatch.moved(column, y))
label("SRAM macro", text_size, column + round(7 * scale / dbu), y, background=legend_background)
y -= line
if not notch.is_empty():
    notch_shapes.insert(swatch.moved(column, y))
    label("free notch", text_size, column + round(7 * scale / dbu), y, background=legend_background)
y -= round(1.5 * line)
bar = round(20 / dbu)
label_shapes.insert(db.Box(column, y - 150, column + bar, y + 150))
label("20 um", 0.8 * text_size, column + bar + round(2 * scale / dbu), y, background=legend_background)

# Cover the text origin dots
frame_box = (die_box + legend_box).enlarged(margin, margin)
pixel = frame_box.width() / args.size
cover_layers = {}
for x, y, background in origins:
    if background not in cover_layers:
        cover_layers[background] = layer(background)
    cover_layers[background].insert(db.Box(x, y, x, y).enlarged(round(0.8 * pixel), round(0.8 * pixel)))

# Render the picture
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("grid-show-ruler", "false")
view.set_config("text-font", "2")
view.set_config("apply-text-trans", "true")
view.set_config("drawing-workers", "1")
view.show_layout(layout, False)
view.clear_layers()
for number, fill, frame, pattern, width in styles:
    properties = lay.LayerProperties()
    properties.source = f"{number}/0@1"
    properties.fill_color = int(fill[1:], 16)
    properties.frame_color = int(frame[1:], 16)
    properties.dither_pattern = pattern
    properties.width = width
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
os.makedirs(os.path.dirname(os.path.abspath(args.png)), exist_ok=True)
if os.path.exists(args.png):
    os.remove(args.png)
view.save_image_with_options(args.png, args.size, args.size, 0, 2, 0, db.DBox.from_ibox(frame_box) * dbu, False)
if not os.path.isfile(args.png):
    fail(f"no picture written to {args.png}")
progress(f"{args.def_file} -> {args.png} ({os.path.getsize(args.png) // 1024} kB)")
