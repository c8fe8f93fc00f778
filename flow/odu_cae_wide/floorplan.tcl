# ---------------------------------------------------------------------------
# floorplan.tcl : die, tile block, macros, pins and taps of odu_cae_wide
# ---------------------------------------------------------------------------

source flow/setup.tcl
source flow/settings.tcl
source flow/floorplan_lib.tcl

set db    [ord::get_db]
set tech  [$db getTech]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set site  [find_site $db $site_name]
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# ===========================================================================
# Die
# ===========================================================================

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
# Tile block
# ---------------------------------------------------------------------------

# Two tile columns either side of the scheduler channel, centred in the
# core. Tiles 0 and 1 (lane 0) form the north row and tiles 2 and 3 (lane 1)
# the south row. Each column mirrors the other, so that both state banks of
# a row border the scheduler channel and face out into their tile channels.
lassign [size_of [dict get $prov_banks 0]]  prov_width  prov_height
lassign [size_of [dict get $state_banks 0]] state_width state_height
set tile_width   [expr {$prov_width + $tile_channel + $state_width}]
set tile_height  [expr {max($prov_height, $state_height)}]
set block_width  [expr {2 * $tile_width + $scheduler_channel}]
set block_height [expr {2 * $tile_height + $tile_row_gap}]
set west_x       [expr {($core_x0 + $core_x1 - $block_width) / 2}]
set east_x       [expr {$west_x + $tile_width + $scheduler_channel}]

proc place_tile {tile y} {
    global prov_banks state_banks west_x east_x prov_width state_width tile_channel
    set prov  [dict get $prov_banks $tile]
    set state [dict get $state_banks $tile]
    if {$tile % 2 == 0} {
        place_on_grid $prov  $west_x $y MY
        place_on_grid $state [expr {$west_x + $prov_width + $tile_channel}] $y R0
    } else {
        place_on_grid $state $east_x $y MY
        place_on_grid $prov  [expr {$east_x + $state_width + $tile_channel}] $y R0
    }
}

# The north row is placed from where the track grid put the south row, so
# that the gap keeps its size.
place_tile 2 [expr {($core_y0 + $core_y1 - $block_height) / 2}]
set south_y [lindex [origin_of [dict get $state_banks 2]] 1]
place_tile 3 $south_y
set north_y [expr {$south_y + $tile_height + $tile_row_gap}]
place_tile 0 $north_y
place_tile 1 $north_y

set tile_gap [expr {[lindex [origin_of [dict get $state_banks 0]] 1] - $south_y - $tile_height}]
if {abs($tile_gap - $tile_row_gap) > 0.001} {
    error "tile rows [format %.3f $tile_gap] um apart, not $tile_row_gap um"
}

# ---------------------------------------------------------------------------
# Mid SRAMs and event queue
# ---------------------------------------------------------------------------

# Each mid SRAM stands in the middle of its lane's half of the core, its
# pins facing the lane to the west.
foreach lane {0 1} {
    set sram [dict get $mid_srams $lane]
    lassign [size_of $sram] sram_width sram_height
    set centre [expr {$core_y0 + ($lane == 0 ? 0.75 : 0.25) * ($core_y1 - $core_y0)}]
    place_on_grid $sram [expr {$core_x1 - $mid_sram_gap - $sram_width}] \
        [expr {$centre - $sram_height / 2}] R0
}

set queue [dict get $event_queue 0]
lassign [size_of $queue] queue_width queue_height
place_on_grid $queue [expr {$core_x0 + $event_queue_gap}] [expr {($core_y0 + $core_y1 - $queue_height) / 2}] R0

# ===========================================================================
# Pins
# ===========================================================================

# Every pin stands on a track of its layer, at least pin_pitch from the
# pins already on its edge. A pin whose place is taken goes to the nearest
# free track inside the core's span.
set edge_pins {left {} right {} top {} bottom {}}

