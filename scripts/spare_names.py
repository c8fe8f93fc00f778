#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# spare_names.py : patch flops renamed after their RTL registers
# ---------------------------------------------------------------------------

# python3 scripts/spare_names.py NETLIST SPARES_USED REGISTERS OUTPUT
# A metal ECO keeps the spare flops' instance names, where the patched RTL
# has a register of its own for each of them. The equivalence check pairs
# registers by name, so the copy gives each used spare flop the name that
# synthesis of the patched RTL gives the register. Only instance names
# change.
import re
import sys

netlist, spares_used, registers, target = sys.argv[1:5]

rtl_of = {}
for line in open(registers):
    line = line.split("#", 1)[0].strip()
    if line:
        patch, rtl = line.split()
        rtl_of[patch] = rtl

spare_of = {}
for line in open(spares_used):
    if line.startswith("#") or not line.strip():
        continue
    spare, master, _, _, use = line.rstrip("\n").split("\t")
    patch = use.split("$", 1)[0]
    if patch in rtl_of:
        spare_of[spare] = (rtl_of[patch], use[len(patch):])

found = {rtl for rtl, _ in spare_of.values()}
if found != set(rtl_of.values()):
    sys.exit(f"spare_names: FAIL no used spare for {' '.join(sorted(set(rtl_of.values()) - found))}")

text = open(netlist).read()
for spare, (rtl, suffix) in spare_of.items():
    pattern = re.compile(r"(\s)" + re.escape(spare) + r"(\s*\()")
    text, count = pattern.subn(lambda match: f"{match.group(1)}\\{rtl}{suffix} {match.group(2).lstrip()}", text)
    if count != 1:
        sys.exit(f"spare_names: FAIL spare {spare} found {count} times in {netlist}")
open(target, "w").write(text)
print(f"spare_names: {len(spare_of)} spare flops renamed")
