#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# spare_table.py : spares used by a metal ECO, and spares left
# ---------------------------------------------------------------------------

import argparse
import collections
import re
import sys


def read_def(path):
    """Placed instances and the instances on each net of a DEF"""
    units = 1000
    place = {}
    nets = collections.defaultdict(set)
    section = None
    net = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS" and len(words) > 3:
            units = int(words[3])
        if words[0] in ("COMPONENTS", "NETS", "SPECIALNETS") and len(words) > 1:
            section = words[0]
            continue
        if words[0] == "END":
            section = None
            continue
        if section == "COMPONENTS" and words[0] == "-":
            match = re.search(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if match:
                place[words[1].replace("\\", "")] = (words[2], int(match.group(1)) / units, int(match.group(2)) / units)
        elif section == "NETS":
            if words[0] == "-":
                net = words[1]
            for instance, _ in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", line.split("+")[0]):
                if net is not None and instance != "PIN":
                    nets[net].add(instance.replace("\\", ""))
    return place, nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="DEF after the ECO")
    parser.add_argument("--spares", required=True, help="spares_used.tsv of the ECO")
    parser.add_argument("--clusters", required=True, help="spares.rpt of the base layout")
    args = parser.parse_args()

    place, nets = read_def(args.def_file)

    # Unit of each cluster, as the reserve's report gives it
    unit_of = {}
    in_table = False
    for line in open(args.clusters):
        words = line.split()
        if words[:2] == ["cluster", "unit"]:
            in_table = True
            continue
        if in_table and len(words) >= 2 and not words[0].startswith("total"):
            unit_of[words[0]] = words[1]
    if not unit_of:
        sys.exit("spare_table: no clusters in the reserve's report")

    def cluster(name):
        match = re.fullmatch(r"spare_(.+)_([a-z0-9]+)_\d+", name)
        if not match or match.group(1) not in unit_of:
            sys.exit(f"spare_table: spare {name} names no cluster of the reserve")
        return match.group(1)

    used = []
    for line in open(args.spares):
        if line.startswith("#") or not line.strip():
            continue
        spare, master, _, _, use = line.rstrip("\n").split("\t")
        used.append((spare, master, use))

    nets_of = collections.defaultdict(set)
    for net, members in nets.items():
        for member in members:
            nets_of[member].add(net)

    # Used spares with the nearest base cell on their nets
    print(f"{'spare':36s} {'kind':22s} {'cluster':16s} {'unit':28s} {'use':40s} {'base cell':40s} {'um':>6s}")
    for spare, master, use in used:
        _, x, y = place[spare]
        best = None
        for net in nets_of[spare]:
            for member in nets[net]:
                if member.startswith("spare_") or member not in place:
                    continue
                _, bx, by = place[member]
                distance = abs(bx - x) + abs(by - y)
                if best is None or distance < best[0]:
                    best = (distance, member)
        where = cluster(spare)
        nearest = f"{best[1]:40s} {best[0]:6.1f}" if best else f"{'(patch cells only)':40s} {'-':>6s}"
        print(f"{spare:36s} {master:22s} {where:16s} {unit_of[where]:28s} {use[:40]:40s} {nearest}")

    # Spares left in each cluster, by kind
    taken = {spare for spare, _, _ in used}
    left = collections.defaultdict(collections.Counter)
    total = collections.Counter()
    for name, (master, _, _) in place.items():
        if not name.startswith("spare_") or "_tie_" in name:
            continue
        where = cluster(name)
        total[where] += 1
        if name not in taken:
            left[where][master.split("_ASAP7")[0]] += 1
    print()
    print(f"{'cluster':16s} {'unit':28s} {'reserve':>7s} {'used':>5s} {'left':>5s}  left by kind")
    for where in sorted(total, key=lambda name: -total[name]):
        kinds = " ".join(f"{kind} {count}" for kind, count in sorted(left[where].items()))
        count_left = sum(left[where].values())
        print(f"{where:16s} {unit_of[where]:28s} {total[where]:7d} {total[where] - count_left:5d} {count_left:5d}  {kinds}")
    print(f"{'total':45s} {sum(total.values()):7d} {len(taken):5d} {sum(total.values()) - len(taken):5d}")


if __name__ == "__main__":
    main()
