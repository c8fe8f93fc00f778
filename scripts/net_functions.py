#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# net_functions.py : base nets of metal revision 2 found by function
# ---------------------------------------------------------------------------

# python3 scripts/net_functions.py --netlist NET.v --def NET.def --registers
#     registers.tsv --lib-dir LIBS [--bindings metal_patch.tsv]
# The routed netlist keeps no RTL net names, so each net that the patch
# reads is found by its function. Every register and port takes random
# values in 4,096 patterns at once, every cell is evaluated from its
# Liberty function, and a net matches a target when it equals the target's
# RTL function, or its inverse, in every pattern. With --bindings, every
# pin row of the patch's table must carry the function of its port, and
# the script fails otherwise.
import argparse
import collections
import glob
import gzip
import random
import re
import sys

PATTERNS = 4096
MASK = (1 << PATTERNS) - 1
OUTPUT_PINS = ("Y", "QN", "Q", "CON", "SN", "GCLK")


def read_liberty(folder):
    """Output functions of every cell, as Python expressions of the input pins"""
    functions = {}
    for path in glob.glob(f"{folder}/*_TT_*"):
        text = (gzip.open(path, "rt") if path.endswith(".gz") else open(path)).read()
        for cell in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)(?=\n\s*cell\s*\(|\Z)", text, re.S):
            name, body = cell.groups()
            pins = {}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)(?=\n\s*pin\s*\(|\Z)", body, re.S):
                pin_name, pin_body = pin.groups()
                direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", pin_body)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                pins[pin_name] = (direction.group(1) if direction else None,
                                  function.group(1) if function else None)
            functions[name] = pins
    return functions


def python_expression(function):
    return function.replace("!", "~").replace("*", " & ").replace("+", " | ").replace("^", " ^ ")


def read_netlist(path):
    cells = {}
    drivers = {}
    text = open(path).read()
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.S | re.M):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: net.strip() for pin, net in
                re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+(?:\[\d+\])?)\s*\)", body)}
        name = name.lstrip("\\")
        cells[name] = (master, pins)
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = (name, pin)
    return cells, drivers


