#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# picture.py : small layout picture of a placed or routed DEF
# ---------------------------------------------------------------------------
import argparse
import re
import sys

import numpy
import klayout.db as db
import klayout.lay as lay

MACRO_ROLES = [
    (r"g_tile\[(\d+)\]\.u_prov_bank\.", "provisioning bank {}"),
    (r"g_tile\[(\d+)\]\.u_state_bank\.", "state bank {}"),
    (r"g_mid\[(\d+)\]\.u_mid_sram\.",    "mid SRAM {}"),
    (r"u_event_queue\.",                 "event queue"),
]

PIN_GROUPS = [
    (r"intake",         "intake",   "#c62828"),
    (r"cmd",            "commands", "#2e7d32"),
    (r"(clk|rst_n)$",   "clk",      "#6a1b9a"),
    (r"bwd_",           "backward", "#1565c0"),
    (r"apb_",           "APB",      "#e65100"),
    (r"scan_",          "scan",     "#6d4c41"),
]
SUPPLY_PINS = {"VDD", "VSS"}

PHYSICAL_CELLS = r"(FILLER|TAPCELL|DECAP)"

DIE_COLOUR   = "#202020"
MACRO_FILL   = "#d6e4f5"
MACRO_COLOUR = "#1d3f72"

DENSITY_LEVELS = [
    (0.10, "#e8e8e8"),
    (0.30, "#d4d4d4"),
    (0.60, "#bdbdbd"),
    (0.80, "#a3a3a3"),
]

# Sizes in um
BIN         = 1.08
MARGIN      = 9.0
OUTLINE     = 0.6
PIN_LENGTH  = 2.0
PIN_WIDTH   = 0.4
LABEL_GAP   = 1.5
LABEL_SPACE = 4.0
CLUSTER_GAP = 6.0
EDGE_TEXT   = 4.0
MACRO_TEXT  = 3.0

SMOOTHING    = 2
IMAGE_HEIGHT = 800


def fail(message):
    print(f"picture.py: {message}")
    sys.exit(1)


arguments = argparse.ArgumentParser()
arguments.add_argument("--lef", action="append", required=True)
arguments.add_argument("--macro", action="append", required=True)
arguments.add_argument("def_file")
arguments.add_argument("png_file")
options = arguments.parse_args()

# ===========================================================================
# Layout
# ===========================================================================

# Routing and supply shapes stay out of the picture, so they are not read.
load = db.LoadLayoutOptions()
config = load.lefdef_config
config.lef_files = options.lef
config.read_lef_with_def = False
config.macro_resolution_mode = 1
config.produce_cell_outlines = True
config.produce_routing = False
config.produce_special_routing = False
config.produce_via_geometry = False
config.produce_obstructions = False
config.produce_blockages = False
config.produce_lef_pins = False
config.produce_pins = True
config.produce_labels = True
config.instance_property_name = 1
load.lefdef_config = config

layout = db.Layout()
layout.read(options.def_file, load)
top = layout.top_cell()
dbu = layout.dbu
outline_layer = layout.find_layer(db.LayerInfo("OUTLINE"))
if outline_layer is None:
    fail(f"{options.def_file} gave no outline layer")

die = db.Box()
for shape in top.shapes(outline_layer).each():
    die += shape.bbox()
if die.empty():
    fail(f"{options.def_file} has no DIEAREA")
die = die.to_dtype(dbu)

# ===========================================================================
# Instances
# ===========================================================================

macros = []
centres_x = []
centres_y = []
areas = []
for instance in top.each_inst():
    master = instance.cell
    if master.bbox_per_layer(outline_layer).empty():
        continue
    placed = instance.dbbox_per_layer(outline_layer)
    if master.name in options.macro:
        name = instance.property(1) or ""
        role = None
        for pattern, text in MACRO_ROLES:
            match = re.match(pattern, name)
            if match:
                role = text.format(*match.groups())
        if role is None:
            fail(f"macro {name} ({master.name}) has no known role")
        macros.append((placed, role))
    elif not re.match(PHYSICAL_CELLS, master.name):
        centres_x.append(placed.center().x)
        centres_y.append(placed.center().y)
        areas.append(placed.area())

if not macros:
    fail(f"no instance of {' '.join(options.macro)} in {options.def_file}")
if not areas:
    fail(f"no standard cell in {options.def_file}")

# ===========================================================================
# Ports
# ===========================================================================

