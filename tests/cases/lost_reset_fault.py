#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# lost_reset_fault.py : RTL copy whose command FIFO count has no reset
# ---------------------------------------------------------------------------
import re
import shutil
import sys
from pathlib import Path

# The FIFO count of cmd_port then starts unknown and stays so, and it
# reaches cmd0_valid and cmd1_valid through next_valid.
if len(sys.argv) != 3:
    sys.exit("usage: lost_reset_fault.py RTL_DIR OUTPUT_DIR")
source, output = Path(sys.argv[1]), Path(sys.argv[2])

shutil.rmtree(output, ignore_errors=True)
shutil.copytree(source, output)
port = output / "cmd_port.sv"
text, removed = re.subn(r"\n\s*count\s*<=\s*'0;", "", port.read_text())
if removed != 1:
    sys.exit(f"lost_reset_fault: expected one reset of count in {source / 'cmd_port.sv'}, found {removed}")
port.write_text(text)
print(f"lost_reset_fault: {output} holds the RTL with the reset of count removed from cmd_port.sv")
