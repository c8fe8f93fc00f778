#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# stalled_list_fault.py : design description of the stalled_list run
# ---------------------------------------------------------------------------
import json
import subprocess
import sys
from pathlib import Path

# The bench and model of FOLDER, which hold the stalled_list run, with the
# RTL of design.json. With a COMMIT, the RTL of that commit is taken whole
# into FOLDER/rtl, as its scheduler and bank ports differ from the present
# ones.
if len(sys.argv) not in (2, 3):
    sys.exit("usage: stalled_list_fault.py FOLDER [COMMIT] (from the repository root)")
folder = Path(sys.argv[1])
design = json.loads(Path("design.json").read_text())

if len(sys.argv) == 3:
    commit = sys.argv[2]

    def show(name):
        result = subprocess.run(["git", "show", f"{commit}:{name}"], capture_output=True, text=True)
        if result.returncode != 0:
            sys.exit(f"stalled_list_fault: cannot read {name} at {commit}: {result.stderr.strip()}")
        return result.stdout

    files = [line.strip() for line in show("rtl/files.f").splitlines() if line.strip()]
    for name in files:
        path = folder / name
        path.parent.mkdir(parents=True, exist_ok=True)
        path.write_text(show(name))
    design["files"] = [str(folder / name) for name in files]

# The patched bench and model, and the one run
bench = design["bench"]
bench["files"] = [str(folder / name) if name.startswith(("tb/", "model/")) else name for name in bench["files"]]
bench["plusargs"] = ["+test=stalled_list"]
missing = [name for name in design["files"] + bench["files"] if not Path(name).is_file()]
if missing:
    sys.exit(f"stalled_list_fault: missing {' '.join(missing)}")

(folder / "design.json").write_text(json.dumps(design, indent=2) + "\n")
source = f"the RTL of {sys.argv[2]}" if len(sys.argv) == 3 else "the RTL of design.json"
print(f"stalled_list_fault: {folder / 'design.json'} runs stalled_list on {source}")