pins = []
for layer in layout.layer_indexes():
    if not layout.get_info(layer).name.endswith(".LABEL"):
        continue
    for shape in top.shapes(layer).each():
        if shape.is_text():
            pins.append((shape.text_string, shape.dtext.position()))

groups = {}
for name, position in pins:
    if name in SUPPLY_PINS:
        continue
    base = re.sub(r"\[\d+\]$", "", name)
    group = next((index for index, (pattern, _, _) in enumerate(PIN_GROUPS) if re.match(pattern, base)), None)
    if group is None:
        fail(f"port {name} belongs to no pin group")
    distances = {"west": position.x - die.left, "east": die.right - position.x,
                 "south": position.y - die.bottom, "north": die.top - position.y}
    edge = min(distances, key=distances.get)
    groups.setdefault((group, edge), []).append(position)

if not groups:
    fail(f"no signal port in {options.def_file}")

# ===========================================================================
# Drawing
# ===========================================================================

# Every colour gets its own layer of the picture layout.
picture = db.Layout()
picture.dbu = dbu
canvas = picture.create_cell("picture")
styles = {}


def layer_of(fill, frame=None):
    key = (fill, frame)
    if key not in styles:
        styles[key] = picture.layer(len(styles) + 1, 0)
    return styles[key]


generator = db.TextGenerator.default_generator()
CHARACTER = generator.width() * generator.dbu()
CAPITAL = generator.text("H", generator.dbu(), 1).bbox().height() * generator.dbu()


def text_length(text, height):
    return len(text) * CHARACTER * height / CAPITAL


def draw_text(text, height, colour, transformation):
    magnification = height / CAPITAL
    region = generator.text(text, dbu, magnification, False, 0.025 * height)
    canvas.shapes(layer_of(colour)).insert(region.transformed(transformation.to_itrans(dbu)))


def draw_line(pieces, height, centre, rotated):
    length = text_length(" ".join(text for text, _ in pieces), height)
    offset = -length / 2
    for text, colour in pieces:
        if rotated:
            transformation = db.DCplxTrans(1, 90, False, centre.x + height / 2, centre.y + offset)
        else:
            transformation = db.DCplxTrans(1, 0, False, centre.x + offset, centre.y - height / 2)
        draw_text(text, height, colour, transformation)
        offset += text_length(text + " ", height)


# ===========================================================================
# Standard cells and macros
# ===========================================================================

# Cell area per bin
columns = max(1, int(round(die.width() / BIN)))
rows = max(1, int(round(die.height() / BIN)))
density, x_edges, y_edges = numpy.histogram2d(
    centres_x, centres_y, bins=[columns, rows],
    range=[[die.left, die.right], [die.bottom, die.top]], weights=areas)
density /= (die.width() / columns) * (die.height() / rows)

# Each bin takes the mean of the bins up to SMOOTHING away, so that the
# shading follows the placement and not the rows and sites of single cells.
window = 2 * SMOOTHING + 1
padded = numpy.pad(density, SMOOTHING, mode="edge")
density = sum(padded[i:i + columns, j:j + rows] for i in range(window) for j in range(window)) / window ** 2

for column in range(columns):
    for row in range(rows):
        fill = None
        for threshold, colour in DENSITY_LEVELS:
            if density[column, row] >= threshold:
                fill = colour
        if fill:
            canvas.shapes(layer_of(fill)).insert(
                db.DBox(x_edges[column], y_edges[row], x_edges[column + 1], y_edges[row + 1]).to_itype(dbu))

# Die outline
die_region = db.Region(die.to_itype(dbu))
half_outline = int(round(OUTLINE / 2 / dbu))
canvas.shapes(layer_of(DIE_COLOUR)).insert(die_region.sized(half_outline) - die_region.sized(-half_outline))

# Macros and their roles
for placed, role in macros:
    canvas.shapes(layer_of(MACRO_FILL, MACRO_COLOUR)).insert(placed.to_itype(dbu))
    rotated = placed.height() > placed.width()
    space = (placed.height() if rotated else placed.width()) * 0.9
    lines = []
    for word in role.split():
        if lines and text_length(lines[-1] + " " + word, MACRO_TEXT) <= space:
            lines[-1] += " " + word
        else:
            lines.append(word)
    pitch = MACRO_TEXT * 1.5
    for index, line in enumerate(lines):
        shift = (index - (len(lines) - 1) / 2) * pitch
        centre = placed.center() + (db.DVector(shift, 0) if rotated else db.DVector(0, -shift))
        draw_line([(line, MACRO_COLOUR)], MACRO_TEXT, centre, rotated)

