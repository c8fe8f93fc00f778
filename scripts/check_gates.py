#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# check_gates.py : clock gate test enables and SRAM clock gates
# ---------------------------------------------------------------------------
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

OUTPUT_PINS  = {"Y", "Q", "QN", "QN0", "QN1", "QN2", "QN3", "CON", "SN", "H", "L", "GCLK", "rd_out", "rdata_out"}
SRAM_CLOCKS  = {"fakeram": ("clk",), "fakeregfile": ("rclk", "wclk")}
GATE         = re.compile(r"ICGx\w*_ASAP7_75t_\w+$")
BUFFER       = re.compile(r"(BUF|HB)\w*_ASAP7_75t_\w+$")
INVERTER     = re.compile(r"(INV|CKINV)\w*_ASAP7_75t_\w+$")
FLOP         = re.compile(r"(DFF|SDF|ASYNC_DFF)\w*_ASAP7_75t_\w+$")
TOKEN        = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bdhoBDHO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}.,:;=]|\S")

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("--expect-sram", type=int, default=12)
parser.add_argument("--scan-enable", default="scan_en")
parser.add_argument("--clock", default="clk")
args = parser.parse_args()


class Unparsed(Exception):
    pass


# ===========================================================================
# Netlist
# ===========================================================================

def statements(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    words = []
    for token in TOKEN.findall(text):
        if token == ";":
            yield words
            words = []
        elif token == "endmodule":
            if words:
                raise Unparsed(f"'{' '.join(words[:4])}' before endmodule")
        else:
            words.append(token)
    if words:
        raise Unparsed(f"'{' '.join(words[:4])}' at the end of the file")


def name(token):
    if token[0] == "\\":
        return token[1:]
    if not re.match(r"[A-Za-z_]", token):
        raise Unparsed(f"'{token}' where a name was expected")
    return token


# One net or constant at words[at], and the index behind it
def reference(words, at):
    if re.match(r"\d+'", words[at]):
        return "'" + words[at], at + 1
    net = name(words[at])
    if words[at + 1:at + 2] == ["["]:
        if not words[at + 2].isdigit() or words[at + 3] != "]":
            raise Unparsed(f"part select of {net}")
        return f"{net}[{words[at + 2]}]", at + 4
    return net, at + 1


# Nets on one pin: none, a reference or a concatenation
def connection(words):
    if not words:
        return []
    if words[0] == "{" and words[-1] == "}":
        nets, at = [], 1
        while at < len(words) - 1:
            net, at = reference(words, at)
            nets.append(net)
            if words[at] not in (",", "}"):
                raise Unparsed(f"'{words[at]}' in a concatenation")
            at += 1
        return nets
    net, at = reference(words, 0)
    if at != len(words):
        raise Unparsed(f"'{' '.join(words)}' on a pin")
    return [net]


def read_netlist(path):
    cells, drivers, inputs, modules = {}, defaultdict(list), set(), 0
    for words in statements(Path(path).read_text()):
        head = words[0]
        if head == "module":
            modules += 1
            if modules > 1:
                raise Unparsed("more than one module")
        elif head in ("input", "output", "inout", "wire"):
            at, width = 1, None
            if words[1] == "[":
                width = range(min(int(words[2]), int(words[4])), max(int(words[2]), int(words[4])) + 1)
                at = 6
            for word in words[at::2]:
                if head == "input":
                    inputs.update([name(word)] if width is None else (f"{name(word)}[{bit}]" for bit in width))
        elif head == "assign":
            target, at = reference(words, 1)
            if words[at] != "=":
                raise Unparsed(f"assign to {target}")
            source, at = reference(words, at + 1)
            if at != len(words):
                raise Unparsed(f"assign to {target}")
            drivers[target].append(("assign", source, None))
        else:
            if len(words) < 4 or words[2] != "(" or words[-1] != ")":
                raise Unparsed(f"statement '{' '.join(words[:4])}'")
            master, instance, pins = head, name(words[1]), {}
            at = 3
            while at < len(words) - 1:
                if words[at] != "." or words[at + 2] != "(":
                    raise Unparsed(f"connection of {instance}")
                depth, end = 1, at + 3
                while depth:
                    depth += {"(": 1, ")": -1}.get(words[end], 0)
                    end += 1
                pins[words[at + 1]] = connection(words[at + 3:end - 1])
                at = end + (words[end] == ",")
            cells[instance] = (master, pins)
            for pin, nets in pins.items():
                if pin in OUTPUT_PINS:
                    for net in nets:
                        drivers[net].append(("cell", instance, pin))
    for port in inputs:
        drivers[port].append(("port", port, None))
    if not modules:
        raise Unparsed("no module")
    return cells, drivers


try:
    cells, drivers = read_netlist(args.netlist)
except IndexError:
    print(f"check_gates: FAIL cannot read {args.netlist}: a statement ends early")
    sys.exit(1)
except (OSError, UnicodeDecodeError, ValueError, Unparsed) as error:
    print(f"check_gates: FAIL cannot read {args.netlist}: {error}")
    sys.exit(1)

# ===========================================================================
# Tracing
# ===========================================================================

# Source of a net through buffers and inverters, as kind, label, cell and
# whether an odd number of inverters was passed
def trace(net):
    odd, seen = False, set()
    while True:
        if net.startswith("'"):
            return "constant", f"constant {net[1:]}", None, odd
        if net in seen:
            return "loop", f"a loop through {net}", None, odd
        seen.add(net)
        found = drivers.get(net, [])
        if len(found) != 1:
            return "none", f"{len(found)} drivers on {net}", None, odd
        kind, source, pin = found[0]
        if kind == "port":
            return "port", f"port {source}", None, odd
        if kind == "assign":
            net = source
            continue
        master, pins = cells[source]
        if (BUFFER.match(master) or INVERTER.match(master)) and pins.get("A"):
            odd ^= bool(INVERTER.match(master))
            net = pins["A"][0]
            continue
        return "cell", f"{master} {source} pin {pin}", source, odd


def pin_net(instance, pin):
    nets = cells[instance][1].get(pin, [])
    return nets[0] if len(nets) == 1 else None


failures = []


def fail(message):
    failures.append(message)
    print(f"check_gates: FAIL {message}")


gates = sorted(instance for instance, (master, pins) in cells.items() if GATE.match(master))

# ===========================================================================
# Test enables
# ===========================================================================

for gate in gates:
    net = pin_net(gate, "SE")
    if net is None:
        fail(f"SE of {gate} is unconnected")
        continue
    kind, label, source, odd = trace(net)
    if kind != "port" or label != f"port {args.scan_enable}":
        fail(f"SE of {gate} comes from {label}, not from {args.scan_enable}")
    elif odd:
        fail(f"SE of {gate} comes from {args.scan_enable} through an odd number of inverters")

# ===========================================================================
# SRAM clocks
# ===========================================================================

sram_gates = {}
for macro, (master, pins) in sorted(cells.items()):
    family = next((family for family in SRAM_CLOCKS if master.startswith(family)), None)
    if family is None:
        continue
    for pin in SRAM_CLOCKS[family]:
        net = pin_net(macro, pin)
        found = drivers.get(net, []) if net else []
        if len(found) != 1 or found[0][0] != "cell" or found[0][2] != "GCLK" \
                or not GATE.match(cells[found[0][1]][0]):
            if len(found) == 1 and found[0][0] == "cell":
                direct = f"{cells[found[0][1]][0]} {found[0][1]} pin {found[0][2]}"
            else:
                direct = f"port {net}" if found[:1] == [("port", net, None)] else f"{len(found)} drivers"
            source = trace(net)[1] if net else direct
            fail(f"{pin} of {master} {macro} is driven by {direct}"
                 f"{f' from {source}' if source != direct else ''}, not directly by a clock gate")
            continue
        gate = found[0][1]
        if gate in sram_gates:
            fail(f"{pin} of {macro} shares {gate} with {' of '.join(sram_gates[gate])}")
            continue
        sram_gates[gate] = (pin, macro)

        net = pin_net(gate, "CLK")
        kind, label, source, odd = trace(net) if net else ("none", "no net", None, False)
        if label != f"port {args.clock}" or odd:
            fail(f"CLK of {gate} comes from {label}{' inverted' if odd else ''}, not from {args.clock}")

# ===========================================================================
# SRAM gate enables
# ===========================================================================

# The scan flops of the kit have only QN, so a registered enable reaches
# the gate through an inverter, which is accepted like a buffer.
for gate, (pin, macro) in sorted(sram_gates.items()):
    net = pin_net(gate, "ENA")
    kind, label, source, odd = trace(net) if net else ("none", "no net", None, False)
    registered = kind == "cell" and FLOP.match(cells[source][0])
    if cells[macro][0].startswith("fakeregfile"):
        print(f"check_gates: {pin} gate {gate} takes ENA from {label}")
    elif not registered:
        fail(f"ENA of {gate} comes from {label}, not from a flop")

# ===========================================================================
# Counts
# ===========================================================================

rtl = sum(1 for gate in gates if gate not in sram_gates and re.search(r"(^|\.)u_icg$", gate))
inferred = len(gates) - rtl - len(sram_gates)
if not sram_gates or len(sram_gates) != args.expect_sram:
    fail(f"{len(sram_gates)} SRAM clock gates found, {args.expect_sram} expected")

counts = f"{rtl} RTL, {len(sram_gates)} SRAM, {inferred} inferred clock gates"
if failures:
    print(f"check_gates: {counts}")
    print(f"check_gates: FAIL {len(failures)} items")
    sys.exit(1)
print(f"check_gates: PASS {counts}")
