#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# four_state.py : testbench runs in four states, with their verdicts
# ---------------------------------------------------------------------------
import argparse
import json
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--design", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--label", default="rtl")
parser.add_argument("--runs", nargs="+")
parser.add_argument("--rtl-dir")
parser.add_argument("--tb-dir")
parser.add_argument("--netlist", nargs="+")
parser.add_argument("--jobs", type=int, default=1)
parser.add_argument("--timeout", type=int, default=1800)
parser.add_argument("command", nargs="+")
args = parser.parse_args()
out = Path(args.out)
out.mkdir(parents=True, exist_ok=True)

# ===========================================================================
# Files and runs
# ===========================================================================

try:
    design = json.loads(Path(args.design).read_text())
    bench = design["bench"]
    sources = args.netlist or design["files"]
    if args.rtl_dir:
        sources = [str(Path(args.rtl_dir) / Path(name).relative_to("rtl")) for name in sources]
    if args.tb_dir:
        bench["files"] = [str(Path(args.tb_dir) / Path(name).relative_to("tb")) if Path(name).parts[0] == "tb" else name
                          for name in bench["files"]]
    # A run is named by its test and its other plusargs (random_seed2)
    plusargs = {}
    for entry in bench["plusargs"]:
        words = entry.split()
        name = "_".join([words[0].removeprefix("+test=")] + [word.lstrip("+").replace("=", "") for word in words[1:]])
        plusargs[name] = words
except (OSError, KeyError, ValueError) as error:
    sys.exit(f"four_state: FAIL cannot read {args.design}: {error}")

missing = [name for name in sources + bench["files"] if not Path(name).is_file()]
if missing:
    sys.exit(f"four_state: FAIL missing {' '.join(missing)}")
absent = set(args.runs or []) - set(plusargs)
if absent:
    sys.exit(f"four_state: FAIL no run {' '.join(sorted(absent))} in {args.design}")
runs = args.runs or list(plusargs)
(out / "runs.txt").unlink(missing_ok=True)
(out / "files.f").write_text("\n".join(sources + bench["files"]) + "\n")

# ===========================================================================
# Runs
# ===========================================================================

def run(name):
    log = out / f"{name}.log"
    start = time.time()
    try:
        with open(log, "w") as stream:
            status = subprocess.run(args.command + plusargs[name], stdout=stream, stderr=subprocess.STDOUT,
                                    timeout=args.timeout).returncode
    except subprocess.TimeoutExpired:
        return name, "FAIL", f"timed out after {args.timeout} s", log
    except OSError as error:
        return name, "FAIL", f"did not start: {error}", log
    seconds = time.time() - start

    # Verdict of the bench
    lines = log.read_text(errors="replace").splitlines()
    closing = re.compile(r"BENCH FAIL \d+ failures")
    failures = [line for line in lines if line.startswith("BENCH FAIL") and not closing.match(line)]
    unknown = [line for line in failures if "unknown" in line]
    cycles = next((line.split()[-1] for line in lines if line.startswith("FIGURE cycles ")), "no")
    if status == 0 and "BENCH PASS" in lines and not failures:
        return name, "PASS", f"{cycles} cycles in {seconds:.0f} s", log
    if not failures:
        return name, "FAIL", f"ended with status {status} and no passing verdict", log
    return name, "FAIL", (f"{len(failures)} failures shown, {len(unknown)} of them unknown values, "
                          f"first: {failures[0].removeprefix('BENCH FAIL ')}"), log


# Runs in parallel, then the summary that check_targets.py reads
with ThreadPoolExecutor(max_workers=args.jobs) as pool:
    results = list(pool.map(run, runs))

with open(out / "runs.txt", "w") as summary:
    for name, verdict, note, log in results:
        print(f"four_state: {verdict} {args.label} {name}: {note}")
        summary.write(f"{name} {verdict} {log}\n")

failed = sum(verdict != "PASS" for _, verdict, _, _ in results)
print(f"four_state: {args.label}: {len(results) - failed} runs passed, {failed} failed")
sys.exit(1 if failed else 0)
