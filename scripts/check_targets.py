#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# check_targets.py : threshold mix of the layout and testbench figures
# ---------------------------------------------------------------------------
import argparse
import json
import re
import sys
from collections import Counter
from pathlib import Path

SLVT_LIMIT     = 0.28
BACKWARD_LIMIT = 5
SWEEP_LIMIT    = 1024

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--design", required=True)
parser.add_argument("--runs", required=True)
args = parser.parse_args()

results = []


def verdict(passed, message):
    results.append(passed)
    print(f"check_targets: {'PASS' if passed else 'FAIL'} {message}")


def stop(message):
    print(f"check_targets: FAIL {message}")
    sys.exit(1)


# ===========================================================================
# Cells by threshold
# ===========================================================================

# Fill, tap and decap cells and the SRAMs are left out. Every other master
# must be an ASAP7 standard cell of a known threshold.
try:
    macros = set(json.loads(Path(args.design).read_text())["macros"])
    lines = open(args.def_file)
except (OSError, KeyError, ValueError) as error:
    stop(f"cannot read the inputs: {error}")

standard = re.compile(r"\w+_ASAP7_75t_(L|R|SL)$")
left_out = re.compile(r"(FILLER|TAPCELL|DECAP)\w*_ASAP7_75t_(L|R|SL)$")
declared = None
counts = Counter()
with lines:
    for number, line in enumerate(lines, 1):
        if declared is None:
            if found := re.match(r"COMPONENTS (\d+) ;", line):
                declared = int(found.group(1))
            continue
        words = line.split()
        if words[:2] == ["END", "COMPONENTS"]:
            break
        if words[:1] == ["+"]:
            continue
        if len(words) < 3 or words[0] != "-":
            stop(f"{args.def_file}:{number}: unparsed component line '{line.strip()}'")
        master = words[2]
        if found := left_out.match(master):
            counts[found.group(1)] += 1
        elif found := standard.match(master):
            counts[found.group(1)] += 1
        elif master in macros:
            counts["macro"] += 1
        else:
            stop(f"{args.def_file}:{number}: unknown master {master}")
    else:
        stop(f"no COMPONENTS section in {args.def_file}")

if sum(counts.values()) != declared:
    stop(f"{sum(counts.values())} components read, {declared} declared")
cells = counts["L"] + counts["R"] + counts["SL"]
if cells == 0:
    stop("no standard cell counted")
print(f"check_targets: {cells:,} cells counted: LVT {counts['L']:,}, RVT {counts['R']:,}, SLVT {counts['SL']:,}; "
      f"left out: {counts['FILLER']:,} fill, {counts['TAPCELL']:,} tap, {counts['DECAP']:,} decap, "
      f"{counts['macro']} SRAM")
share = counts["SL"] / cells
verdict(share <= SLVT_LIMIT, f"SLVT share {100 * share:.1f}% (limit {100 * SLVT_LIMIT:.0f}%)")

# ===========================================================================
# Testbench figures
# ===========================================================================

# Only runs that passed are read, and each must print its figures.
figures = {"backward_latency_cycles": {}, "sweep_cycles": {}}
try:
    runs = [line.split() for line in Path(args.runs).read_text().splitlines()]
except OSError as error:
    stop(f"cannot read the list of runs: {error}")
if not runs or any(len(run) != 3 for run in runs):
    stop(f"{args.runs} lists no runs or has an unparsed line")
for name, status, log in runs:
    if status != "PASS":
        stop(f"run {name} did not pass, so its figures are not taken")
    for line in Path(log).read_text().splitlines():
        if not line.startswith("FIGURE "):
            continue
        if not (found := re.fullmatch(r"FIGURE (\w+) (\d+)", line)):
            stop(f"{log}: unparsed figure '{line}'")
        if found.group(1) in figures:
            figures[found.group(1)][name] = int(found.group(2))
    if name not in figures["backward_latency_cycles"]:
        stop(f"run {name} printed no backward_latency_cycles")

for figure, label, limit in (("backward_latency_cycles", "backward response", BACKWARD_LIMIT),
                             ("sweep_cycles", "sweep", SWEEP_LIMIT)):
    values = figures[figure]
    if not values:
        stop(f"no run printed {figure}")
    largest = max(values, key=values.get)
    verdict(values[largest] <= limit, f"{label} {values[largest]:,} cycles, largest of {len(values)} runs "
            f"in {largest} (limit {limit:,})")

print(f"check_targets: {sum(results)} passed, {len(results) - sum(results)} failed")
sys.exit(0 if all(results) else 1)
