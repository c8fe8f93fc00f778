#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# check_sram_spacing.py : routed M4 against the SRAM abstracts, whole die
# ---------------------------------------------------------------------------
import argparse
import json
import sys
from collections import Counter
from pathlib import Path

import klayout.db as db

# Layer numbers of the kit's layer map, and rules M4.S.2 and M4.W.5 of its manual
M4_DRAWN  = (40, 0)
M4_PIN    = (40, 251)
M4_LABEL  = (40, 2)
SPACE_UM  = 0.040
WIDTH_UM  = 0.044
NAME_PROP = 1

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--design", required=True)
parser.add_argument("--gaps", action="store_true", help="list the gaps inside the abstracts and the bare pins")
args = parser.parse_args()


def stop(message):
    print(f"check_sram_spacing: FAIL {message}")
    sys.exit(1)


# ===========================================================================
# Layout
# ===========================================================================

try:
    design = json.loads(Path(args.design).read_text())
    top_name, macros = design["top"], set(design["macros"])
except (OSError, KeyError, ValueError) as error:
    stop(f"cannot read the design file: {error}")
if not Path(args.gds).is_file():
    stop(f"no GDS at {args.gds}")

layout = db.Layout()
try:
    layout.read(args.gds)
except RuntimeError as error:
    stop(f"cannot read {args.gds}: {error}")
top = layout.cell(top_name)
if top is None:
    stop(f"{args.gds} has no cell {top_name}")
dbu = layout.dbu
space = round(SPACE_UM / dbu)
width = round(WIDTH_UM / dbu)
metal = [index for index in (layout.find_layer(*M4_DRAWN), layout.find_layer(*M4_PIN)) if index is not None]
labels = layout.find_layer(*M4_LABEL)
if not metal:
    stop(f"{args.gds} has no M4 layer")


def um(value):
    return f"{value * dbu:.3f}"


def where(box):
    return f"({um(box.center().x)}, {um(box.center().y)})"


def name_at(shapes, names, edge):
    near = db.Region(edge.bbox().enlarged(1, 1))
    found = [names[number] for number, shape in enumerate(shapes)
             if shape.bbox().touches(near.bbox()) and near.interacting(db.Region(shape)).count()]
    return found[0] if found else "the abstract"


# ===========================================================================
# SRAM abstracts
# ===========================================================================

# Each SRAM is a cell that holds its LEF pins as shapes. A shape takes the
# name of the label inside it, and supply bars other than the labelled one
# stay unnamed.
srams = []
for instance in top.each_inst():
    master = instance.cell.name
    if master not in macros:
        continue
    name = instance.property(NAME_PROP) or f"{master} at {where(instance.bbox())}"
    shapes, names = [], []
    for index in metal:
        found = instance.cell.begin_shapes_rec(index)
        while not found.at_end():
            shapes.append(found.shape().polygon.transformed(instance.cplx_trans * found.trans()))
            found.next()
    texts = []
    if labels is not None:
        found = instance.cell.begin_shapes_rec(labels)
        while not found.at_end():
            if found.shape().is_text():
                text = found.shape().text.transformed(instance.cplx_trans * found.trans())
                texts.append((text.string, db.Point(text.x, text.y)))
            found.next()
    for shape in shapes:
        inside = [label for label, point in texts if shape.inside(point)]
        names.append(inside[0] if inside else f"M4 shape ({um(shape.bbox().left)}, {um(shape.bbox().bottom)};"
                                               f" {um(shape.bbox().right)}, {um(shape.bbox().top)})")
    if not shapes:
        stop(f"SRAM {name} ({master}) has no M4 shape")
    srams.append((name, master, shapes, names))
if not srams:
    stop(f"no SRAM of {', '.join(sorted(macros))} in {top_name}")

# ===========================================================================
# Routed metal
# ===========================================================================

# Wires, vias and port pins of the database. The SRAM cells are skipped.
routed = db.Region()
for index in metal:
    found = top.begin_shapes_rec(index)
    for master in macros:
        found.unselect_cells(master)
    routed.insert(found)
if routed.is_empty():
    stop(f"{args.gds} has no routed M4 shape")

# Wires carry their net name as a property and vias carry none. Shapes of
# unequal properties do not merge, so the properties are dropped first.
routed.remove_properties()
routed.merge()

# ===========================================================================
# Spacing
# ===========================================================================

