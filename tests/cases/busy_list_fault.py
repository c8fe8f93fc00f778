#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# busy_list_fault.py : design description of the busy_list run
# ---------------------------------------------------------------------------
import json
import subprocess
import sys
from pathlib import Path

# The patched bench and model in FOLDER run busy_list on the RTL of
# design.json. With a COMMIT, FOLDER/rtl takes the whole RTL of that commit,
# because its scheduler, bank ports and top have other ports than the
# present ones.
if len(sys.argv) not in (2, 3):
    sys.exit("usage: busy_list_fault.py FOLDER [COMMIT] (from the repository root)")
folder = Path(sys.argv[1])
design = json.loads(Path("design.json").read_text())

if len(sys.argv) == 3:
    commit = sys.argv[2]

    def show(name):
        result = subprocess.run(["git", "show", f"{commit}:{name}"], capture_output=True, text=True)
        if result.returncode != 0:
            sys.exit(f"busy_list_fault: cannot read {name} at {commit}: {result.stderr.strip()}")
        return result.stdout

    files = [line.strip() for line in show("rtl/files.f").splitlines() if line.strip()]
    for name in files:
        path = folder / name
        path.parent.mkdir(parents=True, exist_ok=True)
        path.write_text(show(name))
    design["files"] = [str(folder / name) for name in files]

# Bench and model from FOLDER, one run
bench = design["bench"]
bench["files"] = [str(folder / name) if name.startswith(("tb/", "model/")) else name for name in bench["files"]]
bench["plusargs"] = ["+test=busy_list"]
missing = [name for name in design["files"] + bench["files"] if not Path(name).is_file()]
if missing:
    sys.exit(f"busy_list_fault: missing {' '.join(missing)}")

(folder / "design.json").write_text(json.dumps(design, indent=2) + "\n")
source = f"the RTL of {sys.argv[2]}" if len(sys.argv) == 3 else "the RTL of design.json"
print(f"busy_list_fault: {folder / 'design.json'} runs busy_list on {source}")