def evaluate(cells, functions, seed):
    """Values of every net, and the state of every register"""
    generator = random.Random(seed)
    values = {"1'b0": 0, "1'b1": MASK}
    state = {}
    programs = {}
    for name, (master, pins) in cells.items():
        library = functions.get(master)
        if master.startswith("TIEHI"):
            values.update({pins[pin]: MASK for pin in pins if pin in OUTPUT_PINS})
        elif master.startswith("TIELO"):
            values.update({pins[pin]: 0 for pin in pins if pin in OUTPUT_PINS})
        elif library is None or any(library[pin][1] is None or "IQ" in library[pin][1]
                                    for pin in pins if pin in library and library[pin][0] == "output"):
            state[name] = generator.getrandbits(PATTERNS)
            for pin in pins:
                if pin == "QN":
                    values[pins[pin]] = ~state[name] & MASK
                elif pin in OUTPUT_PINS:
                    values[pins[pin]] = generator.getrandbits(PATTERNS)
        else:
            inputs = [pin for pin, (direction, _) in library.items() if direction == "input"]
            for pin, (direction, function) in library.items():
                if direction == "output" and pin in pins:
                    programs[pins[pin]] = (compile(python_expression(function), name, "eval"),
                                           [(input_pin, pins.get(input_pin)) for input_pin in inputs])

    def value(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            if current not in programs:
                values[current] = generator.getrandbits(PATTERNS)
                stack.pop()
                continue
            code, inputs = programs[current]
            missing = [input_net for _, input_net in inputs if input_net is not None and input_net not in values]
            if missing:
                stack.extend(missing)
                continue
            environment = {pin: values[input_net] for pin, input_net in inputs if input_net is not None}
            values[current] = eval(code, {}, environment) & MASK
            stack.pop()
        return values[net]

    for net in list(programs):
        value(net)
    return values


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--registers", required=True)
    parser.add_argument("--lib-dir", required=True)
    parser.add_argument("--bindings")
    args = parser.parse_args()

    cells, drivers = read_netlist(args.netlist)
    functions = read_liberty(args.lib_dir)
    values = evaluate(cells, functions, 1)

    registers = {}
    for line in open(args.registers):
        fields = line.rstrip("\n").split("\t")
        if line.startswith("#") or len(fields) < 5 or fields[1] != "kept":
            continue
        registers[fields[0]] = (fields[2], fields[3], fields[4])

    def register(name):
        instance, pin, polarity = registers[name]
        net = values[cells[instance][1][pin]]
        return (~net & MASK) if polarity == "inverted" else net

    # RTL functions of the targets
    def corrected_bit_23(port, width):
        code = [register(f"{port}.read_code[{bit}]") for bit in range(width)]
        parity = 0
        for bit in code:
            parity ^= bit
        named = MASK
        for level in range(5 if width == 32 else 6):
            syndrome = 0
            for bit in range(width):
                if (bit >> level) & 1:
                    syndrome ^= code[bit]
            named &= syndrome if (29 >> level) & 1 else ~syndrome
        return (code[29] ^ (parity & named)) & MASK

    level = [register(f"u_sweep_sequencer.level[{bit}]") for bit in range(2)]
    level_ho = ~level[0] & ~level[1] & MASK
    level_mo = level[0] & ~level[1] & MASK
    level_lo = ~level[0] & level[1] & MASK

    targets = collections.OrderedDict()
    for lane in range(2):
        prefix = f"g_lane[{lane}].u_sweep_lane"
        credits = 0
        for bit in range(4):
            credits |= register(f"{prefix}.credits[{bit}]")
        fetch_ho = register(f"{prefix}.issuing") & credits & level_ho
        targets[f"fetch_ho[{lane}]"] = fetch_ho
        position = [register(f"{prefix}.position[{bit}]") for bit in range(3)]
        for odu in range(8):
            select = fetch_ho
            for bit in range(3):
                select &= position[bit] if (odu >> bit) & 1 else ~position[bit]
            targets[f"ho_select_{lane}[{odu}]"] = select & MASK
        targets[f"level_mo[{lane}]"] = level_mo
        prov_word = register(f"{prefix}.tag_valid[2]") & (register(f"{prefix}.tag_map[2]") | level_lo)
        targets[f"prov_load[{lane}]"] = (fetch_ho | prov_word) & MASK
        force_lck = register(f"{prefix}.fetch_prov[21]")
        force_oci = register(f"{prefix}.fetch_prov[22]")
        targets[f"lane{lane}_lck_or_no_oci"] = (force_lck | ~force_oci) & MASK
        targets[f"lane{lane}_lck_before"] = force_lck
        targets[f"lane{lane}_no_lck_before"] = ~force_lck & MASK
    for lane, (first, second) in enumerate(((0, 1), (2, 3))):
        targets[f"prov_a_force[{lane}]"] = corrected_bit_23(f"g_tile[{first}].u_prov_port", 32)
        targets[f"prov_b_force[{lane}]"] = corrected_bit_23(f"g_tile[{second}].u_prov_port", 32)
        targets[f"mid_force[{lane}]"] = corrected_bit_23(f"g_mid[{lane}].u_mid_port", 64)

    # Nets of each function, with their drivers' places
    place = {}
    for line in open(args.def_file):
        if line.startswith("NETS"):
            break
        match = re.match(r"\s*-\s+(\S+)\s+\S+\s+.*\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
        if match:
            place[match.group(1).replace("\\", "")] = (int(match.group(2)) / 1000, int(match.group(3)) / 1000)
    by_value = collections.defaultdict(list)
    for net, value in values.items():
        by_value[value].append(net)

    found = {}
    for target, value in targets.items():
        rows = []
        for inverse, key in ((False, value), (True, ~value & MASK)):
            for net in by_value.get(key, []):
                if net in drivers:
                    instance, pin = drivers[net]
                    rows.append((f"{instance}/{pin}", inverse, place.get(instance)))
        found[target] = rows
        print(f"net_functions: {target}: {len(rows)} nets")
        for pin, inverse, where in rows:
            at = f"{where[0]:.1f},{where[1]:.1f}" if where else "-"
            print(f"    {'inverse ' if inverse else 'equal   '} {pin:40s} at {at}")

    if not args.bindings:
        return
    failures = 0
    checked = 0
    for line in open(args.bindings):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        port, kind, target = line.split()
        if kind != "pin":
            continue
        instance, pin = target.rsplit("/", 1)
        master, pins = cells[instance]
        base = port.replace("_after", "_before")
        if base not in targets:
            print(f"net_functions: FAIL {port} has no function to check")
            failures += 1
            continue
        net = pins.get(pin)
        checked += 1
        if net is None or values.get(net) != targets[base]:
            print(f"net_functions: FAIL {port} on {target} does not carry its function")
            failures += 1
    print(f"net_functions: {checked - failures} of {checked} bound pins carry their functions")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
