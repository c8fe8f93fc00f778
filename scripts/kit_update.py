#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# kit_update.py : updated kit, derived from the installed one
# ---------------------------------------------------------------------------
import argparse
import gzip
import itertools
import re
import shutil
import sys
from collections import defaultdict
from pathlib import Path

CAPACITANCE_SCALE = 1.10
SCALED_LAYERS     = range(2, 8)
CAPACITANCE_KINDS = ("OVER", "UNDER", "OVERUNDER", "DIAGUNDER")

parser = argparse.ArgumentParser()
parser.add_argument("--out", required=True, type=Path)
parser.add_argument("--layer-rc", required=True, type=Path)
parser.add_argument("--rules", required=True, type=Path)
parser.add_argument("liberty", nargs="+", type=Path)
args = parser.parse_args()

report = []


def say(line=""):
    print(line)
    report.append(line)


def stop(message):
    sys.exit(f"kit_update: {message}")


# ===========================================================================
# Liberty functions
# ===========================================================================

def tokens(text):
    for found in re.finditer(r"\s*([A-Za-z_][\w\[\]]*|[01]|[!'*&+|^()])", text):
        yield found.group(1)
    rest = re.sub(r"\s*([A-Za-z_][\w\[\]]*|[01]|[!'*&+|^()])", "", text).strip()
    if rest:
        raise ValueError(f"unread text '{rest}' in '{text}'")


class Expression:
    """A Liberty function as nested tuples, with its input names."""

    def __init__(self, text):
        self.words = list(tokens(text))
        self.place = 0
        self.inputs = []
        self.tree = self.either()
        if self.place != len(self.words):
            raise ValueError(f"unread end of '{text}'")

    def peek(self):
        return self.words[self.place] if self.place < len(self.words) else None

    def take(self):
        self.place += 1
        return self.words[self.place - 1]

    def either(self):
        tree = self.exclusive()
        while self.peek() in ("+", "|"):
            self.take()
            tree = ("or", tree, self.exclusive())
        return tree

    def exclusive(self):
        tree = self.both()
        while self.peek() == "^":
            self.take()
            tree = ("xor", tree, self.both())
        return tree

    def both(self):
        tree = self.negated()
        while self.peek() not in (None, "+", "|", "^", ")", "'"):
            if self.peek() in ("*", "&"):
                self.take()
            tree = ("and", tree, self.negated())
        return tree

    def negated(self):
        if self.peek() == "!":
            self.take()
            return ("not", self.negated())
        word = self.take()
        if word == "(":
            tree = self.either()
            if self.take() != ")":
                raise ValueError("unbalanced parentheses")
        elif word in ("0", "1"):
            tree = ("const", word == "1")
        else:
            if word not in self.inputs:
                self.inputs.append(word)
            tree = ("pin", word)
        while self.peek() == "'":
            self.take()
            tree = ("not", tree)
        return tree

    def value(self, tree, values):
        kind = tree[0]
        if kind == "pin":
            return values[tree[1]]
        if kind == "const":
            return tree[1]
        if kind == "not":
            return not self.value(tree[1], values)
        left, right = self.value(tree[1], values), self.value(tree[2], values)
        return {"and": left and right, "or": left or right, "xor": left != right}[kind]

    def table(self):
        names = sorted(self.inputs)
        rows = []
        for bits in itertools.product((False, True), repeat=len(names)):
            rows.append(self.value(self.tree, dict(zip(names, bits))))
        return names, rows


def kind_of(function):
    """'parity' for an XOR or XNOR of all inputs, 'majority' for a
    majority of three or its complement, else None."""
    names, rows = Expression(function).table()
    count = len(names)
    if count < 2:
        return None
    bits = list(itertools.product((0, 1), repeat=count))
    parity = [sum(row) % 2 == 1 for row in bits]
    if rows == parity or rows == [not value for value in parity]:
        return "parity"
    if count == 3:
        majority = [sum(row) >= 2 for row in bits]
        if rows == majority or rows == [not value for value in majority]:
            return "majority"
    return None


# ===========================================================================
# Liberty cells
# ===========================================================================

cell_name = re.compile(r"^(?P<family>\w+?)(?P<drive>x(?:p\d+|\d+(?:p\d+)?))(?P<tag>[A-Z]*)_ASAP7_75t_(?P<vt>L|R|SL)$")
liberty_name = re.compile(r"asap7sc7p5t_(?P<kind>[A-Z]+)_(?P<vt>L|R|SL)VT_(?P<corner>SS|TT|FF)_nldm_\d+\.lib(\.gz)?$")


def drive_of(drive):
    return float(drive[1:].replace("p", "."))


def read_liberty(path):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as handle:
        return handle.read().splitlines(keepends=True)


