#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# old_scheduler.py : release 1.0 RTL with its in-order event scheduler
# ---------------------------------------------------------------------------
import json
import subprocess
import sys
from pathlib import Path

# The RTL of COMMIT, whole, since its module interfaces differ from the
# present ones, and a copy of design.json that lists its files
if len(sys.argv) != 3:
    sys.exit("usage: old_scheduler.py COMMIT OUTPUT_DIR (from the repository root)")
commit, output = sys.argv[1], Path(sys.argv[2])


def show(name):
    result = subprocess.run(["git", "show", f"{commit}:{name}"], capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"old_scheduler: cannot read {name} at {commit}: {result.stderr.strip()}")
    return result.stdout


files = [line.strip() for line in show("rtl/files.f").splitlines() if line.strip()]
for name in files:
    path = output / name
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text(show(name))

design = json.loads(Path("design.json").read_text())
design["files"] = files
(output / "design.json").write_text(json.dumps(design, indent=2) + "\n")
print(f"old_scheduler: {output} holds the {len(files)} RTL files of {commit}")
