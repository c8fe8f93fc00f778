#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# change_list.py : cells and nets that an ECO changed
# ---------------------------------------------------------------------------
import argparse
import hashlib
import re
import sys
from pathlib import Path

FILL = re.compile(r"FILLER\w*_ASAP7_75t_(L|R|SL)$")
CELL = re.compile(r"^(?P<family>.*)x(?P<drive>p?\d+(?:p\d+)?)(?P<tag>[A-Z]*)_ASAP7_75t_(?P<vt>L|R|SL)$")


def statements(lines, start):
    """The statements of a DEF section, each joined into one string."""
    text = []
    for line in lines:
        words = line.split()
        if words[:2] == ["END", start]:
            return
        text.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(text)
            text = []
    raise ValueError(f"no END {start}")


def read_def(path):
    """Die, components, pins and nets of a DEF file. A net keeps its pins
    and a digest of its wiring, whose segments are sorted."""
    design = {"die": None, "cells": {}, "pins": {}, "nets": {}, "special": {}}
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if words[:1] == ["DIEAREA"]:
                design["die"] = " ".join(words[1:]).rstrip(" ;")
            elif words[:1] == ["COMPONENTS"]:
                for text in statements(lines, "COMPONENTS"):
                    found = re.match(r"- (\S+) (\S+) .*\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text)
                    if not found:
                        raise ValueError(f"unread component '{text[:80]}'")
                    name, master, x, y, orient = found.groups()
                    design["cells"][name] = (master, int(x), int(y), orient)
            elif words[:1] == ["PINS"]:
                for text in statements(lines, "PINS"):
                    design["pins"][text.split()[1]] = text
            elif words[:1] in (["SPECIALNETS"], ["NETS"]):
                section = "special" if words[0] == "SPECIALNETS" else "nets"
                for text in statements(lines, words[0]):
                    name = text.split()[1]
                    head, _, wiring = text.partition(" + ")
                    pins = frozenset(re.findall(r"\( (\S+) (\S+) \)", head))
                    segments = re.split(r" NEW | \+ (?:ROUTED|FIXED|COVER|NOSHIELD) ", " + " + wiring)
                    digest = hashlib.sha1("\n".join(sorted(segments)).encode()).hexdigest()
                    design[section][name] = (pins, digest)
    for part in ("cells", "pins", "nets"):
        if not design[part]:
            raise ValueError(f"no {part} read from {path}")
    if design["die"] is None:
        raise ValueError(f"no DIEAREA in {path}")
    return design


def change_of(first, second):
    """swapped (threshold only), resized (drive) or remapped."""
    first_cell, second_cell = CELL.match(first), CELL.match(second)
    if re.sub(r"_ASAP7_75t_(L|R|SL)$", "", first) == re.sub(r"_ASAP7_75t_(L|R|SL)$", "", second):
        return "swapped"
    if first_cell and second_cell and (first_cell["family"], first_cell["tag"]) == \
            (second_cell["family"], second_cell["tag"]):
        return "resized"
    return "remapped"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        start, final = read_def(args.start), read_def(args.final)
    except (OSError, ValueError) as error:
        sys.exit(f"change_list: {error}")

    # =======================================================================
    # Cells
    # =======================================================================

    def kept(cells):
        return {name: cell for name, cell in cells.items() if not FILL.match(cell[0])}

    before, after = kept(start["cells"]), kept(final["cells"])
    changes = {"swapped": [], "resized": [], "remapped": [], "added": [], "removed": [], "moved": []}
    for name in sorted(before.keys() | after.keys()):
        if name not in after:
            changes["removed"].append(f"{name} {before[name][0]}")
            continue
        if name not in before:
            changes["added"].append(f"{name} {after[name][0]}")
            continue
        (old_master, old_x, old_y, old_orient), (new_master, new_x, new_y, new_orient) = before[name], after[name]
        if old_master != new_master:
            changes[change_of(old_master, new_master)].append(f"{name} {old_master} {new_master}")
        if (old_x, old_y, old_orient) != (new_x, new_y, new_orient):
            changes["moved"].append(f"{name} ({old_x / 1000:.3f} {old_y / 1000:.3f}) {old_orient} "
                                    f"({new_x / 1000:.3f} {new_y / 1000:.3f}) {new_orient}")

    # =======================================================================
    # Nets
    # =======================================================================

    nets = {"rerouted": [], "added": [], "removed": []}
    for name in sorted(start["nets"].keys() | final["nets"].keys()):
        if name not in final["nets"]:
            nets["removed"].append(name)
        elif name not in start["nets"]:
            nets["added"].append(name)
        elif start["nets"][name] != final["nets"][name]:
            pins_changed = start["nets"][name][0] != final["nets"][name][0]
            nets["rerouted"].append(f"{name}{' pins' if pins_changed else ''}")
    supply = [name for name in start["special"] if start["special"][name][1] != final["special"].get(name, (0, 0))[1]]

    fill_before = len(start["cells"]) - len(before)
    fill_after = len(final["cells"]) - len(after)
    lines = [f"# Generated by scripts/change_list.py from {args.start} and {args.final}", ""]
    totals = ["Totals"]
    for kind, entries in changes.items():
        totals.append(f"  cells {kind:<15} {len(entries):>7}")
    for kind, entries in nets.items():
        totals.append(f"  nets {kind:<16} {len(entries):>7}")
    totals.append(f"  supply nets rewired  {len(supply):>7}")
    totals.append(f"  fill cells before    {fill_before:>7}")
    totals.append(f"  fill cells after     {fill_after:>7}")
    lines += totals
    headings = {
        "swapped": "Cells swapped to another threshold: instance, old master, new master",
        "resized": "Cells resized: instance, old master, new master",
        "remapped": "Cells remapped: instance, old master, new master",
        "added": "Cells added: instance, master",
        "removed": "Cells removed: instance, master",
        "moved": "Cells moved: instance, old place (um) and orientation, new place and orientation",
    }
    for kind, heading in headings.items():
        lines += ["", heading] + [f"  {entry}" for entry in changes[kind]]
    lines += ["", "Nets rerouted, with 'pins' where their pins changed"]
    lines += [f"  {entry}" for entry in nets["rerouted"]]
    lines += ["", "Nets added and routed"] + [f"  {name}" for name in nets["added"]]
    lines += ["", "Nets removed"] + [f"  {name}" for name in nets["removed"]]
    Path(args.out).write_text("\n".join(lines) + "\n")
    print("\n".join(totals))


if __name__ == "__main__":
    main()
