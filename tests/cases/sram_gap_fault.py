#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# sram_gap_fault.py : GDS copy with one SRAM pin wire moved into a gap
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

layout.write(output)
place = f"{INSTANCE} {PIN}: routed M4 {round(abs(edge - end) * dbu * 1000)} nm"
centre = f"({(end + edge) / 2 * dbu:.3f}, {moved.center().y * dbu:.3f})"
with open(place_file, "w") as handle:
    handle.write(f"{place}\n{centre}\n")
print(f"sram_gap_fault: {output} has the wire on {PIN} of {INSTANCE} moved {SHIFT_UM * 1000:.0f} nm inwards, "
      f"its end {abs(edge - end) * dbu * 1000:.0f} nm from the next M4 shape at {centre}")