# ===========================================================================
# Pins
# ===========================================================================

# One tick each, outside the die edge
for (group, edge), positions in groups.items():
    colour = PIN_GROUPS[group][2]
    for position in positions:
        half = PIN_WIDTH / 2
        if edge == "west":
            tick = db.DBox(die.left - PIN_LENGTH, position.y - half, die.left, position.y + half)
        elif edge == "east":
            tick = db.DBox(die.right, position.y - half, die.right + PIN_LENGTH, position.y + half)
        elif edge == "south":
            tick = db.DBox(position.x - half, die.bottom - PIN_LENGTH, position.x + half, die.bottom)
        else:
            tick = db.DBox(position.x - half, die.top, position.x + half, die.top + PIN_LENGTH)
        canvas.shapes(layer_of(colour)).insert(tick.to_itype(dbu))

# Pin group labels, one per cluster of three pins or more and at least
# one per group. Labels that would overlap on an edge are joined, first
# within a group and then across groups.
def label_length(members):
    return text_length(", ".join(PIN_GROUPS[group][1] for group in members), EDGE_TEXT)


def merge(items):
    merged = []
    for centre, members in sorted(items):
        if merged:
            last_centre, last_members = merged[-1]
            reach = (label_length(last_members) + label_length(members)) / 2 + LABEL_SPACE
            if centre - last_centre < reach:
                merged[-1] = [(last_centre + centre) / 2, list(dict.fromkeys(last_members + members))]
                continue
        merged.append([centre, members])
    return merged


labels = {"west": [], "east": [], "south": [], "north": []}
for (group, edge), positions in groups.items():
    along = sorted(p.y if edge in ("west", "east") else p.x for p in positions)
    clusters = [[along[0]]]
    for value in along[1:]:
        if value - clusters[-1][-1] > CLUSTER_GAP:
            clusters.append([])
        clusters[-1].append(value)
    largest = max(clusters, key=len)
    items = [[(cluster[0] + cluster[-1]) / 2, [group]] for cluster in clusters if len(cluster) >= 3 or cluster is largest]
    labels[edge] += merge(items)

for edge, items in labels.items():
    merged = merge(items)
    low, high = (die.bottom, die.top) if edge in ("west", "east") else (die.left - MARGIN, die.right + MARGIN)
    for centre, members in merged:
        pieces = []
        for group in members:
            if pieces:
                pieces[-1] = (pieces[-1][0] + ",", pieces[-1][1])
            pieces.append((PIN_GROUPS[group][1], PIN_GROUPS[group][2]))
        length = text_length(" ".join(text for text, _ in pieces), EDGE_TEXT)
        centre = min(max(centre, low + length / 2), high - length / 2)
        offset = PIN_LENGTH + LABEL_GAP + EDGE_TEXT / 2
        if edge == "west":
            point, rotated = db.DPoint(die.left - offset, centre), True
        elif edge == "east":
            point, rotated = db.DPoint(die.right + offset, centre), True
        elif edge == "south":
            point, rotated = db.DPoint(centre, die.bottom - offset), False
        else:
            point, rotated = db.DPoint(centre, die.top + offset), False
        draw_line(pieces, EDGE_TEXT, point, rotated)

# ===========================================================================
# Image
# ===========================================================================

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
view.show_layout(picture, False)
view.clear_layers()
for (fill, frame_colour), layer in styles.items():
    node = lay.LayerPropertiesNode()
    node.source = f"{picture.get_info(layer).layer}/0@1"
    node.fill_color = int(fill[1:], 16)
    node.frame_color = int((frame_colour or fill)[1:], 16)
    node.dither_pattern = 0
    node.width = 1 if frame_colour else 0
    view.insert_layer(view.end_layers(), node)
view.max_hier()

target = db.DBox(die.left - MARGIN, die.bottom - MARGIN, die.right + MARGIN, die.top + MARGIN)
image_width = int(round(IMAGE_HEIGHT * target.width() / target.height()))
view.zoom_box(target)
view.save_image_with_options(options.png_file, image_width, IMAGE_HEIGHT, 0, 3, 0, target, False)
print(f"picture.py: {len(macros)} macros, {len(areas)} cells, "
      f"{sum(len(p) for p in groups.values())} ports, {image_width} x {IMAGE_HEIGHT} pixels")
