#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# bei_faults.py : RTL copies with one fault in the BEI counts
# ---------------------------------------------------------------------------
import re
import shutil
import sys
from pathlib import Path

# consume     the bank ports write each consume with no change, no event or
#             lane result takes returned counts out, and the HO flops give
#             up nothing, so every count comes out again at the next read
# lane        a lane or event result read 2 cycles before a backward read
#             keeps the counts that the read returns, and its write-back
#             puts them back after the consume
# saturation  an add wraps at 16 instead of stopping at 15
# conflicts   two requests of one SRAM in consecutive cycles are not counted
FAULTS = {
    "consume": [
        ("bank_port.sv", r"assign\s+consume_change\s*=\s*consume_due[^;]*;", "assign consume_change = '0;"),
        ("bank_port.sv", r"assign\s+read_consumed\s*=\s*tag_consumed[^;]*;", "assign read_consumed  = 1'b0;"),
        ("backward_port.sv", r"assign\s+ho_consume\s*=[^;]*;", "assign ho_consume       = 1'b0;"),
    ],
    "lane": [
        ("bank_port.sv", r"assign\s+read_consumed\s*=\s*tag_consumed\[2\]\s*\|\|\s*owner_before_2\s*;",
         "assign read_consumed  = tag_consumed[2];"),
    ],
    "saturation": [
        ("odu_cae_pkg.sv", r"sum\[4\]\s*\?\s*4'hf\s*:\s*sum\[3:0\];", "sum[3:0];"),
    ],
    "conflicts": [
        ("backward_port.sv", r"\(repeated\s*\|\|\s*same_sram\)", "repeated"),
    ],
}

if len(sys.argv) != 4 or sys.argv[1] not in FAULTS:
    sys.exit(f"usage: bei_faults.py {'|'.join(FAULTS)} RTL_DIR OUTPUT_DIR")
fault, source, output = sys.argv[1], Path(sys.argv[2]), Path(sys.argv[3])

shutil.rmtree(output, ignore_errors=True)
shutil.copytree(source, output)
for name, pattern, replacement in FAULTS[fault]:
    path = output / name
    text, count = re.subn(pattern, replacement, path.read_text())
    if count != 1:
        sys.exit(f"bei_faults: expected one match of '{pattern}' in {source / name}, found {count}")
    path.write_text(text)
print(f"bei_faults: {output} holds the RTL with the {fault} fault")