def cells_of(lines):
    """Each cell of a library: its name, the line of its header, and what
    it is made of."""
    cells = []
    depth = 0
    current = None
    pin = None
    for number, line in enumerate(lines):
        if depth > 3:
            depth += line.count("{") - line.count("}")
            continue
        stripped = line.strip()
        if depth == 1 and (found := re.match(r'cell\s*\(\s*"?(\w+)"?\s*\)', stripped)):
            current = {"name": found.group(1), "line": number, "outputs": {}, "sequential": False,
                       "dont_use": False}
            cells.append(current)
        if current is not None:
            if depth == 2 and (found := re.match(r'pin\s*\(\s*"?(\w+)"?\s*\)', stripped)):
                pin = {"name": found.group(1), "direction": None, "function": None}
            if re.match(r"(ff|latch|ff_bank|latch_bank|statetable)\s*\(", stripped) or \
                    stripped.startswith("clock_gating_integrated_cell"):
                current["sequential"] = True
            if stripped.startswith("dont_use"):
                current["dont_use"] = True
            if pin is not None and (found := re.match(r"direction\s*:\s*(\w+)", stripped)):
                pin["direction"] = found.group(1)
            if pin is not None and (found := re.match(r'function\s*:\s*"([^"]*)"', stripped)):
                pin["function"] = found.group(1)
        depth += line.count("{") - line.count("}")
        if pin is not None and depth == 2:
            if pin["direction"] == "output":
                current["outputs"][pin["name"]] = pin["function"]
            pin = None
        if current is not None and depth == 1:
            current = None
    if depth != 0:
        raise ValueError("unbalanced braces")
    return cells


# ===========================================================================
# Cells to ban
# ===========================================================================

libraries = {}
for path in args.liberty:
    found = liberty_name.search(path.name)
    if not found:
        stop(f"{path} is not a standard cell Liberty file of the kit")
    lines = read_liberty(path)
    try:
        cells = cells_of(lines)
    except ValueError as error:
        stop(f"{path}: {error}")
    if not cells:
        stop(f"{path}: no cell read")
    libraries[path] = {"lines": lines, "cells": cells, **found.groupdict()}

corners = sorted({library["corner"] for library in libraries.values()})
for corner in corners:
    kinds = {(library["kind"], library["vt"]) for library in libraries.values() if library["corner"] == corner}
    if len(kinds) != 15:
        stop(f"corner {corner} has {len(kinds)} of the 15 cell libraries (5 kinds at L, R and SL)")

banned = defaultdict(set)
families = defaultdict(set)
adders = set()
for path, library in libraries.items():
    for cell in library["cells"]:
        name = cell["name"]
        if cell["dont_use"]:
            stop(f"{path}: {name} already has a dont_use attribute")
        if library["vt"] == "SL" and (library["kind"] == "SEQ" or cell["sequential"]):
            banned[name].add("SLVT sequential")
            continue
        if cell["sequential"]:
            continue
        try:
            kinds = {kind_of(function) for function in cell["outputs"].values() if function}
        except ValueError as error:
            stop(f"{path}: {name}: {error}")
        kinds.discard(None)
        if not kinds:
            continue
        # The full and half adders carry a majority or parity output beside
        # a second one. They are adder cells, not gates of the families that
        # the update names, and stay allowed.
        if len(cell["outputs"]) > 1:
            adders.add(name)
            continue
        found = cell_name.match(name)
        if not found:
            stop(f"{path}: cannot read the drive of {name}")
        families[(found["family"], found["tag"], found["vt"])].add((drive_of(found["drive"]), name))

for (family, tag, vt), members in families.items():
    smallest = min(members)[1]
    banned[smallest].add("smallest drive of " + family + tag)

# ===========================================================================
# Liberty of the updated kit
# ===========================================================================

library_dir = args.out / "lib"
library_dir.mkdir(parents=True, exist_ok=True)
marked = defaultdict(list)
for path, library in sorted(libraries.items()):
    target = library_dir / path.name
    if not any(cell["name"] in banned for cell in library["cells"]):
        shutil.copyfile(path, target)
        continue
    lines = list(library["lines"])
    for cell in reversed(library["cells"]):
        if cell["name"] in banned:
            header = lines[cell["line"]]
            indent = re.match(r"\s*", header).group(0) + "  "
            lines.insert(cell["line"] + 1, f"{indent}dont_use : true;\n")
            marked[library["corner"]].append(cell["name"])
    text = "".join(lines)
    if path.suffix == ".gz":
        with open(target, "wb") as raw, gzip.GzipFile(fileobj=raw, mode="wb", mtime=0, filename="") as packed:
            packed.write(text.encode())
    else:
        target.write_text(text)

say("kit_update: banned cells, kept in the Liberty with dont_use : true")
for reason in sorted({reason for reasons in banned.values() for reason in reasons}):
    names = sorted(name for name, reasons in banned.items() if reason in reasons)
    say(f"  {reason}: {len(names)}")
    for start in range(0, len(names), 4):
        say("    " + " ".join(names[start:start + 4]))
