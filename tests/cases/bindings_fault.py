#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# bindings_fault.py : metal revision 2 bindings with three wrong nets
# ---------------------------------------------------------------------------

# python3 tests/cases/bindings_fault.py BINDINGS OUTPUT
# The copy swaps the corrected bit 23 of lane 0's two provisioning ports
# and gives lane 0 the fetch_ho net of lane 1.
import sys

source, target = sys.argv[1:3]
rows = {}
lines = open(source).read().splitlines()
for index, line in enumerate(lines):
    words = line.split()
    if len(words) == 3 and not line.startswith("#"):
        rows[words[0]] = (index, words)

changes = {"prov_a_force[0]": rows["prov_b_force[0]"][1][2],
           "prov_b_force[0]": rows["prov_a_force[0]"][1][2],
           "fetch_ho[0]": rows["fetch_ho[1]"][1][2]}
for port, target_pin in changes.items():
    index, words = rows[port]
    lines[index] = f"{words[0]:30s} {words[1]:9s} {target_pin}"
open(target, "w").write("\n".join(lines) + "\n")