# A route that lands on a pin overlaps it. Only its metal outside the
# shapes that it touches is held to the other shapes of the abstract, so
# that gaps inside the abstract itself are not judged.
violations = []
narrow = []
own_gaps = 0
bare_pins = 0
touching = 0
seen = set()
for name, master, shapes, names in srams:
    abstract = db.Region()
    for shape in shapes:
        abstract.insert(shape)
    own = abstract.space_check(space, False, db.Metrics.Projection).with_angle_both(90, False)
    own_gaps += own.count()
    for pair in own.each() if args.gaps else ():
        sides = [name_at(shapes, names, edge) for edge in (pair.first, pair.second)]
        print(f"check_sram_spacing: gap {name} {' to '.join(sorted(sides, key=len))}: "
              f"{round(pair.distance() * dbu * 1000)} nm at {where(pair.bbox())}")

    zone = db.Region(abstract.bbox().enlarged(space, space))
    for wire in routed.interacting(zone).each():
        wire_region = db.Region(wire)
        touched = abstract.interacting(wire_region)
        others = abstract.not_interacting(wire_region)
        outside = wire_region - touched
        pins = [names[number] for number, shape in enumerate(shapes)
                if shape.bbox().touches(wire.bbox()) and wire_region.interacting(db.Region(shape)).count()]
        touching += bool(pins)
        pairs = outside.separation_check(others, space, False, db.Metrics.Projection).with_angle_both(90, False)
        for pair in pairs.each():
            violations.append(f"{name} {' '.join(pins) or 'no pin'}: routed M4 {round(pair.distance() * dbu * 1000)} nm "
                              f"from {name_at(shapes, names, pair.second)} at {where(pair.bbox())}")

    # Width
    # The routed M4 near the abstract is merged with the abstract shapes
    # that it touches, as the deck merges them, and held to the horizontal
    # width between facing vertical edges. A pin that no route touches stays
    # a 24 nm square of the abstract, so it is counted and not judged.
    nearby = routed.interacting(zone)
    landed = (nearby + abstract.interacting(nearby)).merged()
    for pair in landed.width_check(width, False, db.Metrics.Projection).with_angle_both(90, False).each():
        key = str(pair)
        if key in seen:
            continue
        seen.add(key)
        piece = landed.interacting(db.Region(pair.bbox().enlarged(1, 1)))
        pins = [names[number] for number, shape in enumerate(shapes)
                if shape.bbox().touches(piece.bbox()) and piece.interacting(db.Region(shape)).count()]
        narrow.append(f"{name} {' '.join(pins) or 'no pin'}: routed M4 {round(pair.distance() * dbu * 1000)} nm wide "
                      f"at {where(pair.bbox())}")
    bare = [number for number, shape in enumerate(shapes) if shape.bbox().width() < width]
    bare = [number for number in bare if not nearby.interacting(db.Region(shapes[number])).count()]
    bare_pins += len(bare)
    for number in bare if args.gaps else ():
        print(f"check_sram_spacing: bare pin {name} {names[number]}: "
              f"{round(shapes[number].bbox().width() * dbu * 1000)} nm wide at {where(shapes[number].bbox())}")

# ===========================================================================
# Result
# ===========================================================================

for line in violations + narrow:
    print(f"check_sram_spacing: FAIL {line}")
masters = Counter(master for _, master, _, _ in srams)
print(f"check_sram_spacing: {len(srams)} SRAMs ({', '.join(f'{count} {master}' for master, count in sorted(masters.items()))}), "
      f"{sum(len(shapes) for _, _, shapes, _ in srams):,} abstract M4 shapes, {touching:,} routed M4 shapes touch them")
print(f"check_sram_spacing: {own_gaps} gaps under {SPACE_UM * 1000:.0f} nm lie inside the abstracts and are not judged")
print(f"check_sram_spacing: {bare_pins} abstract pins under {WIDTH_UM * 1000:.0f} nm wide carry no route and are not judged")
if violations or narrow:
    print(f"check_sram_spacing: {len(violations)} violation{'s' * (len(violations) != 1)} of {SPACE_UM * 1000:.0f} nm spacing, "
          f"{len(narrow)} violation{'s' * (len(narrow) != 1)} of {WIDTH_UM * 1000:.0f} nm width, FAIL")
    sys.exit(1)
print(f"check_sram_spacing: no routed M4 within {SPACE_UM * 1000:.0f} nm of an SRAM abstract "
      f"or under {WIDTH_UM * 1000:.0f} nm wide at one, PASS")
