#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# banned_cell_fault.py : DEF copy with one scan flop at SLVT
# ---------------------------------------------------------------------------
import re
import sys
from pathlib import Path

if len(sys.argv) != 3:
    sys.exit("usage: banned_cell_fault.py DEF OUTPUT")
lines = Path(sys.argv[1]).read_text().splitlines(keepends=True)

# The first LVT scan flop goes to SLVT, which the kit update bans.
flop = None
section = None
for index, line in enumerate(lines):
    words = line.split()
    if words[:1] == ["COMPONENTS"]:
        section = "COMPONENTS"
    elif words[:1] == ["END"]:
        section = None
    elif section and re.match(r"\s*- \S+ SDFHx1_ASAP7_75t_L ", line):
        lines[index] = line.replace("SDFHx1_ASAP7_75t_L", "SDFHx1_ASAP7_75t_SL")
        flop = words[1]
        break
if flop is None:
    sys.exit(f"banned_cell_fault: no LVT scan flop found in {sys.argv[1]}")
Path(sys.argv[2]).write_text("".join(lines))
print(f"banned_cell_fault: {sys.argv[2]} has {flop} at SLVT")
