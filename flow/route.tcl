# ---------------------------------------------------------------------------
# route.tcl : detailed routes, fillers and the routed reports
# ---------------------------------------------------------------------------

# The trees stand, so the constraints propagate the clocks and time the
# ports against their mean arrival.
set ::clock_tree_built 1
source flow/setup.tcl
source flow/settings.tcl

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# ===========================================================================
# Detailed routes
# ===========================================================================

# The router refuses a report path through a link, and build is one.
detailed_route -output_drc [file normalize $flow_dir/reports/route_drc.rpt] -verbose 1
check_antennas -report_file $flow_dir/reports/antennas_route.rpt

# ===========================================================================
# Fillers
# ===========================================================================

# The fillers carry only the rails, so they go in after routing and keep
# the taps where the floorplan put them.
filler_placement $filler_cells
global_connect
check_placement

# The database and DEF are written before extraction, which drops the
# router's patches.
write_db      $flow_dir/9_route.odb
write_def     $flow_dir/9_route.def
write_verilog -remove_cells [concat $tap_cell $filler_cells] $flow_dir/9_route.v

# ===========================================================================
# Reports
# ===========================================================================

# The timer sees the extraction only through a SPEF file, read for each
# corner. A block on the updated kit takes the kit's scaled rules.
set rcx_rules [expr {$cell_kit eq "" ? "$platform/rcx_patterns.rules" : "$cell_kit/rcx_patterns.rules"}]
extract_parasitics -ext_model_file $rcx_rules
write_spef $flow_dir/9_route.spef
proc read_routed_parasitics {spef} {
    foreach corner {ss ff} {
        read_spef -corner $corner $spef
    }
}
read_constraints_again [list read_routed_parasitics $flow_dir/9_route.spef]

set report_stage route
source flow/report.tcl
