#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# view_faults.py : hand-off views with one fault in six of them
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
faulty = {"odu_cae.lef", "odu_cae_ff.lib", "odu_cae_pg.v", "odu_cae_tt.spef", "odu_cae_shift.sdc", "odu_cae.gds"}
for path in source.iterdir():
    if path.name not in faulty and path.name != "logs":
        (target / path.name).symlink_to(path.resolve())

# The abstract loses the pin of intake0_valid.
lef = (source / "odu_cae.lef").read_text()
lef, count = re.subn(r"^  PIN intake0_valid\n.*?^  END intake0_valid\n", "", lef, flags=re.M | re.S)
if count != 1:
    fail("no pin intake0_valid in the LEF")
(target / "odu_cae.lef").write_text(lef)

# The FF model ends halfway.
model = (source / "odu_cae_ff.lib").read_text()
(target / "odu_cae_ff.lib").write_text(model[:len(model) // 2])

# The first instance of the netlist with supply pins loses its VDD.
netlist = (source / "odu_cae_pg.v").read_text()
netlist, count = re.subn(r"\.VDD\(VDD\),\s*", "", netlist, count=1)
if count != 1:
    fail("no VDD connection in the netlist with supply pins")
(target / "odu_cae_pg.v").write_text(netlist)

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

# The top cell of the GDS takes another name of the same length, in its
# STRNAME record (type 6), so that the stream stays well formed.
stream = bytearray((source / "odu_cae.gds").read_bytes())
position = renamed = 0
while position + 4 <= len(stream):
    length = int.from_bytes(stream[position:position + 2], "big")
    if length < 4:
        fail(f"GDS record of length {length} at byte {position}")
    if stream[position + 2] == 6 and stream[position + 4:position + length].rstrip(b"\0") == b"odu_cae":
        stream[position + 4:position + 11] = b"odu_cax"
        renamed += 1
    position += length
if renamed != 1:
    fail(f"{renamed} cells named odu_cae in the GDS")
(target / "odu_cae.gds").write_bytes(stream)
