#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# ungate_macros.py : SRAM clock pins of a netlist put back on the clock
# ---------------------------------------------------------------------------

# python3 scripts/ungate_macros.py NETLIST OUTPUT
# The equivalence check compares the SRAMs at their pins, where a gated
# clock is not the ungated one, so the copy takes each SRAM clock pin from
# its gate's clock input. The gates stay, with no load.
import re
import sys

MACRO = re.compile(r"^\s*(fakeram\w*|fakeregfile\w*)\s+(\S+)\s*\(", re.M)
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")

source, target = sys.argv[1:3]
text = open(source).read()

# Gated clock of each gate, and its clock input
clock_of = {}
for cell, name, body in INSTANCE.findall(text):
    if cell.startswith("ICG"):
        pins = dict(PIN.findall(body))
        clock_of[pins["GCLK"]] = pins["CLK"]

moved = 0


def ungate(match):
    global moved
    body = match.group(0)

    def pin(found):
        global moved
        name, net = found.group(1), found.group(2)
        if name in ("clk", "rclk", "wclk") and net in clock_of:
            moved += 1
            return f".{name}({clock_of[net]})"
        return found.group(0)

    return PIN.sub(pin, body)


text = re.sub(r"^\s*(?:fakeram\w*|fakeregfile\w*)\s+\S+\s*\(.*?\);", ungate, text, flags=re.M | re.S)
if moved != 12:
    sys.exit(f"ungate_macros: FAIL {moved} SRAM clock pins behind gates, 12 expected")
open(target, "w").write(text)
print(f"ungate_macros: {moved} SRAM clock pins put back on the clock")
