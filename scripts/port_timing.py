#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# port_timing.py : port times of the Liberty models against the budgets
# ---------------------------------------------------------------------------
import argparse
import re
import sys
from pathlib import Path

# The model's tables are read at ideal transitions, as the model was
# written, and at the output load of the constraints (fF).
TRANSITION = 0.0
LOAD = 5.0

INTERFACES = {
    "intake": r"intake\d_",
    "cmd": r"cmd\d_",
    "bwd": r"bwd_",
    "apb": r"apb_p(?!clk$|resetn$)",
}


def fail(message):
    print(f"port_timing: FAIL {message}")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("--dir", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--corners", nargs="+", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()
view_dir = Path(args.dir)

# ===========================================================================
# Liberty groups
# ===========================================================================

token = re.compile(r'\s*(?:(/\*.*?\*/)|("(?:[^"\\]|\\.)*")|([{}();:,])|(\\\n)|([^\s{}();:,"]+))', re.S)


def tokens(text):
    position = 0
    while position < len(text):
        found = token.match(text, position)
        if not found or found.end() == position:
            if text[position:].strip():
                fail(f"unparsed Liberty text at '{text[position:position + 40]}'")
            return
        position = found.end()
        comment, string, mark, _, word = found.groups()
        if string is not None:
            yield string[1:-1]
        elif mark is not None:
            yield mark
        elif word is not None:
            yield word


def parse_group(stream):
    """Read statements up to the closing brace: (attributes, [(name, args, group)])."""
    attributes, groups = {}, []
    for name in stream:
        if name == "}":
            return attributes, groups
        mark = next(stream)
        if mark == ":":
            value = []
            for word in stream:
                if word == ";":
                    break
                value.append(word)
            attributes[name] = " ".join(value)
            continue
        if mark != "(":
            fail(f"unexpected '{mark}' after '{name}'")
        values = []
        for word in stream:
            if word == ")":
                break
            if word != ",":
                values.append(word)
        following = next(stream)
        if following == "{":
            groups.append((name, values, parse_group(stream)))
        elif following == ";":
            attributes.setdefault(name, []).append(values)
        else:
            fail(f"unexpected '{following}' after '{name}(...)'")
    return attributes, groups


def read_library(path):
    try:
        stream = tokens(path.read_text())
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    _, groups = parse_group(iter(stream))
    if not groups or groups[0][0] != "library":
        fail(f"{path} holds no library")
    return groups[0][2]


def numbers(text):
    return [float(value) for value in text.split(",")]


def interpolate(axis, point):
    """Index pair and weight for a point on an axis, held to its ends."""
    if len(axis) == 1 or point <= axis[0]:
        return 0, 0, 0.0
    for index in range(1, len(axis)):
        if point <= axis[index]:
            return index - 1, index, (point - axis[index - 1]) / (axis[index] - axis[index - 1])
    return len(axis) - 1, len(axis) - 1, 0.0


def table_value(templates, table, point):
    template, attributes = table
    variables, axes = templates[template]
    axes = [attributes[key][0][0] for key in ("index_1", "index_2") if key in attributes] or axes
    axes = [numbers(axis) if isinstance(axis, str) else axis for axis in axes]
    matrix = [numbers(row) for row in attributes["values"][0]]
    if len(variables) == 1:
        matrix = [[value] for value in matrix[0]]
        variables, axes = variables + [None], axes[:1] + [[0.0]]
    first = interpolate(axes[0], point[variables[0]])
    second = interpolate(axes[1], point.get(variables[1], 0.0))
    value = 0.0
    for row, row_weight in ((first[0], 1 - first[2]), (first[1], first[2])):
        for column, column_weight in ((second[0], 1 - second[2]), (second[1], second[2])):
            value += row_weight * column_weight * matrix[row][column]
    return value


# ===========================================================================
# Budgets from the functional constraints
# ===========================================================================

sdc = (view_dir / f"{args.top}_func.sdc").read_text()
periods = {name: float(period) for name, period in
           re.findall(r"^create_clock -name (\S+) -period (\S+)", sdc, re.M)}
uncertainty = {(side, name): float(value) for side, value, name in
               re.findall(r"^set_clock_uncertainty -(setup|hold) (\S+) (\S+)$", sdc, re.M)}
external = {}
for kind, value, clock, side, port in re.findall(
        r"^set_(input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\] -(max|min) .*\[get_ports \{(\S+)\}\]$",
        sdc, re.M):
    if side == "max":
        external[port] = (kind, float(value), clock)
if not periods or not external:
    fail(f"no clocks or port delays in {args.top}_func.sdc")

budgets = {}
for interface, pattern in INTERFACES.items():
    members = {port: entry for port, entry in external.items() if re.match(pattern, port)}
    if not members:
        fail(f"no port delays for {interface}")
    delays = {value for _, value, _ in members.values()}
    clocks = {clock for _, _, clock in members.values()}
    if len(delays) != 1 or len(clocks) != 1:
        fail(f"{interface} ports have delays {sorted(delays)} on clocks {sorted(clocks)}")
    delay, clock = delays.pop(), clocks.pop()
    budgets[interface] = {"clock": clock, "external": delay,
                          "inside": periods[clock] - delay - uncertainty[("setup", clock)],
                          "hold_uncertainty": uncertainty[("hold", clock)], "ports": set(members)}

# ===========================================================================
# Port times of each model
# ===========================================================================

rows = []
for corner in args.corners:
    reference = {}
    for line in (view_dir / "work" / f"clock_reference_{corner}.rpt").read_text().splitlines():
        clock, _, early, late, _ = line.split()
        reference[clock] = (float(early), float(late))

    arrivals = {}
    for line in (view_dir / "work" / f"port_arrivals_{corner}.rpt").read_text().splitlines():
        port, early, late = line.split()
        arrivals[port] = (float(early), float(late))

    library_attributes, groups = read_library(view_dir / f"{args.top}_{corner}.lib")
    templates = {}
    for name, values, (attributes, _) in groups:
        if name == "lu_table_template":
            variables = [attributes[key] for key in ("variable_1", "variable_2") if key in attributes]
            axes = [numbers(attributes[key][0][0]) for key in ("index_1", "index_2") if key in attributes]
            templates[values[0]] = (variables, axes)
    cells = [group for name, values, group in groups if name == "cell" and values == [args.top]]
    if not cells:
        fail(f"no cell {args.top} in {args.top}_{corner}.lib")

    pins = {}
    pending = list(cells[0][1])
    while pending:
        name, values, (attributes, subgroups) = pending.pop()
        if name == "bus":
            pending.extend(subgroups)
        elif name == "pin":
            pins[values[0]] = (attributes, subgroups)

    point = {"related_pin_transition": TRANSITION, "constrained_pin_transition": TRANSITION,
             "input_net_transition": TRANSITION, "total_output_net_capacitance": LOAD}
    for interface, budget in budgets.items():
        clock = budget["clock"]
        figures = {"setup": [], "hold": [], "late": [], "early": []}
        for port in budget["ports"]:
            if port not in pins:
                fail(f"{port} is not a pin of the {corner} model")
            for name, _, (attributes, subgroups) in pins[port][1]:
                if name != "timing" or attributes.get("related_pin") != clock:
                    continue
                tables = [table_value(templates, (values[0], table[0]), point)
                          for kind, values, table in subgroups
                          if kind in ("rise_constraint", "fall_constraint", "cell_rise", "cell_fall")]
                kind = attributes.get("timing_type")
                if kind == "setup_rising":
                    figures["setup"].append(max(tables))
                elif kind == "hold_rising":
                    figures["hold"].append(max(tables))
                elif kind == "rising_edge" and "sdf_cond" in attributes:
                    figures["early"].append(min(tables))
                elif kind == "rising_edge":
                    figures["late"].append(max(tables))
        for figure, values in figures.items():
            if not values:
                fail(f"no {figure} arc on the {interface} ports of the {corner} model")
        timed = [arrivals[port] for port in budget["ports"] if port in arrivals]
        if not timed:
            fail(f"no arrival at the {interface} outputs of the block at {corner}")
        early, late = reference[clock]
        setup, hold = max(figures["setup"]), max(figures["hold"])
        late_out, early_out = max(figures["late"]), min(figures["early"])
        block_late, block_early = max(entry[1] for entry in timed), min(entry[0] for entry in timed)
        # The model's clock-to-output arcs carry no derate, which the chip adds,
        # so the outputs are set against the budget with the block's arrivals.
        rows.append((interface, corner, setup, hold, late_out, early_out, block_late, block_early, early, late,
                     setup + late, block_late - early, budget["inside"],
                     early - hold - budget["hold_uncertainty"], block_early - late - budget["hold_uncertainty"]))

# ===========================================================================
# Report
# ===========================================================================

header = ("interface", "corner", "setup", "hold", "out_max", "out_min", "block_max", "block_min",
          "ref_early", "ref_late", "used_in", "used_out", "inside", "hold_in", "hold_out")
lines = [f"# ps; model times at {TRANSITION:g} ps transitions and {LOAD:g} fF; block = the block's own output "
         f"arrivals; used = time against the reference register, inputs from the model and outputs from the "
         f"block; inside = period - external delay - setup uncertainty",
         " ".join(f"{title:>9}" for title in header)]
for row in rows:
    lines.append(" ".join([f"{row[0]:>9}", f"{row[1]:>9}"] + [f"{value:9.1f}" for value in row[2:]]))
over = [row for row in rows if row[10] > row[12] or row[11] > row[12] or row[13] < 0 or row[14] < 0]
short = max(row[6] - row[4] for row in rows)
lines.append(f"port_timing: {len(rows)} interface and corner pairs, {len(over)} beyond the budget, "
             f"underated model output delays up to {short:.1f} ps short of the block's")
Path(args.out).write_text("\n".join(lines) + "\n")
print("\n".join(lines))
