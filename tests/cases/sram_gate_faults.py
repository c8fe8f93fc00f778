#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# sram_gate_faults.py : wide RTL copies with one SRAM wrapper fault
# ---------------------------------------------------------------------------
import re
import shutil
import sys
from pathlib import Path

# unchanged           the copy as it is, which must pass
# state_gate_open     the gate enable of sram_256x64 stuck at 1
# mid_test_open       the test enable of sram_128x64 stuck at 1
# read_gate_on_write  the read gate of sram_64x64_1r1w opened by
#                     write_enable instead of read_enable
# prov_gate_open      the gate enable of sram_256x32 stuck at 1
# write_gate_open     the write gate enable of sram_64x64_1r1w stuck at 1
# macro_enable_high   the macro chip enable of sram_128x64 stuck at 1
# macro_write_low     the macro write enable of sram_256x32 stuck at 0
#
# The four faults that leave a gate open change no port of the top,
# because each macro still acts on its own enable pins, so they show only
# in power. The last two faults are aimed at the bench's checks of the
# enable pins and of the read data.
FAULTS = {
    "unchanged": [],
    "state_gate_open": [
        ("sram_256x64.sv", r"(\.enable\s*)\(chip_enable\)", r"\g<1>(1'b1)"),
    ],
    "mid_test_open": [
        ("sram_128x64.sv", r"(\.test_enable\s*)\(scan_en\)", r"\g<1>(1'b1)"),
    ],
    "read_gate_on_write": [
        ("sram_64x64_1r1w.sv", r"(\.enable\s*)\(read_enable\)", r"\g<1>(write_enable)"),
    ],
    "prov_gate_open": [
        ("sram_256x32.sv", r"(\.enable\s*)\(chip_enable\)", r"\g<1>(1'b1)"),
    ],
    "write_gate_open": [
        ("sram_64x64_1r1w.sv", r"(\.enable\s*)\(write_enable\)", r"\g<1>(1'b1)"),
    ],
    "macro_enable_high": [
        ("sram_128x64.sv", r"(\.ce_in\s*)\(chip_enable\)", r"\g<1>(1'b1)"),
    ],
    "macro_write_low": [
        ("sram_256x32.sv", r"(\.we_in\s*)\(write_enable\)", r"\g<1>(1'b0)"),
    ],
}

if len(sys.argv) != 4 or sys.argv[1] not in FAULTS:
    sys.exit(f"usage: sram_gate_faults.py {'|'.join(FAULTS)} RTL_DIR OUTPUT_DIR")
fault, source, output = sys.argv[1], Path(sys.argv[2]), Path(sys.argv[3])

shutil.rmtree(output, ignore_errors=True)
shutil.copytree(source, output)
for name, pattern, replacement in FAULTS[fault]:
    path = output / name
    text, count = re.subn(pattern, replacement, path.read_text())
    if count != 1:
        sys.exit(f"sram_gate_faults: expected one match of '{pattern}' in {source / name}, found {count}")
    path.write_text(text)
if fault == "unchanged":
    print(f"sram_gate_faults: {output} holds an unchanged copy of the RTL")
else:
    print(f"sram_gate_faults: {output} holds the RTL with the {fault} fault")
