#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# sram_gap_fault.py : GDS copy with SRAM pin wires faulted
# ---------------------------------------------------------------------------
import sys

import klayout.db as db

# The wire on rd_out[4] of this bank ends flush with the inner edge of the
# pin, 24 nm from a supply bar in line with it. Moving it 12 nm inwards
# leaves 12 nm of routed metal beside the bar.
INSTANCE = "g_tile[3].u_state_bank.u_macro"
PIN      = "rd_out[4]"
SHIFT_UM = 0.012
M4_DRAWN = (40, 0)
M4_PIN   = (40, 251)
M4_LABEL = (40, 2)

# The first write data pin of the event queue whose wire runs at least
# 124 nm west of the pin before its first via is taken. The upper half of
# that wire is cut twice for 40 nm, 20 nm out from the pin, so that pin and
# wire stay 44 nm wide there. The full-height stretch between the cuts is
# 24 nm wide and stays joined to the pin.
NARROW_INSTANCE = "u_event_queue.u_sram.u_macro"
NARROW_PINS     = [f"wdata_in[{bit}]" for bit in range(64)]
KEEP_UM         = 0.020
CUT_UM          = 0.040
ISLAND_UM       = 0.024

if len(sys.argv) != 4:
    sys.exit("usage: sram_gap_fault.py GDS OUTPUT PLACE_FILE")
source, output, place_file = sys.argv[1:]

layout = db.Layout()
layout.read(source)
top = layout.top_cell()
dbu = layout.dbu

# Pin and its neighbour in line
found = [instance for instance in top.each_inst() if instance.property(1) == INSTANCE]
if len(found) != 1:
    sys.exit(f"sram_gap_fault: no instance {INSTANCE}")
instance = found[0]
cell = instance.cell
labels = [text for text in cell.shapes(layout.layer(*M4_LABEL)).each() if text.is_text() and text.text_string == PIN]
shapes = [shape.polygon.transformed(instance.cplx_trans) for shape in cell.shapes(layout.layer(*M4_PIN)).each()]
pins = [shape for shape in shapes for label in labels
        if shape.inside(instance.cplx_trans * db.Point(label.text.x, label.text.y))]
if len(pins) != 1:
    sys.exit(f"sram_gap_fault: {INSTANCE} has no single M4 shape for {PIN}")
pin = pins[0].bbox()
inwards = 1 if instance.bbox().center().x > pin.center().x else -1
facing = [shape.bbox() for shape in shapes
          if shape.bbox() != pin and shape.bbox().top > pin.bottom and shape.bbox().bottom < pin.top
          and 0 < (shape.bbox().left - pin.right if inwards > 0 else pin.left - shape.bbox().right) < round(0.040 / dbu)]
if len(facing) != 1:
    sys.exit(f"sram_gap_fault: {PIN} of {INSTANCE} has no M4 shape in line within 40 nm")
neighbour = facing[0]

# Wire on the pin
metal = top.shapes(layout.layer(*M4_DRAWN))
wires = [shape for shape in metal.each_overlapping(pin)]
if not wires:
    sys.exit(f"sram_gap_fault: no routed M4 on {PIN} of {INSTANCE}")
wire = max(wires, key=lambda shape: shape.bbox().width())
wire.transform(db.Trans(round(inwards * SHIFT_UM / dbu), 0))
moved = wire.bbox()
end = moved.right if inwards > 0 else moved.left
edge = neighbour.left if inwards > 0 else neighbour.right

place = f"{INSTANCE} {PIN}: routed M4 {round(abs(edge - end) * dbu * 1000)} nm"
centre = f"({(end + edge) / 2 * dbu:.3f}, {moved.center().y * dbu:.3f})"
print(f"sram_gap_fault: the wire on {PIN} of {INSTANCE} moved {SHIFT_UM * 1000:.0f} nm inwards, "
      f"its end {abs(edge - end) * dbu * 1000:.0f} nm from the next M4 shape at {centre}")

# Second fault, on another pin
found = [instance for instance in top.each_inst() if instance.property(1) == NARROW_INSTANCE]
if len(found) != 1:
    sys.exit(f"sram_gap_fault: no instance {NARROW_INSTANCE}")
instance = found[0]
keep, cut, island = (round(value / dbu) for value in (KEEP_UM, CUT_UM, ISLAND_UM))


def free_wire(name):
    labels = [text for text in instance.cell.shapes(layout.layer(*M4_LABEL)).each()
              if text.is_text() and text.text_string == name]
    pins = [shape.bbox().transformed(instance.cplx_trans) for shape in instance.cell.shapes(layout.layer(*M4_PIN)).each()
            for label in labels if shape.polygon.transformed(instance.cplx_trans).inside(instance.cplx_trans * db.Point(label.text.x, label.text.y))]
    if len(pins) != 1:
        sys.exit(f"sram_gap_fault: {NARROW_INSTANCE} has no single M4 shape for {name}")
    pin = pins[0]
    outwards = -1 if instance.bbox().center().x > pin.center().x else 1
    outer = pin.left if outwards < 0 else pin.right

    # The cuts must stay clear of vias, whose M4 lies in cells of their own
    wires = [shape for shape in metal.each_overlapping(pin)]
    if not wires:
        return None
    wire = max(wires, key=lambda shape: shape.bbox().width())
    far = wire.bbox().left if outwards < 0 else wire.bbox().right
    found = top.begin_shapes_rec_touching(layout.layer(*M4_DRAWN), wire.bbox())
    while not found.at_end():
        if found.cell_index() != top.cell_index():
            via = found.shape().bbox().transformed(found.trans())
            reach = via.right if outwards < 0 else via.left
            if (reach - far) * outwards < 0 and (reach - outer) * outwards > 0:
                far = reach
        found.next()
    if abs(far - outer) < keep + 2 * cut + island:
        return None
    return pin, outwards, outer, wire


chosen = [(name, free_wire(name)) for name in NARROW_PINS]
chosen = [(name, found) for name, found in chosen if found]
if not chosen:
    sys.exit(f"sram_gap_fault: no write data pin of {NARROW_INSTANCE} has a wire free of vias for "
             f"{(keep + 2 * cut + island) * dbu * 1000:.0f} nm")
NARROW_PIN, (pin, outwards, outer, wire) = chosen[0]
start = outer + outwards * keep
stop = outer + outwards * (keep + cut + island)
middle = pin.center().y
cuts = db.Region(db.Box(min(start, start + outwards * cut), middle, max(start, start + outwards * cut), pin.top))
cuts.insert(db.Box(min(stop, stop + outwards * cut), middle, max(stop, stop + outwards * cut), pin.top))
pieces = db.Region(wire.polygon) - cuts
properties = wire.prop_id
wire.delete()
for piece in pieces.each():
    metal.insert(piece, properties)
left = min(start + outwards * cut, stop)
narrow = f"{NARROW_INSTANCE} {NARROW_PIN}: routed M4 {ISLAND_UM * 1000:.0f} nm wide"
spot = f"({(left + island / 2) * dbu:.3f}, {(middle + pin.top) / 2 * dbu:.3f})"
print(f"sram_gap_fault: the wire on {NARROW_PIN} of {NARROW_INSTANCE} narrowed to {ISLAND_UM * 1000:.0f} nm "
      f"{(keep + cut) * dbu * 1000:.0f} nm outside the pin at {spot}")

layout.write(output)
with open(place_file, "w") as handle:
    handle.write(f"{place}\n{centre}\n{narrow}\n{spot}\n")
print(f"sram_gap_fault: wrote {output}")
