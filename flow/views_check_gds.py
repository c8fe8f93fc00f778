# ---------------------------------------------------------------------------
# views_check_gds.py : read back the GDS and find its top cell
# ---------------------------------------------------------------------------

import os
import re
import sys

import pya

top_name = os.environ["DESIGN_TOP"]
view_dir = os.environ["VIEW_DIR"]


def verdict(failures, detail):
    for failure in failures:
        print(f"views_check: FAIL gds: {failure}")
    if failures:
        sys.exit(1)
    print(f"views_check: PASS gds: {detail}")


layout = pya.Layout()
try:
    layout.read(f"{view_dir}/{top_name}.gds")
except RuntimeError as error:
    verdict([f"{top_name}.gds was not read: {error}"], "")

# ===========================================================================
# Top cell against the abstract
# ===========================================================================

failures = []
tops = [cell.name for cell in layout.top_cells()]
if tops != [top_name]:
    verdict([f"top cells {tops}, expected {top_name} alone"], "")
top = layout.cell(top_name)

# The outline of the layout must be that of the abstract.
size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", open(f"{view_dir}/{top_name}.lef").read(), re.M)
if not size:
    verdict([f"no SIZE in {top_name}.lef"], "")
box = top.dbbox()
width, height = float(size.group(1)), float(size.group(2))
if abs(box.width() - width) > 0.001 or abs(box.height() - height) > 0.001:
    failures.append(f"outline {box.width():.3f} x {box.height():.3f} um, the LEF gives {width} x {height} um")

children = top.child_instances()
if children == 0:
    failures.append("the top cell places no cells")

verdict(failures, f"top cell {top_name}, {box.width():.2f} x {box.height():.2f} um, "
                  f"{children} instances, {layout.cells()} cells")
