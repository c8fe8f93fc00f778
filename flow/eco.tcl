# ---------------------------------------------------------------------------
# eco.tcl : kit-update ECO on the frozen routed database
# ---------------------------------------------------------------------------

source flow/eco_setup.tcl
source flow/settings.tcl

set block [ord::get_db_block]

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# ===========================================================================
# Frozen layout on the updated kit
# ===========================================================================

extract_parasitics -ext_model_file $extraction_rules
write_spef $flow_dir/9_route_kit.spef
read_constraints_again [list read_extracted_parasitics $flow_dir/9_route_kit.spef]

# Masters, places and the pins of every net at the start
set start_cells {}
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

set start_nets {}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set start_nets [$net getName] [net_pins $net]
    }
}

# ===========================================================================
# Banned cells
# ===========================================================================

# The fillers go out so that larger cells and new buffers find room, and
# come back after routing.
remove_fillers
global_route -start_incremental

proc drive_of {name} {
    if {![regexp {^(.*)x(p?[0-9]+(p[0-9]+)?)([A-Z]*)_ASAP7_75t_(L|R|SL)$} $name -> family drive - tag vt]} {
        return {}
    }
    return [list $family [string map {p .} [string trimleft $drive 0]] $tag $vt]
}

# A banned cell becomes the same cell at LVT where that is allowed, which
# takes every SLVT sequential cell, and else the next larger drive of its
# family at its own threshold.
proc allowed_cell {master} {
    regexp {^(.*)_ASAP7_75t_(L|R|SL)$} $master -> base vt
    set lvt ${base}_ASAP7_75t_L
    if {$vt eq "SL" && [lsearch -exact $::banned $lvt] < 0 && [get_lib_cells -quiet */$lvt] ne ""} {
        return $lvt
    }
    lassign [drive_of $master] family drive tag
    if {$family eq ""} {
        error "eco: cannot read the drive of $master"
    }
    set best ""
    foreach cell [get_lib_cells -quiet */${family}x*${tag}_ASAP7_75t_${vt}] {
        set name [get_name $cell]
        lassign [drive_of $name] other_family other_drive other_tag
        if {$other_family ne $family || $other_tag ne $tag || $other_drive <= $drive} continue
        if {[lsearch -exact $::banned $name] >= 0} continue
        if {$best eq "" || $other_drive < [lindex [drive_of $best] 1]} {
            set best $name
        }
    }
    if {$best eq ""} {
        error "eco: $master has no allowed drive in its family, so it needs a remap by hand"
    }
    return $best
}

foreach inst [banned_instances] {
    replace_cell [$inst getName] [allowed_cell [[$inst getMaster] getName]]
}

# ===========================================================================
# Repair
# ===========================================================================

# Pins are not swapped, so that logic stays as frozen but for sizes and
# buffers.
repair_design
# The indirect read data registers keep their setup reserve for a metal
# change that splices into their D pins, as in the frozen flow.
set splice_pins [lmap cell [get_cells $splice_registers] {get_pins [get_full_name $cell]/CLK}]
set_clock_uncertainty -setup $splice_uncertainty $splice_pins
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
unset_clock_uncertainty -setup $splice_pins

# The repair times extracted wires, where the frozen layout read 7.5 ps of
# hold at FF against 5.5 ps at sign-off, so 5 ps in hand keeps sign-off
# positive. Hold is repaired only if an end falls under that, because the
# repair also pads every end that meets hold narrowly, which took over 900
# buffers on the frozen layout. The flow's SRAM hold uncertainty stands
# for estimated wires and is left out.
set eco_hold_margin 5
if {[sta::worst_slack -min] < $eco_hold_margin} {
    repair_timing -hold -hold_margin $eco_hold_margin
}

# ===========================================================================
# Legalization
# ===========================================================================

# Cells that kept their place and width are held, so that only new and
# resized cells move.
set held {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name] || [$inst getPlacementStatus] ne "PLACED"} continue
    lassign [dict get $start_cells $name] master location
    set now [$inst getMaster]
    set then [[ord::get_db] findMaster $master]
    if {[$now getWidth] == [$then getWidth] && [$inst getLocation] eq $location} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
check_placement

# ===========================================================================
# Routes
# ===========================================================================

# A net whose pins changed, or whose cells moved or took a master with
# other pin shapes, loses its wires and is routed anew.
proc pin_shapes {master} {
    set shapes [list [$master getWidth] [$master getHeight]]
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] \
                    [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    return [lsort $shapes]
}

proc pins_alike {first second} {
    if {$first eq $second} {
        return 1
    }
    set db [ord::get_db]
    return [expr {[pin_shapes [$db findMaster $first]] eq [pin_shapes [$db findMaster $second]]}]
}

set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_cells $name]} {
        lassign [dict get $start_cells $name] master location orient
        if {[$inst getLocation] eq $location && [$inst getOrient] eq $orient &&
            [pins_alike $master [[$inst getMaster] getName]]} continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] 1
        }
    }
}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $start_nets $name] || [dict get $start_nets $name] ne [net_pins $net]} {
        dict set touched $name 1
    }
}
set destroyed 0
foreach name [dict keys $touched] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
}
puts "eco: [dict size $touched] nets touched, wires of $destroyed destroyed"

global_route -end_incremental -congestion_report_file $flow_dir/reports/congestion.rpt

# The router refuses a report path through a link, and build is one.
detailed_route -output_drc [file normalize $flow_dir/reports/route_drc.rpt] -verbose 1
check_antennas -report_file $flow_dir/reports/antennas.rpt

filler_placement $filler_cells
global_connect
check_placement

write_db      $flow_dir/10_eco.odb
write_def     $flow_dir/10_eco.def
write_verilog -remove_cells [concat $tap_cell $filler_cells] $flow_dir/10_eco.v

# ===========================================================================
# Reports
# ===========================================================================

extract_parasitics -ext_model_file $extraction_rules
write_spef $flow_dir/10_eco.spef
read_constraints_again [list read_extracted_parasitics $flow_dir/10_eco.spef]

set report_stage eco
source flow/report.tcl
report_modes $flow_dir/10_eco.spef $flow_dir/reports/eco_modes.rpt
puts "eco: [llength [banned_instances]] banned instances left"
