#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# eco_faults.py : ECO DEF copy with a banned cell, a moved macro and port
# ---------------------------------------------------------------------------
import re
import sys
from pathlib import Path

if len(sys.argv) not in (3, 4) or sys.argv[3:] not in ([], ["PLACED"], ["FIXED"]):
    sys.exit("usage: eco_faults.py DEF OUTPUT [PLACED|FIXED]")
lines = Path(sys.argv[1]).read_text().splitlines(keepends=True)

# The first LVT scan flop goes back to SLVT, the first SRAM moves 1.08 um
# east and the first signal port 0.54 um along its edge. The port is the
# first PLACED one unless FIXED is given, because the wide block fixes all
# its ports.
status = sys.argv[3] if len(sys.argv) == 4 else "PLACED"
port_place = re.compile(rf"\+ {status} \( (-?\d+) (-?\d+) \)")
flop = macro = port = None
section = None
supply = False
for index, line in enumerate(lines):
    words = line.split()
    if words[:1] in (["COMPONENTS"], ["PINS"]):
        section = words[0]
    elif words[:1] == ["END"]:
        section = None
    elif section == "COMPONENTS" and flop is None and re.match(r"\s*- \S+ SDFHx1_ASAP7_75t_L ", line):
        lines[index] = line.replace("SDFHx1_ASAP7_75t_L", "SDFHx1_ASAP7_75t_SL")
        flop = words[1]
    elif section == "COMPONENTS" and macro is None and re.match(r"\s*- \S+ fake\w+ ", line):
        lines[index] = re.sub(r"\( (-?\d+) (-?\d+) \)", lambda found: f"( {int(found[1]) + 1080} {found[2]} )", line)
        macro = words[1]
    elif section == "PINS":
        if words[:1] == ["-"]:
            supply = re.search(r"\+ USE (POWER|GROUND)\b", line) is not None
        if port is None and not supply and port_place.search(line):
            lines[index] = port_place.sub(lambda found: f"+ {status} ( {found[1]} {int(found[2]) + 540} )", line)
            port = index
if None in (flop, macro, port):
    sys.exit(f"eco_faults: no scan flop, SRAM or {status.lower()} port found in {sys.argv[1]}")
Path(sys.argv[2]).write_text("".join(lines))
print(f"eco_faults: {sys.argv[2]} has {flop} at SLVT and {macro} and a port moved")
