#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# metal_names.py : gated counter registers renamed as in metal revision 1
# ---------------------------------------------------------------------------

# python3 scripts/metal_names.py NETLIST OUTPUT
# The power patch moves each gated counter of counter_bank into a register
# of its own (g_counter[N].g_adding.count), where metal revision 1 holds
# them in the array counter[N]. The equivalence check pairs registers by
# name and finds no partner for these 288 bits, so the copy takes the
# array's names. Only instance names change.
import re
import sys

COUNTER = re.compile(r"\\u_counter_bank\.g_counter\[(\d+)\]\.g_adding\.count\[(\d+)\](\$\S*)")

source, target = sys.argv[1:3]
text = open(source).read()

renamed = {}


def rename(match):
    counter, bit, suffix = match.groups()
    renamed.setdefault(int(counter), set()).add(int(bit))
    return f"\\u_counter_bank.counter[{counter}][{bit}]{suffix}"


text = COUNTER.sub(rename, text)

# Nine gated counters of 32 bits each
counters = sorted(renamed)
bits = sum(len(found) for found in renamed.values())
if len(counters) != 9 or bits != 288:
    sys.exit(f"metal_names: FAIL {bits} register bits in {len(counters)} gated counters, 288 in 9 expected")
open(target, "w").write(text)
print(f"metal_names: {bits} register bits of counters {', '.join(map(str, counters))} renamed")
