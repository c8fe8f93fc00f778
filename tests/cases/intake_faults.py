#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# intake_faults.py : RTL and bench copies with one intake fault
# ---------------------------------------------------------------------------
import re
import shutil
import sys
from pathlib import Path

# depth    the intake FIFOs have 4 entries, the least the plan accepted,
#          so ready falls when four ports burst at the allowance of 12
# shaper   the bench's shaper ignores the allowance of a port, so its
#          load leaves the rate in the full-allowance phase of the bei run
# limiter  the bench's limiter ignores the allowance of a port, so the
#          workload run loads one port beyond W / 32 + 12 again
FAULTS = {
    "depth": [
        ("rtl/odu_cae.sv", r"parameter\s+int\s+INTAKE_FIFO_DEPTH\s*=\s*12",
         "parameter int INTAKE_FIFO_DEPTH = 4"),
    ],
    "shaper": [
        ("tb/odu_cae_tb.sv", r"intake_queue\[port\]\.size\(\)\s*>\s*0\s*\|\|\s*!port_has_room\(port\)\)",
         "intake_queue[port].size() > 0)"),
    ],
    "limiter": [
        ("tb/odu_cae_tb.sv", r"\(intake_credit\s*>=\s*INTAKE_SPACING\s*&&\s*port_has_room\([^;]*\)\)\)\)\s*begin",
         "intake_credit >= INTAKE_SPACING)) begin"),
    ],
}

if len(sys.argv) != 3 or sys.argv[1] not in FAULTS:
    sys.exit(f"usage: intake_faults.py {'|'.join(FAULTS)} OUTPUT_DIR (from the repository root)")
fault, output = sys.argv[1], Path(sys.argv[2])

# The copy holds the whole folder of the faulty file
shutil.rmtree(output, ignore_errors=True)
for name, pattern, replacement in FAULTS[fault]:
    folder = Path(name).parent
    if not (output / folder).exists():
        shutil.copytree(folder, output / folder)
    path = output / name
    text, count = re.subn(pattern, replacement, path.read_text())
    if count != 1:
        sys.exit(f"intake_faults: expected one match of '{pattern}' in {name}, found {count}")
    path.write_text(text)
print(f"intake_faults: {output} holds {', '.join(sorted({name for name, _, _ in FAULTS[fault]}))} with the {fault} fault")
