#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# power_breakdown.py : sign-off power by class, unit and clock gate
# ---------------------------------------------------------------------------
import argparse
import json
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parent.parent
TOLERANCE_MW = 0.05

FLOP = re.compile(r"(DFF|SDF|ASYNC|DHL|DLL)")
GATE = re.compile(r"ICG")
MACRO = re.compile(r"(fakeram|fakeregfile)")
REPEATER = re.compile(r"(BUF|INV|CKINV|HB)")
TIE = re.compile(r"TIE(LO|HI)")
CLOCK_PIN = re.compile(r"CLK|[a-z]*clk")

UNITS = [
    (r"g_tile\[", "tiles"), (r"g_mid\[", "mid"), (r"g_lane\[", "sweep lanes"),
    (r"g_intake\[", "intake FIFOs"), (r"u_event_queue$", "event queue"),
    (r"u_bank_scheduler$", "bank scheduler"), (r"u_counter_bank$", "counters"),
    (r"u_backward_port$", "backward port"), (r"u_sweep_sequencer$", "sweep sequencer"),
    (r"u_ho_state$", "high-order state"), (r"(u_apb_|u_indirect_access$)", "APB"),
    (r"u_event_merge$", "event merge"),
]

parser = argparse.ArgumentParser()
parser.add_argument("folder", type=Path, help="sign-off output folder")
parser.add_argument("--config", type=Path, help="sign-off configuration (default signoff/<name>.toml)")
parser.add_argument("--rst", action="store_true", help="reStructuredText simple tables")
parser.add_argument("--detail", action="store_true", help="one row for every clock gate")
args = parser.parse_args()


def stop(message):
    print(f"power_breakdown: FAIL {message}", file=sys.stderr)
    sys.exit(1)


def read(path):
    try:
        return path.read_text()
    except OSError as error:
        stop(f"cannot read {path}: {error}")


# ===========================================================================
# Inputs
# ===========================================================================

try:
    report = json.loads(read(args.folder / "report.json"))
    name, figures = report["name"], report["figures"]
    report_mw = {key: float(figures[key]) for key in ("power_mw", "macro_power_mw", "clock_power_mw")}
except (ValueError, KeyError, TypeError) as error:
    stop(f"report.json lacks {error}")

config_path = args.config or REPOSITORY / "signoff" / f"{name}.toml"
macro_spec = {}
try:
    config = tomllib.loads(read(config_path))
    for path in [*config.get("include", []), None]:
        part = tomllib.loads(read(REPOSITORY / path)) if path else config
        macro_spec.update(part.get("power", {}).get("macro_mw", {}))
except tomllib.TOMLDecodeError as error:
    stop(f"sign-off configuration: {error}")

