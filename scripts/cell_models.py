#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# cell_models.py : kit cell models for all three thresholds
# ---------------------------------------------------------------------------
import re
import sys
from pathlib import Path

if len(sys.argv) != 4:
    sys.exit("usage: cell_models.py KIT_MODEL_DIR PROJECT_CELL_DIR OUTPUT")
kit_dir, project_dir, output = (Path(argument) for argument in sys.argv[1:])

# Kit files and project cells
kit_files = sorted(kit_dir.glob("asap7sc7p5t_*_RVT_*.v"))
if len(kit_files) != 5:
    sys.exit(f"cell_models: expected 5 RVT model files in {kit_dir}, found {len(kit_files)}")
project_cells = {path.stem for path in project_dir.glob("*.sv")}
if not project_cells:
    sys.exit(f"cell_models: no cell model in {project_dir}")

# The kit models RVT alone. LVT and SLVT copies differ only in the module
# name, and each cell that the project models itself is left out.
module = re.compile(r"^module\s+(\w+)", re.M)
count = 0
with open(output, "w") as out:
    for vt in ("R", "L", "SL"):
        for path in kit_files:
            text = path.read_text()
            blocks = re.split(r"(?=^`timescale)", text, flags=re.M)
            for block in blocks:
                block = block.replace("_ASAP7_75t_R", f"_ASAP7_75t_{vt}")
                found = module.search(block)
                if found and found.group(1) in project_cells:
                    continue
                count += len(module.findall(block))
                out.write(block)

print(f"cell_models: {count} cell models in {output}, {len(project_cells)} modelled by the project")
