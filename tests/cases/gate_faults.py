#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# gate_faults.py : netlist copies with one clock gate fault
# ---------------------------------------------------------------------------
import re
import sys
from pathlib import Path

FAULTS = ("se_constant", "se_tie", "sram_clock", "sram_enable")

if len(sys.argv) != 4 or sys.argv[1] not in FAULTS:
    sys.exit(f"usage: gate_faults.py {{{'|'.join(FAULTS)}}} NETLIST OUTPUT")
fault, netlist, output = sys.argv[1:]
text = Path(netlist).read_text()

# Instances by master
instances = {}
for found in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", text, re.M):
    if found[1] not in ("module", "input", "output", "wire", "assign"):
        instances.setdefault(found[1], []).append((found[2].lstrip("\\"), found.start()))


def pick(pattern, name=".*"):
    for master in sorted(instances):
        if re.match(pattern, master):
            for instance, start in sorted(instances[master]):
                if re.fullmatch(name, instance):
                    return instance, start
    sys.exit(f"gate_faults: no {pattern} instance named {name} in {netlist}")


def pin(start, name):
    found = re.compile(rf"\.{name}\(\s*([^()]*?)\s*\)").search(text, start, text.find(";", start))
    if found is None:
        sys.exit(f"gate_faults: no pin {name} at offset {start} of {netlist}")
    return found


def reconnect(start, name, net):
    global text
    found = pin(start, name)
    text = text[:found.start(1)] + net + text[found.end(1):]


def add(declaration, statement):
    global text
    last_wire = text.rfind("\n wire ")
    at = text.find("\n", last_wire + 1)
    text = text[:at] + f"\n wire {declaration};" + text[at:]
    at = text.rfind("endmodule")
    text = text[:at] + statement + "\n" + text[at:]


# Test enable of the first gate of synthesis, which the scan step joins
if fault in ("se_constant", "se_tie"):
    gate, start = pick(r"ICGx", r"(?!.*u_icg$).*")
    if fault == "se_constant":
        reconnect(start, "SE", "gate_fault_zero")
        add("gate_fault_zero", " assign gate_fault_zero = 1'b0;")
        change = f"ties SE of {gate} to a constant-0 net"
    else:
        reconnect(start, "SE", "gate_fault_low")
        add("gate_fault_low", " TIELOx1_ASAP7_75t_R gate_fault_tie (.L(gate_fault_low));")
        change = f"ties SE of {gate} to a TIELO cell"

# Clock of the first single-port SRAM, put on the net of its gate's CLK
elif fault == "sram_clock":
    macro, start = pick(r"fakeram")
    clock = pin(start, "clk")[1]
    gate, gate_start = next(((name, at) for master, cells in instances.items() if master.startswith("ICGx")
                             for name, at in cells if pin(at, "GCLK")[1] == clock), (None, None))
    if gate is None:
        sys.exit(f"gate_faults: clk of {macro} does not come from a clock gate")
    reconnect(start, "clk", pin(gate_start, "CLK")[1])
    change = f"puts clk of {macro} on the ungated clock of {gate}"

# Enable of the first single-port SRAM gate, taken from the D side of its
# register, as if the chip enable were not registered
else:
    gate, start = pick(r"ICGx", r".*\.u_macro_gate\.u_icg")
    net = pin(start, "ENA")[1]
    seen = set()
    while net not in seen:
        seen.add(net)
        driver = re.search(rf"^\s*(\w+)\s+\S+\s*\([^;]*\.(?:Y|QN?)\({re.escape(net)}\s*\)", text, re.M)
        if driver is None or not re.match(r"(BUF|INV|DFF|SDF)", driver[1]):
            sys.exit(f"gate_faults: ENA of {gate} does not come from a register")
        if driver[1].startswith(("DFF", "SDF")):
            break
        net = pin(driver.start(), "A")[1]
    reconnect(start, "ENA", pin(driver.start(), "D")[1])
    change = f"drives ENA of {gate} from the D input of its register"

Path(output).parent.mkdir(parents=True, exist_ok=True)
Path(output).write_text(text)
print(f"gate_faults: {output} {change}")