for corner in corners:
    say(f"  corner {corner}: {len(marked[corner])} cells marked in "
        f"{sum(1 for library in libraries.values() if library['corner'] == corner)} libraries")
say(f"  adder cells with a majority or parity output, left allowed: {' '.join(sorted(adders)) or 'none'}")
say(f"kit_update: {len(banned)} banned masters")
(args.out / "banned_cells.txt").write_text("".join(f"{name}\n" for name in sorted(banned)))

# ===========================================================================
# Layer RC of the estimates
# ===========================================================================

say()
say(f"kit_update: capacitance of M{SCALED_LAYERS[0]} to M{SCALED_LAYERS[-1]} times {CAPACITANCE_SCALE:.2f}")
layer_rc = []
scaled_layers = 0
scaled_wires = 0
for line in args.layer_rc.read_text().splitlines(keepends=True):
    words = line.split()
    scale = False
    if words[:1] == ["set_layer_rc"] and "-layer" in words and "-capacitance" in words:
        layer = words[words.index("-layer") + 1]
        scale = re.fullmatch(r"M(\d+)", layer) is not None and int(layer[1:]) in SCALED_LAYERS
        scaled_layers += scale
    elif words[:1] == ["set_wire_rc"] and "-capacitance" in words:
        # The averaged signal and clock values are means over the routing
        # layers, where M1 adds no capacitance, so they rise by the same
        # factor as every layer under them.
        scale = True
        scaled_wires += 1
    if scale:
        index = words.index("-capacitance") + 1
        old = float(words[index])
        words[index] = f"{old * CAPACITANCE_SCALE:.5E}"
        say(f"  setRC.tcl: {' '.join(words[:3 if words[1] == '-layer' else 2])}: {old:.5E} to {words[index]} pF/um")
        line = " ".join(words) + "\n"
    layer_rc.append(line)
if scaled_layers != len(SCALED_LAYERS) or scaled_wires != 2:
    stop(f"{args.layer_rc}: scaled {scaled_layers} layers and {scaled_wires} set_wire_rc lines, "
         f"expected {len(SCALED_LAYERS)} and 2")
(args.out / "setRC.tcl").write_text("".join(layer_rc))

# ===========================================================================
# Extraction rules
# ===========================================================================

# A table of wires on layer N starts 'Metal N KIND ...' and its rows after
# 'DIST count' read spacing, coupling capacitance, fringe capacitance and
# resistance. RESOVER tables hold resistance alone and stay as they are.
rules = []
table = None
tables = defaultdict(int)
rows = defaultdict(int)
for number, line in enumerate(args.rules.read_text().splitlines(keepends=True), 1):
    words = line.split()
    if words[:1] == ["Metal"] and len(words) >= 3:
        kind = "OVERUNDER" if words[2] == "OVER" and "UNDER" in words[3:] else words[2]
        table = (int(words[1]), kind)
    elif words[:2] == ["END", "DIST"]:
        pass
    elif words[:1] == ["DIST"]:
        if table and table[0] in SCALED_LAYERS and table[1] in CAPACITANCE_KINDS:
            tables[table] += 1
    elif table and table[0] in SCALED_LAYERS and table[1] in CAPACITANCE_KINDS \
            and re.fullmatch(r"[-+0-9.eE]+( [-+0-9.eE]+){3}", " ".join(words)):
        words[1] = f"{float(words[1]) * CAPACITANCE_SCALE:g}"
        words[2] = f"{float(words[2]) * CAPACITANCE_SCALE:g}"
        line = " ".join(words) + "\n"
        rows[table] += 1
    elif table and table[0] in SCALED_LAYERS and table[1] in CAPACITANCE_KINDS and words \
            and re.match(r"[-+0-9.]", words[0]):
        stop(f"{args.rules}:{number}: unparsed row '{line.strip()}'")
    rules.append(line)
(args.out / "rcx_patterns.rules").write_text("".join(rules))

for layer in SCALED_LAYERS:
    counts = ", ".join(f"{kind} {tables[(layer, kind)]} tables {rows[(layer, kind)]} rows"
                       for kind in CAPACITANCE_KINDS)
    say(f"  rcx_patterns.rules: M{layer}: {counts}")
    if not rows[(layer, "OVER")]:
        stop(f"{args.rules}: no OVER row scaled on M{layer}")
say(f"  rcx_patterns.rules: {sum(rows.values())} rows scaled in {sum(tables.values())} tables, "
    "coupling and fringe columns; spacing, resistance, RESOVER tables, M1, M8 to M10 unchanged")
say("kit_update: LEF, GDS and macro views unchanged")

(args.out / "kit_update.txt").write_text("\n".join(report) + "\n")
