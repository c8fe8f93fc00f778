#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# view_faults.py : views with a lost pin, net and port
# ---------------------------------------------------------------------------
import re
import shutil
import sys
from pathlib import Path

if len(sys.argv) != 3:
    sys.exit("usage: view_faults.py VIEW_FOLDER OUTPUT_FOLDER")
source, target = Path(sys.argv[1]), Path(sys.argv[2])
if target.exists():
    shutil.rmtree(target)
target.mkdir(parents=True)


def fail(message):
    sys.exit(f"view_faults.py: {message}")


# The faulty views are written anew, the rest are links to the originals.
faulty = {"odu_cae.lef", "odu_cae_tt.spef", "odu_cae_shift.sdc"}
for path in source.iterdir():
    if path.name not in faulty and path.name != "logs":
        (target / path.name).symlink_to(path.resolve())

# The abstract loses the pin of intake0_valid.
lef = (source / "odu_cae.lef").read_text()
lef, count = re.subn(r"^  PIN intake0_valid\n.*?^  END intake0_valid\n", "", lef, flags=re.M | re.S)
if count != 1:
    fail("no pin intake0_valid in the LEF")
(target / "odu_cae.lef").write_text(lef)

# The TT parasitics name the first net of the map after no net of the design.
spef = (source / "odu_cae_tt.spef").read_text()
spef, count = re.subn(r"^\*1 \S+$", "*1 lost_net", spef, count=1, flags=re.M)
if count != 1:
    fail("no net *1 in the name map of the TT SPEF")
(target / "odu_cae_tt.spef").write_text(spef)

# The shift constraints name a port that the block does not have.
sdc = (source / "odu_cae_shift.sdc").read_text()
sdc, count = re.subn(r"\[get_ports \{intake0_valid\}\]", "[get_ports {intake0_vald}]", sdc, count=1)
if count != 1:
    fail("no delay on intake0_valid in the shift SDC")
(target / "odu_cae_shift.sdc").write_text(sdc)
