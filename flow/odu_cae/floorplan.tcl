# ---------------------------------------------------------------------------
# floorplan.tcl : die, bands, macros, pins and taps of odu_cae
# ---------------------------------------------------------------------------

source flow/setup.tcl
source flow/settings.tcl

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
foreach lib [$db getLibs] {
    set site [$lib findSite $site_name]
    if {$site ne "NULL"} break
}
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

# Instances of one master, keyed by the bank index in their names. A lone
# instance without an index is index 0.
proc macros_of {block master_name} {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $master_name} continue
        if {![regexp {(\d+)} [$inst getName] -> index]} {
            set index 0
        }
        if {[dict exists $found $index]} {
            error "two $master_name instances with index $index"
        }
        dict set found $index $inst
    }
    return $found
}

# The router reaches a macro pin only along a track of the pin's layer, so
# a macro goes to the nearest row that puts its pins on those tracks. The
# pins of every SRAM here share one offset to the track pitch, and R0 and
# MY keep it.
proc track_row {inst y} {
    global block row_height dbu
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] in {SIGNAL CLOCK}} break
    }
    set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
    set centre [expr {([$box yMin] + [$box yMax]) / 2}]
    set tracks [[$block findTrackGrid [$box getTechLayer]] getGridY]
    foreach step {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6 7 -7 8 -8} {
        set candidate [expr {$y + $step * $row_height}]
        if {[lsearch -exact -integer $tracks [expr {round($candidate * $dbu) + $centre}]] >= 0} {
            return $candidate
        }
    }
    error "no row near $y um puts the pins of [$inst getName] on tracks"
}

proc place_on_grid {inst x y orientation} {
    global core_x0 core_y0 site_width row_height macro_halo dbu
    set x [expr {$core_x0 + round(($x - $core_x0) / $site_width) * $site_width}]
    set y [expr {$core_y0 + round(($y - $core_y0) / $row_height) * $row_height}]
    set y [track_row $inst $y]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    set halo [expr {round($macro_halo * $dbu)}]
    odb::dbBox_create $inst $halo $halo $halo $halo
}

proc size_of {inst} {
    global dbu
    set master [$inst getMaster]
    list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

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

proc ports_matching {block patterns} {
    set names {}
    foreach bterm [$block getBTerms] {
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} {
                lappend names [$bterm getName]
                break
            }
        }
    }
    return $names
}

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

# Each flop counts as its SDFH or SDFL twin, since the swap comes later.
set cell_area  0.0
set macro_area 0.0
set tap_count  0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> edge drive vt]} {
        set master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
    if {[$master getName] eq $tap_cell} {
        incr tap_count
    }
}
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set start_utilization [expr {100 * ($cell_area + $macro_area) / $core_area}]

file mkdir $flow_dir/reports
set report [open $flow_dir/reports/floorplan.rpt w]
puts $report [format "die_width_um        %.3f" $width]
puts $report [format "die_height_um       %.3f" $height]
puts $report [format "core_area_um2       %.1f" $core_area]
puts $report [format "cell_area_um2       %.1f" $cell_area]
puts $report [format "macro_area_um2      %.1f" $macro_area]
puts $report [format "taps                %d" $tap_count]
puts $report [format "utilization_pct     %.2f" $start_utilization]
puts $report [format "middle_band_um      %.1f" $middle_height]
close $report

write_db  $flow_dir/1_floorplan.odb
write_def $flow_dir/1_floorplan.def
