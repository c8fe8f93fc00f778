# ---------------------------------------------------------------------------
# floorplan_lib.tcl : macro, pin and area procedures of the floorplans
# ---------------------------------------------------------------------------

# The procedures read the globals that a floorplan script sets once the
# die stands: block, dbu, site_width, row_height, core_x0, core_y0 and
# macro_halo.

proc find_site {db name} {
    foreach lib [$db getLibs] {
        set site [$lib findSite $name]
        if {$site ne "NULL"} {
            return $site
        }
    }
    error "no site $name in the libraries"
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

# Lower left corner of a placed instance in um
proc origin_of {inst} {
    global dbu
    set box [$inst getBBox]
    list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]
}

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

# ===========================================================================
# Starting utilization
# ===========================================================================

# Cell and macro area over the core, with each flop counted as its SDFH or
# SDFL twin, since the swap comes later. Taps and endcaps count as cells.
proc start_areas {db block core_area tap_cell} {
    set dbu [$block getDbUnitsPerMicron]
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
    dict create cell_area $cell_area macro_area $macro_area taps $tap_count \
        utilization [expr {100 * ($cell_area + $macro_area) / $core_area}]
}
