#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# vcd_trace.py : one line per step from a proof counterexample
# ---------------------------------------------------------------------------
import argparse
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--last", type=int, required=True, help="failing step")
parser.add_argument("vcd")
parser.add_argument("signals", nargs="+", help="names below the top, such as u_lane.credits")
args = parser.parse_args()

# Signal codes by name, and the values at each time
codes = {}
scope = []
values = {}
samples = []

with open(args.vcd) as vcd:
    for line in vcd:
        words = line.split()
        if not words:
            continue
        if words[0] == "$scope":
            scope.append(words[2])
        elif words[0] == "$upscope":
            scope.pop()
        elif words[0] == "$var":
            codes.setdefault(".".join(scope[1:] + [words[4]]), words[3])
        elif words[0].startswith("#"):
            if values:
                samples.append(dict(values))
        elif words[0][0] == "b" and len(words) == 2:
            values[words[1]] = words[0][1:]
        elif words[0][0] in "01xz" and len(words) == 1:
            values[words[0][1:]] = words[0][0]
    samples.append(dict(values))

missing = [name for name in args.signals + ["smt_step"] if name not in codes]
if missing:
    sys.exit(f"vcd_trace: {args.vcd} has no signal {', '.join(missing)}")

# Each step is dumped at both clock edges, and only the clock differs.
by_step = {}
for sample in samples:
    by_step[int(sample[codes["smt_step"]], 2)] = sample
if not by_step:
    sys.exit(f"vcd_trace: {args.vcd} holds no step")

# The trace ends with a clock edge after the failing step, which holds no
# state of its own, so the steps stop at --last.
if args.last not in by_step:
    sys.exit(f"vcd_trace: {args.vcd} has no step {args.last}")

# Values changed since the step before
shown = {}
for step in sorted(by_step):
    if step > args.last:
        break
    changes = []
    for name in args.signals:
        bits = by_step[step].get(codes[name], "x")
        text = str(int(bits, 2)) if set(bits) <= {"0", "1"} else bits
        if shown.get(name) != text:
            changes.append(f"{name}:{text}")
            shown[name] = text
    print(f"{step:<3} {' '.join(changes)}".rstrip())
