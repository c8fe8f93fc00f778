#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# credit_fault.py : sweep lane copy with 9 command credits
# ---------------------------------------------------------------------------
import re
import sys
from pathlib import Path

# One credit more than the FIFO has entries lets the lane offer a push
# while all 8 entries are in use.
if len(sys.argv) != 3:
    sys.exit("usage: credit_fault.py SWEEP_LANE_SV OUTPUT_SV")
source, output = Path(sys.argv[1]), Path(sys.argv[2])

text, changed = re.subn(r"credits\s*<=\s*4'd8\s*;", "credits <= 4'd9;", source.read_text())
if changed != 1:
    sys.exit(f"credit_fault: expected one reset of credits to 8 in {source}, found {changed}")
output.parent.mkdir(parents=True, exist_ok=True)
output.write_text(text)
print(f"credit_fault: {output} holds sweep_lane.sv with 9 credits after reset")
