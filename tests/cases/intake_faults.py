#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# intake_faults.py : RTL and bench copies with one intake or load fault
# ---------------------------------------------------------------------------
import re
import shutil
import sys
from pathlib import Path

# depth_more  the intake FIFOs have one entry more than the RTL gives them
# depth_less  the intake FIFOs have one entry less
# shaper      the bench's shaper ignores the allowance of the intake rule,
#             so its load leaves the rule at the full allowance of the
#             hold run
# limiter     the bench's limiter ignores the allowance, so the workload
#             run sends its initial defects all at once
# requester   the bench's directed backward requests wait only for the
#             rate, so the hierarchy run breaks a spacing rule
def depth_by(step):
    return lambda match: f"{match.group(1)}{int(match.group(2)) + step}"


FAULTS = {
    "depth_more": [
        ("rtl/odu_cae.sv", r"(parameter\s+int\s+INTAKE_FIFO_DEPTH\s*=\s*)(\d+)", depth_by(1)),
    ],
    "depth_less": [
        ("rtl/odu_cae.sv", r"(parameter\s+int\s+INTAKE_FIFO_DEPTH\s*=\s*)(\d+)", depth_by(-1)),
    ],
    "shaper": [
        ("tb/odu_cae_tb.sv", r"if \(!intake_has_room\(\)\) continue;", ""),
    ],
    "requester": [
        ("tb/odu_cae_tb.sv", r"while \(backward_room\(\) <= 0 \|\| \(id >= 0 && \(sram_room\(id\) <= 0 \|\| request_breaks_rule\(id\)\)\)\)",
         "while (backward_room() <= 0)"),
    ],
    "limiter": [
        ("tb/odu_cae_tb.sv", r"\(!intake_limited \|\| intake_has_room\(\)\)\)", "1'b1)"),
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
