#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# counter_gate_faults.py : wide RTL copies with one counter gate fault
# ---------------------------------------------------------------------------
import re
import shutil
import sys
from pathlib import Path

# unchanged             the copy as it is, which must pass
# backward_errors_open  the gate enable of BACKWARD_ERRORS stuck at 1
# sweep_last_no_end     the gate of SWEEP_LAST not opened by sweep_end
# test_enable_dropped   the test enable of every counter gate tied low
# clear_closed          the gates of the adding counters not opened by a
#                       clear
#
# A gate held open changes no port, because the counter then loads its
# own value, so backward_errors_open shows only in power and must fail on
# the clock check. A gate that stays shut where the counter changes must
# fail on the read value.
SWEEP_MAX_LOAD = r"(    counter_load\[COUNTER_SWEEP_MAX\]\s*=\s*reset \|\| cleared\[COUNTER_SWEEP_MAX\] \|\| sweep_end;\n)"

FAULTS = {
    "unchanged": [],
    "backward_errors_open": [
        ("counter_bank.sv", SWEEP_MAX_LOAD, r"\g<1>    counter_load[COUNTER_BACKWARD_ERRORS] = 1'b1;\n"),
    ],
    "sweep_last_no_end": [
        ("counter_bank.sv",
         r"(counter_load\[COUNTER_SWEEP_LAST\]\s*=\s*reset \|\| cleared\[COUNTER_SWEEP_LAST\]) \|\| sweep_end;",
         r"\g<1>;"),
    ],
    "test_enable_dropped": [
        ("counter_bank.sv", r"(\.test_enable\s*)\(scan_en\)", r"\g<1>(1'b0)"),
    ],
    "clear_closed": [
        ("counter_bank.sv", r"(counter_load\[i\]\s*=\s*reset) \|\| cleared\[i\]( \|\| increment\[i\] != '0;)",
         r"\g<1>\g<2>"),
    ],
}

if len(sys.argv) != 4 or sys.argv[1] not in FAULTS:
    sys.exit(f"usage: counter_gate_faults.py {'|'.join(FAULTS)} RTL_DIR OUTPUT_DIR")
fault, source, output = sys.argv[1], Path(sys.argv[2]), Path(sys.argv[3])

shutil.rmtree(output, ignore_errors=True)
shutil.copytree(source, output)
for name, pattern, replacement in FAULTS[fault]:
    path = output / name
    text, count = re.subn(pattern, replacement, path.read_text())
    if count != 1:
        sys.exit(f"counter_gate_faults: expected one match of '{pattern}' in {source / name}, found {count}")
    path.write_text(text)
if fault == "unchanged":
    print(f"counter_gate_faults: {output} holds an unchanged copy of the RTL")
else:
    print(f"counter_gate_faults: {output} holds the RTL with the {fault} fault")
