# ---------------------------------------------------------------------------
# gds.py : GDS of the routed DEF with the kit's cells and SRAM abstracts
# ---------------------------------------------------------------------------

import re
import sys

import pya


def fail(message):
    print(f"gds.py: {message}")
    sys.exit(1)


# ===========================================================================
# Routed DEF
# ===========================================================================

# The file names come in as -rd variables, the LEF files with full paths.
# The technology's own list counts from the DEF's folder, and a DEF read
# from elsewhere then loses its vias.
lefs = lef_files.split(",")
technology = pya.Technology()
technology.load(technology_file)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lefs
config.macro_resolution_mode = 1
options.lefdef_config = config

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# ===========================================================================
# Cell layouts
# ===========================================================================

library = pya.Layout()
for path in cell_gds.split(","):
    library.read(path)
if abs(library.dbu - layout.dbu) > 1e-9:
    fail(f"cell GDS unit {library.dbu} differs from the DEF's {layout.dbu}")

masters = set()
for path in lefs:
    with open(path) as lef:
        masters.update(re.findall(r"^\s*MACRO\s+(\S+)", lef.read(), re.M))
abstracts = set(abstract_cells.split(","))

replaced = 0
kept = []
missing = []
for name in sorted(masters):
    cell = layout.cell(name)
    if cell is None:
        continue
    source = library.cell(name)
    if source is not None:
        cell.clear()
        cell.copy_tree(source)
        replaced += 1
    elif name in abstracts:
        kept.append(name)
    else:
        missing.append(name)
if missing:
    fail(f"no layout for {', '.join(missing)}")

# ===========================================================================
# Output
# ===========================================================================

layout.write(gds_file)

instances = sum(1 for _ in top.each_inst())
print(f"gds.py: {gds_file}: top {top.name}, {instances} instances, "
      f"{replaced} cells from the kit, abstracts of {', '.join(kept) or 'none'}")
