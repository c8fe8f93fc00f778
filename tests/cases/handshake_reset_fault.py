#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# handshake_reset_fault.py : RTL with status copies kept through APB reset
# ---------------------------------------------------------------------------
import shutil
import subprocess
import sys
from pathlib import Path

# The three handshake files of COMMIT, whose synchronizer has no reset, over
# a copy of rtl/. They are taken together because the present apb_bridge.sv
# connects a reset port that the older sync_2ff.sv lacks.
FILES = ["sync_2ff.sv", "apb_bridge.sv", "indirect_access.sv"]

if len(sys.argv) != 3:
    sys.exit("usage: handshake_reset_fault.py COMMIT OUTPUT_DIR (from the repository root)")
commit, output = sys.argv[1], Path(sys.argv[2])


def show(name):
    result = subprocess.run(["git", "show", f"{commit}:{name}"], capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"handshake_reset_fault: cannot read {name} at {commit}: {result.stderr.strip()}")
    return result.stdout


if output.exists():
    shutil.rmtree(output)
shutil.copytree("rtl", output)
for name in FILES:
    (output / name).write_text(show(f"rtl/{name}"))
print(f"handshake_reset_fault: {output} holds rtl/ with {', '.join(FILES)} of {commit}")
