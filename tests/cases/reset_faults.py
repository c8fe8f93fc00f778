#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# reset_faults.py : RTL copies with one fault at a reset
# ---------------------------------------------------------------------------
import re
import shutil
import sys
from pathlib import Path

# history      the backward port's request history resets to one valid
#              entry, which holds whatever bwd_req_odu carried in the reset
# apb_bypass   the APB reset synchronizer passes apb_presetn straight to its
#              output in function mode, as if scan_mode were stuck high at
#              the bypass cell, so the APB domain enters reset two edges early
# core_bypass  the same fault in the core reset synchronizer
#
# reset_sync serves both domains, so a bypass fault goes into a second copy
# of the module that only the faulty instance instantiates.
def bypass_fault(instance):
    def stuck_copy(match):
        copy = match.group(1).replace("module reset_sync", "module reset_sync_fault", 1)
        return match.group(1) + "\n\n" + re.sub(r"\.A1\s*\(scan_mode\)", ".A1 (1'b1)", copy)
    return [
        ("reset_sync.sv", r"(module\s+reset_sync\s*\(.*?endmodule)", stuck_copy),
        ("odu_cae.sv", rf"reset_sync(\s+{instance}\b)", r"reset_sync_fault\g<1>"),
    ]


FAULTS = {
    "history": [
        ("backward_port.sv", r"(history_valid\s*<=\s*)'0;", r"\g<1>3'b001;"),
    ],
    "apb_bypass": bypass_fault("u_apb_reset_sync"),
    "core_bypass": bypass_fault("u_core_reset_sync"),
}

if len(sys.argv) != 4 or sys.argv[1] not in FAULTS:
    sys.exit(f"usage: reset_faults.py {'|'.join(FAULTS)} RTL_DIR OUTPUT_DIR")
fault, source, output = sys.argv[1], Path(sys.argv[2]), Path(sys.argv[3])

shutil.rmtree(output, ignore_errors=True)
shutil.copytree(source, output)
for name, pattern, replacement in FAULTS[fault]:
    path = output / name
    text, count = re.subn(pattern, replacement, path.read_text(), flags=re.DOTALL)
    if count != 1:
        sys.exit(f"reset_faults: expected one match of '{pattern}' in {source / name}, found {count}")
    path.write_text(text)
print(f"reset_faults: {output} holds the RTL with the {fault} fault")
