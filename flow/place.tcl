# ---------------------------------------------------------------------------
# place.tcl : timing-driven placement, repair and legalization
# ---------------------------------------------------------------------------

source flow/setup.tcl
source flow/settings.tcl

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# ===========================================================================
# Placement
# ===========================================================================

# The first placement stands, so the scan chains keep their order. This
# pass adds the chains' wires and the weights of the timing paths.
global_placement -timing_driven -incremental -density $place_density

# Sign-off wants a buffer between every port that switches and the logic
# behind it.
buffer_ports

estimate_parasitics -placement
repair_design

detailed_placement
check_placement
global_connect

# ===========================================================================
# Reports
# ===========================================================================

estimate_parasitics -placement
source flow/report.tcl

write_db      $flow_dir/6_place.odb
write_def     $flow_dir/6_place.def
write_verilog -remove_cells $tap_cell $flow_dir/6_place.v
