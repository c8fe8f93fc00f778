#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# slvt_fault.py : DEF copy with RVT cells renamed to SLVT
# ---------------------------------------------------------------------------
import re
import sys
from pathlib import Path

# RVT cells are renamed in DEF order until SLVT makes up 29% of the
# counted cells, one point above the limit.
SHARE = 0.29

if len(sys.argv) != 3:
    sys.exit("usage: slvt_fault.py DEF OUTPUT")
lines = Path(sys.argv[1]).read_text().splitlines(keepends=True)

# Cells by threshold
component = re.compile(r"(\s*- \S+ )(\w+)_ASAP7_75t_(L|R|SL)( .*)", re.S)
counted = {"L": 0, "R": 0, "SL": 0}
for line in lines:
    found = component.match(line)
    if found and not re.match(r"FILLER|TAPCELL|DECAP", found.group(2)):
        counted[found.group(3)] += 1
total = sum(counted.values())
renames = int(SHARE * total) + 1 - counted["SL"]
if total == 0 or renames > counted["R"]:
    sys.exit(f"slvt_fault: cannot reach {SHARE:.0%} SLVT in {sys.argv[1]}")

# Renames
left = renames
for index, line in enumerate(lines):
    found = component.match(line)
    if left and found and found.group(3) == "R" and not re.match(r"FILLER|TAPCELL|DECAP", found.group(2)):
        lines[index] = f"{found.group(1)}{found.group(2)}_ASAP7_75t_SL{found.group(4)}"
        left -= 1
Path(sys.argv[2]).write_text("".join(lines))
print(f"slvt_fault: {sys.argv[2]} has {renames:,} RVT cells renamed to SLVT, "
      f"{counted['SL'] + renames:,} of {total:,} SLVT")
