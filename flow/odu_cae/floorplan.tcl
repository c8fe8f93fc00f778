# ---------------------------------------------------------------------------
# floorplan.tcl : die, bands, macros, pins and taps of odu_cae
# ---------------------------------------------------------------------------

source flow/setup.tcl
source flow/settings.tcl
source flow/floorplan_lib.tcl

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set site  [find_site $db $site_name]
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# ===========================================================================
# Die
# ===========================================================================

# The outline was frozen with the RTL. The starting utilization of the
# current netlist in it is reported after the taps.
set width   $die_width
set height  $die_height
set core_x0 $core_space
set core_y0 $core_space
set core_x1 [expr {$width - $core_space}]
set core_y1 [expr {$height - $core_space}]

initialize_floorplan -site $site_name \
    -die_area  [list 0 0 $width $height] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $platform/openRoad/make_tracks.tcl

# ===========================================================================
# Bands
# ===========================================================================

set north_mid_top     [expr {$height - $edge_band}]
set north_tile_top    [expr {$north_mid_top - $mid_band}]
set middle_top        [expr {$north_tile_top - $tile_band}]
set south_mid_bottom  $edge_band
set south_tile_bottom [expr {$south_mid_bottom + $mid_band}]
set middle_bottom     [expr {$south_tile_bottom + $tile_band}]
set middle_height     [expr {$middle_top - $middle_bottom}]
if {$middle_height < $middle_band_min || $middle_height > $middle_band_max} {
    puts "Warning: middle band is [format %.1f $middle_height] um, outside $middle_band_min to $middle_band_max um"
}

# ===========================================================================
# Macros
# ===========================================================================

set state_banks [macros_of $block fakeram_256x64]
set prov_banks  [macros_of $block fakeram7_256x32]
set mid_srams   [macros_of $block fakeram7_128x64]
set event_queue [macros_of $block fakeregfile_64x64]
if {[dict size $state_banks] != 4 || [dict size $prov_banks] != 4 ||
    [dict size $mid_srams] != 2 || [dict size $event_queue] != 1} {
    error "expected 4 state banks, 4 provisioning banks, 2 mid SRAMs and 1 event queue"
}

# ---------------------------------------------------------------------------
# Tiles: provisioning bank, channel, state bank
# ---------------------------------------------------------------------------

# Tiles 0 and 1 serve lane 0 in the north half, tiles 2 and 3 lane 1 in
# the south half. Even tiles stand on the west edge, odd ones on the east.
foreach tile {0 1 2 3} {
    set prov  [dict get $prov_banks $tile]
    set state [dict get $state_banks $tile]
    lassign [size_of $prov]  prov_width  prov_height
    lassign [size_of $state] state_width state_height
    set tile_width [expr {$prov_width + $tile_channel + $state_width}]
    set x [expr {$tile % 2 == 0 ? $core_x0 : $core_x1 - $tile_width}]
    set band_bottom [expr {$tile < 2 ? $middle_top : $south_tile_bottom}]
    set y [expr {$band_bottom + ($tile_band - $state_height) / 2}]
    place_on_grid $prov  $x $y MY
    place_on_grid $state [expr {$x + $prov_width + $tile_channel}] $y R0
}

# ---------------------------------------------------------------------------
# Mid rows and event queue
# ---------------------------------------------------------------------------

foreach lane {0 1} {
    set sram [dict get $mid_srams $lane]
    lassign [size_of $sram] sram_width sram_height
    set band_bottom [expr {$lane == 0 ? $north_tile_top : $south_mid_bottom}]
    place_on_grid $sram [expr {($width - $sram_width) / 2}] \
        [expr {$band_bottom + ($mid_band - $sram_height) / 2}] R0
}

set queue [dict get $event_queue 0]
lassign [size_of $queue] queue_width queue_height
place_on_grid $queue [expr {$core_x0 + $event_queue_gap}] \
    [expr {$middle_bottom + ($middle_height - $queue_height) / 2}] R0

# ===========================================================================
# Pins
# ===========================================================================

set middle_span "[expr {$middle_bottom + $macro_halo}]-[expr {$middle_top - $macro_halo}]"
set_io_pin_constraint -region left:$middle_span  -pin_names [ports_matching $block {intake*}]
set_io_pin_constraint -region right:$middle_span -pin_names [ports_matching $block {cmd*}]
set_io_pin_constraint -region top:*              -pin_names [ports_matching $block {bwd_*}]
set_io_pin_constraint -region bottom:*           -pin_names [ports_matching $block {apb_* scan_*}]

# The clock enters at mid-height on the east edge, with the core reset
# beside it.
place_pin -pin_name clk   -layer $side_pin_layer -location [list $width [expr {$height / 2}]] -force_to_die_boundary
place_pin -pin_name rst_n -layer $side_pin_layer -location [list $width [expr {$height / 2 - 1}]] -force_to_die_boundary

place_pins -hor_layers $side_pin_layer -ver_layers $edge_pin_layer

# ===========================================================================
# Taps
# ===========================================================================

tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# ===========================================================================
# Results
# ===========================================================================

set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set areas [start_areas $db $block $core_area $tap_cell]

file mkdir $flow_dir/reports
set report [open $flow_dir/reports/floorplan.rpt w]
puts $report [format "die_width_um        %.3f" $width]
puts $report [format "die_height_um       %.3f" $height]
puts $report [format "core_area_um2       %.1f" $core_area]
puts $report [format "cell_area_um2       %.1f" [dict get $areas cell_area]]
puts $report [format "macro_area_um2      %.1f" [dict get $areas macro_area]]
puts $report [format "taps                %d" [dict get $areas taps]]
puts $report [format "utilization_pct     %.2f" [dict get $areas utilization]]
puts $report [format "middle_band_um      %.1f" $middle_height]
close $report

write_db  $flow_dir/1_floorplan.odb
write_def $flow_dir/1_floorplan.def
