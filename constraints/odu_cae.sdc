# ---------------------------------------------------------------------------
# odu_cae.sdc : timing constraints of the func, shift and flow modes
# ---------------------------------------------------------------------------

set_cmd_units -time ps -capacitance fF

# SIGNOFF_MODE selects func or shift. Synthesis and layout read mode flow,
# which is func with scan_en left free, so that one session times and
# repairs both the functional and the shift paths.
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} else {
    set mode func
}
if {$mode ni {func shift flow}} {
    error "odu_cae.sdc: unknown mode $mode"
}

# ===========================================================================
# Clocks
# ===========================================================================

if {$mode eq "shift"} {
    set clk_period 10000
    set apb_period 10000
} else {
    set clk_period 1140
    set apb_period 5000
}

create_clock -name clk      -period $clk_period [get_ports clk]
create_clock -name apb_pclk -period $apb_period [get_ports apb_pclk]

set_clock_uncertainty -setup 34  [get_clocks clk]
set_clock_uncertainty -hold  8   [get_clocks clk]
set_clock_uncertainty -setup 150 [get_clocks apb_pclk]
set_clock_uncertainty -hold  8   [get_clocks apb_pclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ===========================================================================
# Test controls
# ===========================================================================

if {$mode eq "func"} {
    # Functional mode: scan shift is off.
    set_case_analysis 0 [get_ports scan_en]
}
if {$mode in {func flow}} {
    # Functional mode: the reset bypass of the synchronizers is off, so each
    # synchronizer drives its own domain.
    set_case_analysis 0 [get_ports scan_mode]
} elseif {$mode eq "shift"} {
    # Shift mode: every scan flop takes its scan input and every clock gate
    # is held open.
    set_case_analysis 1 [get_ports scan_en]
    # Shift mode: the reset ports drive the domains past the synchronizers.
    set_case_analysis 1 [get_ports scan_mode]
}

# ===========================================================================
# Drivers, loads and derates
# ===========================================================================

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM views are typical only, so their delays carry 10% in place of 5%.
foreach macro {fakeram_256x64 fakeram7_256x32 fakeram7_128x64 fakeregfile_64x64} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
    set_timing_derate -late  1.10 -cell_delay [get_lib_cells */$macro]
}

# ===========================================================================
# Port delays
# ===========================================================================

source /opt/signoff/sdc.tcl

set clk_arrival [at_mean_arrival clk]
set apb_arrival [at_mean_arrival apb_pclk]

if {$mode eq "shift"} {
    set intake_delay    [expr {0.4 * $clk_period}]
    set command_delay   [expr {0.4 * $clk_period}]
    set backward_delay  [expr {0.4 * $clk_period}]
    set apb_delay       [expr {0.4 * $apb_period}]
    set scan_delay      [expr {0.4 * $clk_period}]
    set scan_apb_delay  [expr {0.4 * $apb_period}]
    set reset_delay     [expr {0.4 * $clk_period}]
    set apb_reset_delay [expr {0.4 * $apb_period}]
} else {
    set intake_delay    515
    set command_delay   570
    set backward_delay  741
    set apb_delay       2000
    set scan_delay      [expr {0.5 * $clk_period}]
    set scan_apb_delay  [expr {0.5 * $apb_period}]
    set reset_delay     0
    set apb_reset_delay 2000
}

# ---------------------------------------------------------------------------
# Intake 0 to 3, clk
# ---------------------------------------------------------------------------

set intake_inputs  [get_ports {intake*_valid intake*_data[*]}]
set intake_outputs [get_ports intake*_ready]
set_input_delay  {*}$clk_arrival -max $intake_delay $intake_inputs
set_input_delay  {*}$clk_arrival -min 0             $intake_inputs
set_output_delay {*}$clk_arrival -max $intake_delay $intake_outputs
set_output_delay {*}$clk_arrival -min 0             $intake_outputs

# ---------------------------------------------------------------------------
# Commands 0 and 1, clk
# ---------------------------------------------------------------------------

