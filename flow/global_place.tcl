# ---------------------------------------------------------------------------
# global_place.tcl : first global placement, ahead of scan stitching
# ---------------------------------------------------------------------------

source flow/setup.tcl
source flow/settings.tcl

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

global_placement -density $place_density

write_db  $flow_dir/4_global_place.odb
write_def $flow_dir/4_global_place.def
