# ---------------------------------------------------------------------------
# odu_cae_common.toml : modes, macros, scan and crossings of odu_cae
# ---------------------------------------------------------------------------

# ===========================================================================
# Modes
# ===========================================================================

[[mode]]
name = "func"
sdc  = ["constraints/odu_cae.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc  = ["constraints/odu_cae.sdc"]
vars = { SIGNOFF_MODE = "shift" }

# ===========================================================================
# Macros
# ===========================================================================

[[macro]]
name  = "fakeram_256x64"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x64.lef"
lib   = { slow = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib", typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib", fast = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib" }
model = ["sim/macros/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_256x32"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeram7_256x32.lef"
lib   = { slow = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_256x32.lib", typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_256x32.lib", fast = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_256x32.lib" }
model = ["sim/macros/fakeram7_256x32.sv"]

[[macro]]
name  = "fakeram7_128x64"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeram7_128x64.lef"
lib   = { slow = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_128x64.lib", typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_128x64.lib", fast = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_128x64.lib" }
model = ["sim/macros/fakeram7_128x64.sv"]

[[macro]]
name  = "fakeregfile_64x64"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib   = { slow = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib", typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib", fast = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["sim/macros/fakeregfile_64x64.sv"]

# ===========================================================================
# Scan
# ===========================================================================

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are inserted after placement; the RTL ties scan_out low"

# ===========================================================================
# Benches
# ===========================================================================

# The unit bench of the command FIFO runs here on the unmutated RTL. The
# mutants are drawn in the flattened top alone, so it catches none of them,
# and the push_ready mutant of cmd_port, which no port of the top can
# show, stays a survivor.
[[extra_bench]]
top       = "cmd_port_tb"
files     = ["tb/cmd_port_tb.sv"]
timescale = "1ns/1ps"
plusargs  = ["+seed=1", "+seed=2"]

# ===========================================================================
# Structure
# ===========================================================================

[[allow]]
what   = "constant_output"
names  = ["cmd*_data[15]", "cmd*_data[22]", "cmd*_data[23]", "cmd*_data[24]", "cmd*_data[25]", "cmd*_data[26]",
          "cmd*_data[27]", "cmd*_data[28]", "cmd*_data[29]", "cmd*_data[30]", "cmd*_data[31]"]
reason = "bit 15 and bits 31:22 of a command are zero by the specification, section 3.3 Command, so no register drives them"

# ===========================================================================
# Crossings
# ===========================================================================

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_core_reset_sync.stage_first"]
reason = "rst_n is asserted asynchronously and released through the core reset synchronizer on clk"

[[crossing]]
scheme = "reset"
from   = ["apb_presetn"]
to     = ["u_apb_reset_sync.stage_first"]
reason = "apb_presetn is asserted asynchronously and released through the APB reset synchronizer on apb_pclk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_slave.u_bridge.ind_request"]
reason = "the indirect-access request is a level held until acknowledged, taken into clk by u_indirect_access.u_request_sync"

[[crossing]]
scheme = "synchroniser"
from   = ["u_indirect_access.ind_acknowledge", "u_indirect_access.ind_busy", "u_indirect_access.core_ready"]
reason = "acknowledge, busy and core-ready are levels of the core, each taken into apb_pclk by u_apb_slave.u_bridge.u_core_sync"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_slave.u_bridge.ind_operation", "u_apb_slave.u_bridge.ind_space",
          "u_apb_slave.u_bridge.ind_target", "u_apb_slave.u_bridge.ind_wdata"]
to     = ["u_indirect_access.operation", "u_indirect_access.space", "u_indirect_access.target", "u_indirect_access.wdata"]
reason = "the APB side loads these words only as it raises the request and holds them until the acknowledge, and the core captures them through u_capture_gate, enabled by the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_indirect_access.ind_rdata", "u_indirect_access.ind_result"]
to     = ["u_apb_slave.u_bridge.read_data", "u_apb_slave.u_bridge.answer_result"]
reason = "the core writes these words before it raises the acknowledge and holds them until the request falls, and the APB side loads them only when the synchronized acknowledge meets its request"
