# ---------------------------------------------------------------------------
# global_route.tcl : global routes, repair on their parasitics, antennas
# ---------------------------------------------------------------------------

# The trees stand, so the constraints propagate the clocks and time the
# ports against their mean arrival.
set ::clock_tree_built 1
source flow/setup.tcl
source flow/settings.tcl

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] $route_adjustment

# ===========================================================================
# Global routes
# ===========================================================================

# Overflow stops the stage, since the detailed router would only spend
# hours on it.
global_route -congestion_report_file $flow_dir/reports/congestion.rpt

# ===========================================================================
# Repair
# ===========================================================================

read_constraints_again {estimate_parasitics -global_routing}

global_route -start_incremental
repair_design
# The indirect read data registers keep a setup reserve for a metal
# change that splices into their D pins, by a wider uncertainty for the
# repair alone. A block without the reserve lists no registers.
set splice_pins {}
if {[llength $splice_registers]} {
    set splice_pins [lmap cell [get_cells $splice_registers] {get_pins [get_full_name $cell]/CLK}]
    set_clock_uncertainty -setup $splice_uncertainty $splice_pins
}
repair_timing -setup -setup_margin $setup_margin
if {[llength $splice_pins]} {
    unset_clock_uncertainty -setup $splice_pins
}
set_clock_uncertainty -hold $sram_hold_uncertainty [sram_clock_pins]
repair_timing -hold -hold_margin $hold_margin
unset_clock_uncertainty -hold [sram_clock_pins]
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $flow_dir/reports/congestion_repaired.rpt

# ===========================================================================
# Antennas
# ===========================================================================

repair_antennas
check_antennas -report_file $flow_dir/reports/antennas_global.rpt
global_connect

# ===========================================================================
# Reports
# ===========================================================================

estimate_parasitics -global_routing
set report_stage global_route
source flow/report.tcl

write_db  $flow_dir/8_global_route.odb
write_def $flow_dir/8_global_route.def
