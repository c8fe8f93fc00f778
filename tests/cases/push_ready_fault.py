#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# push_ready_fault.py : command FIFO copy with push_ready tied high
# ---------------------------------------------------------------------------
import re
import sys
from pathlib import Path

# The copy then takes a push while its entries are full, which the lane's
# credits never offer in the engine.
if len(sys.argv) != 3:
    sys.exit("usage: push_ready_fault.py CMD_PORT_SV OUTPUT_SV")
source, output = Path(sys.argv[1]), Path(sys.argv[2])

text, tied = re.subn(r"assign\s+push_ready\s*=[^;]*;", "assign push_ready = 1'b1;", source.read_text())
if tied != 1:
    sys.exit(f"push_ready_fault: expected one assignment of push_ready in {source}, found {tied}")
output.parent.mkdir(parents=True, exist_ok=True)
output.write_text(text)
print(f"push_ready_fault: {output} holds cmd_port.sv with push_ready tied high")
