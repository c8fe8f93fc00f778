#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# metal_design.py : design description of the patched copy
# ---------------------------------------------------------------------------

import json
import sys
from pathlib import Path


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: metal_design.py DESIGN.json COPY_DIR")
    design = json.load(open(sys.argv[1]))
    copy = Path(sys.argv[2])

    # The RTL files in the order of the patched file list
    files = []
    for line in (copy / "rtl" / "files.f").read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            files.append(str(copy / line))
    for file in files:
        if not Path(file).is_file():
            sys.exit(f"metal_design: {file} is missing")
    design["files"] = files

    # The bench and model of the copy, the cell and macro models as they are
    def moved(path):
        for folder in ("tb/", "model/"):
            if path.startswith(folder):
                return str(copy / path)
        return path

    design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
    design["model"] = moved(design["model"])
    json.dump(design, sys.stdout, indent=1)
    sys.stdout.write("\n")


if __name__ == "__main__":
    main()
