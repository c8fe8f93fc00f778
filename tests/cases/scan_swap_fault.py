#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# scan_swap_fault.py : netlist copy with two chain flops swapped
# ---------------------------------------------------------------------------
import re
import sys
from pathlib import Path

# Flop 500 of chain 0 and flop 900 of chain 1 trade scan inputs, so that
# chain 0 runs on into the tail of chain 1 (1,158 flops to scan_out[1])
# and chain 1 into the tail of chain 0 (1,957 flops to scan_out[0]).
SWAPPED = ((0, 500), (1, 900))

if len(sys.argv) != 4:
    sys.exit("usage: scan_swap_fault.py NETLIST CHAIN_LIST OUTPUT")
netlist, chain_list, output = sys.argv[1:]

# Flop names
names = {}
chain = None
for line in Path(chain_list).read_text().splitlines():
    if found := re.match(r"chain (\d+) ", line):
        chain = int(found.group(1))
    elif found := re.match(r"\s+(\d+) (\S+) ", line):
        names[(chain, int(found.group(1)))] = found.group(2).replace("\\", "")

# Scan inputs of both flops
text = Path(netlist).read_text()
pins = []
for key in SWAPPED:
    if key not in names:
        sys.exit(f"scan_swap_fault: chain {key[0]} has no flop {key[1]}")
    start = text.find(f"\\{names[key]} ")
    end = text.find(";", start)
    pin = re.compile(r"\.SI\(([^)]*)\)").search(text, start, end)
    if start < 0 or pin is None:
        sys.exit(f"scan_swap_fault: no scan input of {names[key]} in {netlist}")
    pins.append(pin)

first, second = sorted(pins, key=lambda pin: pin.start())
text = (text[:first.start(1)] + second.group(1) + text[first.end(1):second.start(1)]
        + first.group(1) + text[second.end(1):])
Path(output).write_text(text)
print(f"scan_swap_fault: {output} swaps SI({first.group(1)}) and SI({second.group(1)})")
