#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# mutant_faults.py : RTL copies with one mutant each
# ---------------------------------------------------------------------------
import re
import shutil
import sys
from pathlib import Path

# answer_always  the APB side loads the core's result in every cycle, not
#                only at the acknowledge (apb_bridge.sv, answer stuck at 1)
# armed_always   the core arms itself while a request that was high through
#                its reset and init is still high (indirect_access.sv, the
#                hold of armed in IDLE stuck at 1)
# bridge_reset_never
#                the APB side's request, busy, done and result never take
#                the APB reset (apb_bridge.sv, apb_reset stuck at 0 in the
#                handshake block)
# pair_needs_one event room with entry 0 free counts only when two of
#                entries 1 to 3 are free as well (bank_port.sv,
#                free[1] | free[2] | free[3] stuck at 0 in free_two)
# release_one    a drain of the provisioning port of tile 1 also frees
#                slot 1 (bank_port.sv, ready_index == 2'(i) stuck at 1
#                for slot_held[1])
# read_data_always
#                the APB side loads the core's read data in every cycle
#                (apb_bridge.sv, answer stuck at 1 for read_data). A read
#                of IND_RDATA0 shows it, so it is the fault version of the
#                handshake miter and no survivor.
#
# The release_one fault takes a parameter of the copy, so that only the one
# instance of the draw carries it. The pair_needs_one copy is run by the
# unit bench of one port alone, so it changes the module itself.
FAULTS = {
    "answer_always": [
        ("apb_bridge.sv", r"if \(answer\)(\s*answer_result <= ind_result;)", r"if (1'b1)\g<1>"),
    ],
    "armed_always": [
        ("indirect_access.sv",
         r"(end else if \(!core_ready\) begin\s*armed <= 1'b0;\s*end)",
         r"\g<1> else begin\n            armed <= 1'b1;\n          end"),
    ],
    "bridge_reset_never": [
        ("apb_bridge.sv", r"if \(apb_reset\) begin(\s*ind_request <= 1'b0;)", r"if (1'b0) begin\g<1>"),
    ],
    "read_data_always": [
        ("apb_bridge.sv", r"else if \(answer\)(\s*read_data <= ind_rdata;)", r"else if (1'b1)\g<1>"),
    ],
    "pair_needs_one": [
        ("bank_port.sv", r"free\[0\] & \(free\[1\] \| free\[2\] \| free\[3\]\)", r"free[0] & 1'b0"),
    ],
    "release_one": [
        ("bank_port.sv", r"(parameter logic \[CODE_WIDTH-1:0\] INIT_CODE_ODD  = '0)",
         r"\g<1>,\n  parameter logic                  FAULT          = 1'b0"),
        ("bank_port.sv",
         r"(if \(\(drain && ready_any && ready_index == 2'\(i\)\) \|\| consume_release\[i\]\) begin\s*"
         r"slot_held\[i\]  <= 1'b0;\s*slot_ready\[i\] <= 1'b0;\s*end)",
         r"\g<1>\n        if (FAULT && drain && ready_any && i == 1) begin\n          slot_held[i] <= 1'b0;\n        end"),
        ("odu_cae.sv", r"(\.INIT_CODE_ODD  \(PROV_INIT_CODE\)\n    \) u_prov_port)",
         r".FAULT          (b == 1),\n      \g<1>"),
    ],
}

if len(sys.argv) != 4 or sys.argv[1] not in FAULTS:
    sys.exit(f"usage: mutant_faults.py {'|'.join(FAULTS)} RTL_DIR OUTPUT_DIR")
fault, source, output = sys.argv[1], Path(sys.argv[2]), Path(sys.argv[3])

shutil.rmtree(output, ignore_errors=True)
shutil.copytree(source, output)
for name, pattern, replacement in FAULTS[fault]:
    path = output / name
    text, count = re.subn(pattern, replacement, path.read_text(), flags=re.DOTALL)
    if count != 1:
        sys.exit(f"mutant_faults: expected one match of '{pattern}' in {source / name}, found {count}")
    path.write_text(text)
print(f"mutant_faults: {output} holds the RTL with the {fault} fault")
