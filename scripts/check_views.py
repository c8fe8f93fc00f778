#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# check_views.py : read back every hand-off view with its tool
# ---------------------------------------------------------------------------
import argparse
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--dir", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--corners", nargs="+", required=True)
parser.add_argument("--modes", nargs="+", required=True)
parser.add_argument("--router", required=True)
parser.add_argument("--timer", required=True)
parser.add_argument("--layout", required=True)
parser.add_argument("--timeout", type=int, default=600)
parser.add_argument("--harmless", nargs="*", default=[])
args = parser.parse_args()
view_dir = Path(args.dir)
logs = view_dir / "logs"
logs.mkdir(parents=True, exist_ok=True)
top = args.top

# ===========================================================================
# Checks
# ===========================================================================

# name: tool, script, views read, more environment
checks = {"lef": ("router", "flow/views_check.tcl", [f"{top}.lef", f"{top}_ss.lib"], {})}
for corner in args.corners:
    checks[f"liberty_{corner}"] = ("timer", "flow/views_check_liberty.tcl", [f"{top}_{corner}.lib"],
                                   {"VIEW_CORNER": corner})
checks["netlist"] = ("router", "flow/views_check.tcl", [f"{top}.v"], {})
checks["netlist_pg"] = ("router", "flow/views_check.tcl", [f"{top}_pg.v"], {})
for corner in args.corners:
    checks[f"spef_{corner}"] = ("router", "flow/views_check.tcl", [f"{top}.v", f"{top}_{corner}.spef"], {})
for mode in args.modes:
    checks[f"sdc_{mode}"] = ("router", "flow/views_check.tcl", [f"{top}.v", f"{top}_{mode}.sdc"], {})
checks["gds"] = ("layout", "flow/views_check_gds.py", [f"{top}.gds", f"{top}.lef"], {})

# A line that reports an error, or a warning of any kind, fails the check,
# so that a view that is read only in part cannot pass. Only the messages
# named by --harmless, which say nothing about the reading, are let through.
trouble = re.compile(r"^\s*(\[(ERROR|WARNING)\b|(Error|Warning|ERROR|WARNING)\b)")
harmless = tuple(f"[WARNING {code}] " for code in args.harmless)


def judge(name, tool, script, views, extra):
    for view in views:
        path = view_dir / view
        if not path.is_file() or path.stat().st_size == 0:
            return False, f"{view} is missing or empty"
    command = shlex.split(getattr(args, tool)) + [script]
    environment = dict(os.environ, VIEW_CHECK=name, VIEW_DIR=str(view_dir), DESIGN_TOP=top, **extra)
    log = logs / f"check_{name}.log"
    try:
        with open(log, "w") as stream:
            status = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, env=environment,
                                    timeout=args.timeout).returncode
    except subprocess.TimeoutExpired:
        return False, f"timed out after {args.timeout} s, see {log}"
    except OSError as error:
        return False, f"did not start: {error}"
    lines = log.read_text(errors="replace").splitlines()
    verdicts = [line for line in lines if line.startswith(f"views_check: PASS {name}:")]
    failures = [line.split(": ", 2)[-1] for line in lines if line.startswith(f"views_check: FAIL {name}:")]
    troubles = [line.strip() for line in lines if trouble.match(line) and not line.startswith(harmless)]
    if failures:
        return False, "; ".join(failures)
    if troubles:
        return False, f"{troubles[0]} ({len(troubles)} error or warning lines, see {log})"
    if status != 0:
        return False, f"exit status {status}, see {log}"
    if not verdicts:
        return False, f"no verdict in {log}"
    return True, verdicts[-1].split(": ", 2)[-1]


failed = 0
for name, (tool, script, views, extra) in checks.items():
    passed, text = judge(name, tool, script, views, extra)
    failed += not passed
    print(f"check_views: {'PASS' if passed else 'FAIL'} {name}: {text}")

print(f"check_views: {len(checks) - failed} passed, {failed} failed, in {view_dir}")
sys.exit(1 if failed else 0)
