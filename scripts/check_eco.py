#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# check_eco.py : ECO targets on the final DEF against the frozen one
# ---------------------------------------------------------------------------
import argparse
import json
import re
import sys
from collections import Counter
from pathlib import Path

from change_list import FILL, read_def

SLVT_LIMIT = 0.28

parser = argparse.ArgumentParser()
parser.add_argument("--start", help="layout before the ECO; without it only the cells are judged")
parser.add_argument("--final", required=True)
parser.add_argument("--banned", required=True)
parser.add_argument("--design", required=True)
args = parser.parse_args()

results = []


def verdict(passed, message):
    results.append(passed)
    print(f"check_eco: {'PASS' if passed else 'FAIL'} {message}")


try:
    start = read_def(args.start) if args.start else None
    final = read_def(args.final)
    banned = set(Path(args.banned).read_text().split())
    macros = set(json.loads(Path(args.design).read_text())["macros"])
except (OSError, KeyError, ValueError) as error:
    print(f"check_eco: FAIL cannot read the inputs: {error}")
    sys.exit(1)
if not banned:
    print(f"check_eco: FAIL {args.banned} lists no cell")
    sys.exit(1)

# ===========================================================================
# Banned cells
# ===========================================================================

left = Counter(cell[0] for cell in final["cells"].values() if cell[0] in banned)
verdict(not left, f"banned cells: {sum(left.values())} left"
        + (f" ({', '.join(f'{master} {count}' for master, count in sorted(left.items()))})" if left else ""))

# ===========================================================================
# Macros, ports and outline
# ===========================================================================

def placed_macros(design):
    return {name: cell for name, cell in design["cells"].items() if cell[0] in macros}


if start:
    start_macros, final_macros = placed_macros(start), placed_macros(final)
    moved = sorted(name for name in start_macros.keys() | final_macros.keys()
                   if start_macros.get(name) != final_macros.get(name))
    verdict(start_macros and not moved, f"macros: {len(start_macros)} in the start, "
            f"{len(moved)} moved, turned or missing" + (f" ({', '.join(moved[:5])})" if moved else ""))

    changed = sorted(name for name in start["pins"].keys() | final["pins"].keys()
                     if start["pins"].get(name) != final["pins"].get(name))
    verdict(not changed, f"ports: {len(start['pins'])} in the start, {len(changed)} changed"
            + (f" ({', '.join(changed[:5])})" if changed else ""))

    verdict(start["die"] == final["die"], f"outline: {final['die']}")

# ===========================================================================
# Thresholds
# ===========================================================================

counts = Counter()
for master, *_ in final["cells"].values():
    found = re.search(r"_ASAP7_75t_(L|R|SL)$", master)
    if found and not FILL.match(master) and not master.startswith(("TAPCELL", "DECAP")):
        counts[found.group(1)] += 1
cells = sum(counts.values())
share = counts["SL"] / cells if cells else 1.0
verdict(cells > 0 and share <= SLVT_LIMIT, f"SLVT share {100 * share:.1f}% of {cells:,} cells "
        f"(limit {100 * SLVT_LIMIT:.0f}%)")

print(f"check_eco: {sum(results)} passed, {len(results) - sum(results)} failed")
sys.exit(0 if all(results) else 1)
