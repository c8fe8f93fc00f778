#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# scan_shift.py : scan shift through every chain of a netlist
# ---------------------------------------------------------------------------
import argparse
import re
import subprocess
import sys
from pathlib import Path

# The stream must match that of scan_shift_tb.sv
MARK   = 32
WINDOW = 4
MARGIN = 256


def fail(message):
    print(f"scan_shift: FAIL {message}")
    sys.exit(1)


def stream_bit(chain, index):
    return (index % 2) ^ (MARK <= index < MARK + WINDOW + chain)


parser = argparse.ArgumentParser()
parser.add_argument("--chains", required=True)
parser.add_argument("--files", required=True, nargs="+")
parser.add_argument("--out", required=True)
parser.add_argument("--timeout", type=int, default=1200)
parser.add_argument("command", nargs="+")
args = parser.parse_args()
out = Path(args.out)
out.mkdir(parents=True, exist_ok=True)

# ===========================================================================
# Chains
# ===========================================================================

header = re.compile(r"chain (\d+) clock (\S+) length (\d+) scan_in scan_in\[(\d+)\] scan_out scan_out\[(\d+)\]$")
member = re.compile(r"\s+(\d+) (\S+) (true|inverted)$")
chains = {}
try:
    lines = Path(args.chains).read_text().splitlines()
except OSError as error:
    fail(f"cannot read the chain list: {error}")
for number, line in enumerate(lines, 1):
    if found := header.match(line):
        index, clock, length, port_in, port_out = found.groups()
        if not index == port_in == port_out:
            fail(f"{args.chains}:{number}: chain {index} is not on scan_in and scan_out bit {index}")
        current = chains[int(index)] = {"clock": clock, "length": int(length), "members": []}
    elif (found := member.match(line)) and chains:
        current["members"].append(found.group(3))
    else:
        fail(f"{args.chains}:{number}: unparsed line '{line}'")
if sorted(chains) != list(range(9)):
    fail(f"expected chains 0 to 8, found {sorted(chains)}")
for index, chain in chains.items():
    if len(chain["members"]) != chain["length"]:
        fail(f"chain {index} lists {len(chain['members'])} flops for a length of {chain['length']}")

# ===========================================================================
# Simulation
# ===========================================================================

# Twice the longest chain, so that a chain run on into another shows too
cycles = 2 * max(chain["length"] for chain in chains.values()) + MARGIN
(out / "files.f").write_text("\n".join(args.files) + "\n")
log = out / "shift.log"
try:
    with open(log, "w") as stream:
        status = subprocess.run(args.command + [f"+cycles={cycles}"], stdout=stream,
                                stderr=subprocess.STDOUT, timeout=args.timeout).returncode
except subprocess.TimeoutExpired:
    fail(f"simulation timed out after {args.timeout} s, see {log}")
except OSError as error:
    fail(f"simulation did not start: {error}")

samples = {}
ended = False
for line in log.read_text().splitlines():
    if found := re.fullmatch(r"SHIFT (\d+) ([01xzXZ]{9})", line):
        samples[int(found.group(1))] = found.group(2)[::-1]
    elif line == "SHIFT END":
        ended = True
if status != 0 or not ended or sorted(samples) != list(range(cycles + 1)):
    fail(f"simulation ended with status {status} after {len(samples)} of {cycles + 1} samples, see {log}")

# ===========================================================================
# Chain check
# ===========================================================================

# Sample k holds the bit that went in at sample k - length, complemented
# where the last flop of the chain holds the inverted bit. A failed chain is
# matched against every scan input, delay and polarity to show what it does.
def matches(index, source, delay, flip):
    return all(samples[k][index] == str(stream_bit(source, k - delay) ^ flip) for k in range(delay, cycles + 1))


failures = 0
for index, chain in sorted(chains.items()):
    length = chain["length"]
    inverted = int(chain["members"][-1] == "inverted")
    polarity = ("true", "inverted")[inverted]
    if matches(index, index, length, inverted):
        print(f"scan_shift: PASS chain {index} ({chain['clock']}) {length} flops, {polarity}")
        continue
    failures += 1
    fits = [f"scan_in[{source}] after {delay} cycles, {('true', 'inverted')[flip]}"
            for source in chains for delay in range(1, cycles - MARGIN // 2) for flip in (0, 1)
            if matches(index, source, delay, flip)]
    print(f"scan_shift: FAIL chain {index} ({chain['clock']}) expected scan_in[{index}] after {length} cycles, "
          f"{polarity}; scan_out[{index}] shows {', '.join(fits) if fits else 'no scan input within the run'}")

print(f"scan_shift: {len(chains) - failures} chains passed, {failures} failed, {cycles} shift cycles")
sys.exit(1 if failures else 0)