power = {}
table = read(args.folder / "power/instances.tsv").splitlines()
if not table or table[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
    stop("power/instances.tsv has no header")
for number, line in enumerate(table[1:], 2):
    fields = line.split("\t")
    try:
        internal, switching, leakage, total = map(float, fields[2:])
        if abs(internal + switching + leakage - total) > 1e-6 * abs(total) + 1e-15:
            raise ValueError
        power[fields[0]] = (fields[1].split("_ASAP7")[0], total * 1e3)
    except ValueError:
        stop(f"power/instances.tsv line {number} unparsed: {line!r}")

activity = {}
setting = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
for number, line in enumerate(read(args.folder / "activity/activity.tcl").splitlines(), 1):
    if line.startswith("foreach"):
        break
    found = setting.match(line)
    if not found:
        stop(f"activity/activity.tcl line {number} unparsed: {line!r}")
    activity[found[1].replace("\\", "")] = float(found[3])
else:
    stop("activity/activity.tcl ends before its foreach loop")

# ===========================================================================
# Netlist connectivity
# ===========================================================================

# The simulated netlist has its clock buffers folded into the nets, so the
# routed one gives the clock tree and the pins of the ICGs.
cells, pins, driver = {}, {}, {}
text = read(args.folder / "layout/final.v")
statement = re.compile(r"^ (\w+) +(\\\S+|\w+) *\((.*?)\);$", re.M | re.S)
for found in statement.finditer(text):
    cell, instance = found[1], found[2].lstrip("\\")
    if cell in ("input", "output", "inout", "wire", "assign"):
        continue
    cells[instance] = cell
    pins[instance] = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", found[3])}
    for pin in ("Y", "GCLK", "L", "H"):
        if pin in pins[instance]:
            driver[pins[instance][pin]] = instance
if not cells:
    stop("layout/final.v holds no instances")
for instance, cell in cells.items():
    if instance not in power and not cell.startswith(("FILLER", "TAPCELL", "DECAP")):
        stop(f"power/instances.tsv has no row for {instance}")

# Walk each clock pin back to the port, so every repeater passed is part of
# the clock tree and the first ICG met is the gate of that pin.
clock_tree, gate_of = set(), {}


def gate_above(net):
    if net in gate_of:
        return gate_of[net]
    source, gate = driver.get(net), None
    if source and REPEATER.match(cells[source]):
        clock_tree.add(source)
        gate = gate_above(pins[source]["A"])
    elif source and GATE.match(cells[source]):
        gate = source
    gate_of[net] = gate
    return gate


sinks = [(instance, pin) for instance, cell in cells.items()
         if FLOP.match(cell) or GATE.match(cell) or MACRO.match(cell)
         for pin in pins[instance] if CLOCK_PIN.fullmatch(pin)]
for instance, pin in sinks:
    gate_above(pins[instance][pin])

# ===========================================================================
# Classes and units
# ===========================================================================


def kind(instance, cell):
    if instance in clock_tree:
        return "clock tree"
    for pattern, label in ((FLOP, "flops"), (GATE, "clock gates"), (MACRO, "macros")):
        if pattern.match(cell):
            return label
    return "other"


def unit(instance):
    if instance in clock_tree:
        return "clock tree"
    if instance.startswith("spare_"):
        return "spares"
    if "." not in instance:
        return "top-level"
    first = instance.split(".")[0]
    return next((label for pattern, label in UNITS if re.match(pattern, first)), first)


classes, units = defaultdict(float), defaultdict(lambda: defaultdict(float))
spec_mw = 0.0
for instance, (cell, milliwatts) in power.items():
    label = kind(instance, cell)
    classes[label] += milliwatts
    if label == "macros":
        if cell not in macro_spec:
            stop(f"the configuration has no power.macro_mw.{cell}")
        spec_mw += macro_spec[cell]
    sums = units[unit(instance)]
    sums[label if label in ("flops", "macros") else "other"] += milliwatts
    if label == "flops":
        sums["count"] += 1
        sums["gated"] += bool(gate_of.get(pins.get(instance, {}).get("CLK")))

# ===========================================================================
# Tables
# ===========================================================================


def show(title, header, rows):
    widths = [max(len(str(row[column])) for row in [header, *rows]) for column in range(len(header))]
    align = [str.ljust] + [str.rjust] * (len(header) - 1)

    def line(row):
        return "  ".join(align[column](str(value), widths[column]) for column, value in enumerate(row)).rstrip()

    rule = "  ".join("=" * width for width in widths)
    print(f"{title}\n{'=' * len(title)}\n" if args.rst else f"{title}\n")
    body = [line(header), rule if args.rst else line(["-" * width for width in widths])]
    body += [line(row) for row in rows]
    print("\n".join([rule, *body, rule] if args.rst else body) + "\n")


def mw(value):
    return f"{value:.2f}"


total_mw = sum(classes.values()) + spec_mw
rows = [["SRAM macros, specification", mw(spec_mw)], ["SRAM macros, Liberty", mw(classes["macros"])],
        ["flops", mw(classes["flops"])], ["clock-tree buffers", mw(classes["clock tree"])],
        ["clock gates", mw(classes["clock gates"])], ["other cells", mw(classes["other"])],
        ["total", mw(total_mw)], ["total in report.json", mw(report_mw["power_mw"])],
        ["SRAM macros in report.json", mw(report_mw["macro_power_mw"])],
        ["clock network in report.json", mw(report_mw["clock_power_mw"])]]
show(f"Power of {name} by class", ["class", "mW"], rows)

order = [label for _, label in UNITS] + sorted(set(units) - {label for _, label in UNITS}
                                                - {"top-level", "clock tree", "spares"})
order += ["top-level", "clock tree", "spares"]
rows = []
for label in [label for label in order if label in units]:
    sums = units[label]
    rows.append([label, int(sums["count"]), int(sums["gated"]), mw(sums["flops"]), mw(sums["macros"]),
                 mw(sums["other"]), mw(sums["flops"] + sums["macros"] + sums["other"])])
rows.append(["total", sum(row[1] for row in rows), sum(row[2] for row in rows), mw(classes["flops"]),
             mw(classes["macros"]), mw(total_mw - spec_mw - classes["flops"] - classes["macros"]),
             mw(total_mw - spec_mw)])
show(f"Power of {name} by unit, Liberty only",
     ["unit", "flops", "gated", "flop mW", "macro mW", "other mW", "total mW"], rows)

behind = defaultdict(lambda: [0, 0])
behind_units = defaultdict(lambda: defaultdict(int))
for instance, pin in sinks:
    gate = gate_of[pins[instance][pin]]
    if gate and not GATE.match(cells[instance]):
        behind[gate][bool(MACRO.match(cells[instance]))] += 1
        behind_units[gate][unit(instance)] += 1


# Gates of synthesis have flat names, so they take the unit of most of
# their registers.
def gate_unit(gate):
    if "." in gate or not behind_units[gate]:
        return unit(gate)
    return max(behind_units[gate].items(), key=lambda item: (item[1], item[0]))[0]

groups = defaultdict(list)
for gate in sorted(instance for instance, cell in cells.items() if GATE.match(cell)):
    try:
        enable, scan = pins[gate]["ENA"], pins[gate]["SE"]
        enable_duty = activity[f"{gate}.ENA"]
        scan_duty = "tied" if TIE.match(cells.get(driver.get(scan), "")) else activity[f"{gate}.SE"]
    except KeyError as error:
        stop(f"no connection or activity for the pin {error} of {gate}")
    if args.detail:
        key = gate
    elif "." in gate:
        key = re.sub(r"\[\d+\]", "[*]", gate)
    else:
        key = f"{gate_unit(gate)}, gates of synthesis"
    groups[key].append((gate, enable, enable_duty, scan_duty))


def span(values):
    if any(isinstance(value, str) for value in values):
        return "tied" if set(values) == {"tied"} else "mixed"
    low, high = min(values), max(values)
    return f"{low:.4f}" if low == high else f"{low:.4f}-{high:.4f}"


rows = []
for key, members in groups.items():
    names = [member[0] for member in members]
    rows.append([key, gate_unit(names[0]), len(members), sum(behind[gate][0] for gate in names),
                 sum(behind[gate][1] for gate in names), members[0][1] if len(members) == 1 else "",
                 span([member[2] for member in members]), span([member[3] for member in members]),
                 f"{sum(power[gate][1] for gate in names):.4f}"])
show(f"Clock gates of {name}",
     ["gate", "unit", "gates", "flops", "macro pins", "enable net", "enable duty", "scan duty", "mW"], rows)

# Gated registers by unit, with their gates' enable duty weighted by the
# registers behind each gate
duty = defaultdict(lambda: [0, 0, 0.0])
for members in groups.values():
    for gate, _, enable_duty, _ in members:
        flops = behind[gate][0]
        if flops and not isinstance(enable_duty, str):
            sums = duty[gate_unit(gate)]
            sums[0] += 1
            sums[1] += flops
            sums[2] += flops * enable_duty
rows = []
for label in [label for label in order if label in duty]:
    gates, flops, weighted = duty[label]
    count = int(units[label]["count"])
    rows.append([label, gates, flops, count, f"{100 * flops / count:.0f}" if count else "-",
                 f"{weighted / flops:.4f}"])
show(f"Gated registers of {name} by unit",
     ["unit", "gates", "gated flops", "flops", "gated %", "mean enable duty"], rows)

# Totals against the report
if abs(total_mw - report_mw["power_mw"]) > TOLERANCE_MW:
    stop(f"total {total_mw:.3f} mW differs from power_mw {report_mw['power_mw']:.3f} mW in report.json")
if abs(classes["macros"] + spec_mw - report_mw["macro_power_mw"]) > TOLERANCE_MW:
    stop(f"SRAM macros at {classes['macros'] + spec_mw:.3f} mW differ from macro_power_mw in report.json")