set command_inputs  [get_ports cmd*_ready]
set command_outputs [get_ports {cmd*_valid cmd*_data[*]}]
set_input_delay  {*}$clk_arrival -max $command_delay $command_inputs
set_input_delay  {*}$clk_arrival -min 0              $command_inputs
set_output_delay {*}$clk_arrival -max $command_delay $command_outputs
set_output_delay {*}$clk_arrival -min 0              $command_outputs

# ---------------------------------------------------------------------------
# Backward port, clk
# ---------------------------------------------------------------------------

set backward_inputs  [get_ports bwd_req_*]
set backward_outputs [get_ports bwd_rsp_*]
set_input_delay  {*}$clk_arrival -max $backward_delay $backward_inputs
set_input_delay  {*}$clk_arrival -min 0               $backward_inputs
set_output_delay {*}$clk_arrival -max $backward_delay $backward_outputs
set_output_delay {*}$clk_arrival -min 0               $backward_outputs

# ---------------------------------------------------------------------------
# APB, apb_pclk
# ---------------------------------------------------------------------------

set apb_inputs  [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay  {*}$apb_arrival -max $apb_delay $apb_inputs
set_input_delay  {*}$apb_arrival -min 0          $apb_inputs
set_output_delay {*}$apb_arrival -max $apb_delay $apb_outputs
set_output_delay {*}$apb_arrival -min 0          $apb_outputs

# ---------------------------------------------------------------------------
# Test ports: chains 0 to 7 on clk, chain 8 on apb_pclk
# ---------------------------------------------------------------------------

set scan_inputs  [get_ports {scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3]
                             scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]
                             scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay  {*}$clk_arrival -max $scan_delay     $scan_inputs
set_input_delay  {*}$clk_arrival -min 0               $scan_inputs
set_output_delay {*}$clk_arrival -max $scan_delay     $scan_outputs
set_output_delay {*}$clk_arrival -min 0               $scan_outputs
set_input_delay  {*}$apb_arrival -max $scan_apb_delay [get_ports {scan_in[8]}]
set_input_delay  {*}$apb_arrival -min 0               [get_ports {scan_in[8]}]
set_output_delay {*}$apb_arrival -max $scan_apb_delay [get_ports {scan_out[8]}]
set_output_delay {*}$apb_arrival -min 0               [get_ports {scan_out[8]}]

# ---------------------------------------------------------------------------
# Resets
# ---------------------------------------------------------------------------

# The delays only start the paths of the resets, which the bounds below
# time as asynchronous inputs.
set_input_delay {*}$clk_arrival -max $reset_delay     [get_ports rst_n]
set_input_delay {*}$clk_arrival -min 0                [get_ports rst_n]
set_input_delay {*}$apb_arrival -max $apb_reset_delay [get_ports apb_presetn]
set_input_delay {*}$apb_arrival -min 0                [get_ports apb_presetn]

# rst_n is asynchronous to clk and enters the core reset synchronizer, or
# every core register through the bypass in scan_mode. Bound it to one clk
# period so that the bypass stays usable.
set_max_delay -ignore_clock_latency $clk_period -from [get_ports rst_n]
# rst_n has no clock, so its hold check is meaningless.
set_false_path -hold -from [get_ports rst_n]

# apb_presetn is asynchronous to apb_pclk in the same way as rst_n to clk.
set_max_delay -ignore_clock_latency $apb_period -from [get_ports apb_presetn]
# apb_presetn has no clock, so its hold check is meaningless.
set_false_path -hold -from [get_ports apb_presetn]

# ===========================================================================
# Clock crossings
# ===========================================================================

# Every crossing ends in a two-flop synchronizer or a held word qualified by
# a synchronized handshake. Bound it to one period of the faster clock so
# that the word is stable before the qualifier arrives.
set crossing_bound [expr {min($clk_period, $apb_period)}]
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks clk] -to [get_clocks apb_pclk]
# The clocks are asynchronous, so a hold check across them has no meaning.
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_pclk]
# Crossings from APB to the core are bounded like those from the core.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks apb_pclk] -to [get_clocks clk]
# The clocks are asynchronous, so a hold check across them has no meaning.
set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks clk]