proc place_edge_pin {name edge position} {
    global tech block dbu width height pin_pitch edge_pins
    global side_pin_layer edge_pin_layer core_x0 core_y0 core_x1 core_y1
    if {$edge in {left right}} {
        set layer  $side_pin_layer
        set tracks [[$block findTrackGrid [$tech findLayer $layer]] getGridY]
        set low    [expr {round($core_y0 * $dbu)}]
        set high   [expr {round($core_y1 * $dbu)}]
    } else {
        set layer  $edge_pin_layer
        set tracks [[$block findTrackGrid [$tech findLayer $layer]] getGridX]
        set low    [expr {round($core_x0 * $dbu)}]
        set high   [expr {round($core_x1 * $dbu)}]
    }
    set first   [lindex $tracks 0]
    set step    [expr {[lindex $tracks 1] - $first}]
    set spacing [expr {round($pin_pitch * $dbu)}]
    set nearest [expr {round(($position * $dbu - $first) / $step)}]
    set taken   [dict get $edge_pins $edge]

    for {set offset 0} {$offset < [llength $tracks]} {incr offset} {
        set index [expr {$nearest + ($offset % 2 ? ($offset + 1) / 2 : -$offset / 2)}]
        set at [expr {$first + $index * $step}]
        if {$at < $low || $at > $high} continue
        set free 1
        foreach other $taken {
            if {abs($at - $other) < $spacing} {
                set free 0
                break
            }
        }
        if {!$free} continue

        set along [expr {double($at) / $dbu}]
        switch $edge {
            left   { set location [list 0 $along] }
            right  { set location [list $width $along] }
            bottom { set location [list $along 0] }
            top    { set location [list $along $height] }
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        dict lappend edge_pins $edge $at
        return
    }
    error "no free track for $name on the $edge edge"
}

# A run of pins at pin_pitch, centred on a point of the edge, in the order
# given from the low end
proc place_pin_run {names edge centre} {
    global pin_pitch
    set position [expr {$centre - ([llength $names] - 1) * $pin_pitch / 2}]
    foreach name $names {
        place_edge_pin $name $edge $position
        set position [expr {$position + $pin_pitch}]
    }
}

# The clock enters under the scheduler channel, where the tree's first
# buffers lie nearest to every tile, with the core reset beside it.
place_edge_pin clk   bottom [expr {$width / 2}]
place_edge_pin rst_n bottom [expr {$width / 2 + 1}]

# Intake over the whole west edge, port 0 at the north end
place_pin_run [lreverse [lsort -dictionary [ports_matching $block {intake*}]]] left [expr {$height / 2}]

# Each command port in its lane's half of the east edge
place_pin_run [lsort -dictionary [ports_matching $block {cmd0*}]] right [expr {3 * $height / 4}]
place_pin_run [lsort -dictionary [ports_matching $block {cmd1*}]] right [expr {$height / 4}]

# Backward port over the scheduler channel
place_pin_run [lsort -dictionary [ports_matching $block {bwd_*}]] top [expr {$width / 2}]

# APB in the west half of the south edge
place_pin_run [lsort -dictionary [ports_matching $block {apb_*}]] bottom [expr {$width / 4}]

# Scan ports spread over the south edge in the order of their chains.
# Those that land in the APB run move to its nearest free end.
set scan_ports [lmap entry [lsort -dictionary -index 1 \
    [lmap name [ports_matching $block {scan_*}] {list $name [regexp -inline {\d+} $name]}]] {lindex $entry 0}]
set spread [expr {($core_x1 - $core_x0) / [llength $scan_ports]}]
set position [expr {$core_x0 + $spread / 2}]
foreach name $scan_ports {
    place_edge_pin $name bottom $position
    set position [expr {$position + $spread}]
}

set unplaced {}
foreach bterm [$block getBTerms] {
    if {[llength [$bterm getBPins]] == 0} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced]} {
    error "ports without a pin: $unplaced"
}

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
puts $report [format "tile_gap_um         %.2f" $tile_gap]
puts $report [format "north_band_um       %.2f" [expr {$height - $north_y - $tile_height}]]
puts $report [format "south_band_um       %.2f" $south_y]
close $report

write_db  $flow_dir/1_floorplan.odb
write_def $flow_dir/1_floorplan.def
