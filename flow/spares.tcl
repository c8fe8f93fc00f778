# ---------------------------------------------------------------------------
# spares.tcl : spare-cell reserve placed beside the main units
# ---------------------------------------------------------------------------

source flow/setup.tcl
source flow/settings.tcl

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# SPARE_CASE names a script read after the settings and the database, for
# the test of the checks on the reserve.
if {[info exists ::env(SPARE_CASE)]} {
    source $::env(SPARE_CASE)
}

# ===========================================================================
# Free sites
# ===========================================================================

# Rows stop at the macros. Taps, endcaps, the macros' halos and the
# placement blockages are taken out of each row, and so is every spare as
# it is placed. The logic cells are still at their global places and are
# legalized around the spares later.
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list $row [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set rows        [lsort -integer -index 2 $rows]
set site_width  [[[lindex $rows 0 0] getSite] getWidth]
set row_height  [[[lindex $rows 0 0] getSite] getHeight]

set blocked {}
proc block_box {x0 y0 x1 y1} {
    global rows blocked
    foreach entry $rows {
        lassign $entry row rx0 ry0 rx1 ry1
        if {$ry1 <= $y0 || $ry0 >= $y1} continue
        dict lappend blocked $ry0 [list $x0 $x1]
    }
}

set halo [expr {round($macro_halo * $dbu)}]
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
        block_box [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                  [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
    } elseif {[$inst isFixed]} {
        block_box [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    block_box [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

proc span_free {row_y x0 x1} {
    global blocked
    if {![dict exists $blocked $row_y]} {
        return 1
    }
    foreach span [dict get $blocked $row_y] {
        lassign $span b0 b1
        if {$x0 < $b1 && $x1 > $b0} {
            return 0
        }
    }
    return 1
}

# ===========================================================================
# Kinds
# ===========================================================================

# A spare kind must be a library cell that the flow has not made
# dont_use. That takes in the kit's banned cells, the fractional drives
# and the SLVT flops.
proc check_kind {kind} {
    global spare_suffix
    set cells [get_lib_cells -quiet */$kind$spare_suffix]
    if {![llength $cells]} {
        error "spare kind $kind$spare_suffix is in no library"
    }
    foreach cell $cells {
        if {[get_property $cell dont_use]} {
            error "spare kind $kind$spare_suffix is banned (dont_use)"
        }
    }
}

set spare_kinds [concat $spare_gates [list $spare_flop]]
foreach kind [concat $spare_kinds [list $spare_tie]] {
    check_kind $kind
}

# The metal patch is synthesized onto the shared kinds alone, so a mix
# may hold no other.
proc check_mix {mix} {
    global spare_kinds
    foreach {kind number} $mix {
        check_kind $kind
        if {$kind ni $spare_kinds} {
            error "$kind is none of the spare kinds $spare_kinds"
        }
    }
}

# ===========================================================================
# Reserve
# ===========================================================================

# One entry per cluster: tag, unit prefix, cells by kind and the clock of
# each spare flop in turn. A block gives its clusters, or the reserve is
# computed from its logic.
set reserve {}
set clock_nets {}
foreach clock [dict keys $scan_chains] {
    dict set clock_nets $clock [[$block findBTerm $clock] getNet]
}

if {[info exists spare_clusters]} {
    foreach {tag prefix clock mix} $spare_clusters {
        check_mix $mix
        set flops [expr {[dict exists $mix $spare_flop] ? [dict get $mix $spare_flop] : 0}]
        lappend reserve [list $tag $prefix $mix [lrepeat $flops $clock]]
    }
} else {
    check_mix $spare_mix

    # -----------------------------------------------------------------------
    # Units
    # -----------------------------------------------------------------------

    # A unit is the instance path down to the first u_ component that has
    # cells below it, read from the names of the cells. Combinational cells
    # have flat names, so the logic of a unit is found from its flops.
    proc unit_of {name} {
        set path {}
        foreach part [lrange [split $name .] 0 end-1] {
            lappend path $part
            if {[string match u_* $part]} {
                return [join $path .]
            }
        }
        return ""
    }

    proc skipped {unit} {
        global spare_skip_units
        foreach pattern $spare_skip_units {
            if {[string match $pattern $unit]} {
                return 1
            }
        }
        return 0
    }

    set synthesized 0
    set unit_flops {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getName] eq $tap_cell} continue
        incr synthesized
        set unit [unit_of [string map {\\ {}} [$inst getName]]]
        if {$unit eq "" || [skipped $unit]} continue
        if {![dict exists $unit_flops $unit]} {
            dict set unit_flops $unit {}
        }
        if {[string match SDF* [$master getName]]} {
            dict lappend unit_flops $unit $inst
        }
    }
    if {![dict size $unit_flops]} {
        error "no unit found"
    }

    # -----------------------------------------------------------------------
    # Clocks and logic of each unit
    # -----------------------------------------------------------------------

    # Clock port of a flop, back through clock gates and buffers
    proc clock_port {inst} {
        set net [[$inst findITerm CLK] getNet]
        while {$net ne "NULL"} {
            foreach bterm [$net getBTerms] {
                return [$bterm getName]
            }
            set driver NULL
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                }
            }
            if {$driver eq "NULL"} break
            set cell [[$driver getMaster] getName]
            if {[string match ICG* $cell]} {
                set net [[$driver findITerm CLK] getNet]
            } elseif {[regexp {^(BUF|INV)} $cell]} {
                set net [[$driver findITerm A] getNet]
            } else {
                break
            }
        }
        error "clock of [$inst getName] not traced to a port"
    }

    # Flops of the unit and the cells of the fan-in cones of their D pins,
    # back to flops, macros and ports, each cell once
    proc logic_of {flops} {
        set cone {}
        set pending [lmap flop $flops {[$flop findITerm D] getNet}]
        while {[llength $pending]} {
            set pending [lassign $pending net]
            if {$net eq "NULL"} continue
            foreach iterm [$net getITerms] {
                if {![$iterm isOutputSignal]} continue
                set inst [$iterm getInst]
                set master [$inst getMaster]
                if {[dict exists $cone $inst] || [$master isBlock] || [$master isSequential]} continue
                dict set cone $inst 1
                foreach input [$inst getITerms] {
                    if {[$input isInputSignal]} {
                        lappend pending [$input getNet]
                    }
                }
            }
        }
        return [expr {[llength $flops] + [dict size $cone]}]
    }

    set unit_clocks {}
    set unit_logic  {}
    dict for {unit flops} $unit_flops {
        if {![llength $flops]} {
            error "unit $unit has no scan flop"
        }
        set clocks {}
        foreach flop $flops {
            set clock [clock_port $flop]
            if {![dict exists $clock_nets $clock]} {
                error "[$flop getName] is clocked from $clock, which has no scan chain"
            }
            dict incr clocks $clock
        }
        dict set unit_clocks $unit $clocks
        dict set unit_logic $unit [logic_of $flops]
    }
    set all_logic [tcl::mathop::+ {*}[dict values $unit_logic]]

    # -----------------------------------------------------------------------
    # Share of each unit
    # -----------------------------------------------------------------------

    # TOTAL split in proportion to WEIGHTS, the remainder going to the
    # largest fractions, the earlier entry first on a tie
    proc apportion {total weights} {
        set sum [expr {double([tcl::mathop::+ 0 {*}$weights])}]
        if {$sum <= 0} {
            error "cannot share $total over weights $weights"
        }
        set parts {}
        set fractions {}
        set left $total
        foreach weight $weights {
            set exact [expr {$total * $weight / $sum}]
            set part  [expr {int(floor($exact))}]
            lappend fractions [list [llength $parts] [expr {$exact - $part}]]
            lappend parts $part
            incr left -$part
        }
        foreach entry [lrange [lsort -real -decreasing -index 1 $fractions] 0 [expr {$left - 1}]] {
            set index [lindex $entry 0]
            lset parts $index [expr {[lindex $parts $index] + 1}]
        }
        return $parts
    }

    # A unit whose share by logic falls under the floor gets the floor, and
    # the rest is shared again among the others.
    proc share_out {spares} {
        global unit_logic spare_floor
        set floored {}
        while {1} {
            set rest [expr {$spares - $spare_floor * [llength $floored]}]
            set open {}
            set weights {}
            dict for {unit logic} $unit_logic {
                if {$unit ni $floored} {
                    lappend open $unit
                    lappend weights $logic
                }
            }
            set sum [tcl::mathop::+ {*}$weights]
            set under {}
            foreach unit $open weight $weights {
                if {$rest * $weight < $spare_floor * $sum} {
                    lappend under $unit
                }
            }
            if {![llength $under]} break
            lappend floored {*}$under
        }
        set cells {}
        foreach unit [dict keys $unit_logic] {
            dict set cells $unit $spare_floor
        }
        foreach unit $open part [apportion $rest $weights] {
            dict set cells $unit $part
        }
        return $cells
    }

    # The reserve counts its tie cells, one to every spare_tie_group spares
    # of a cluster.
    set routed [expr {round($synthesized * $spare_growth)}]
    set target [expr {round($spare_share * $routed)}]
    set spare_count $target
    while {1} {
        if {$spare_count < $spare_floor * [dict size $unit_logic]} {
            error "a reserve of $target cells cannot give the floor of $spare_floor\
                   to each of [dict size $unit_logic] units"
        }
        set unit_cells [share_out $spare_count]
        set total 0
        foreach count [dict values $unit_cells] {
            incr total [expr {$count + ($count + $spare_tie_group - 1) / $spare_tie_group}]
        }
        if {$total <= $target} break
        incr spare_count -1
    }

    # -----------------------------------------------------------------------
    # Mix of each unit
    # -----------------------------------------------------------------------

    # Flops by their weight, at least spare_flop_floor on each clock of the
    # unit, the rest by the unit's own flops on each clock. Gates are one
    # of each kind, and the rest by weight.
    set gate_kinds   {}
    set gate_weights {}
    foreach {kind weight} $spare_mix {
        if {$kind ne $spare_flop} {
            lappend gate_kinds $kind
            lappend gate_weights $weight
        }
    }
    set flop_weight [expr {[dict exists $spare_mix $spare_flop] ? [dict get $spare_mix $spare_flop] : 0}]
    set mix_weight  [tcl::mathop::+ {*}[dict values $spare_mix]]

    proc unit_tag {unit} {
        set indices ""
        foreach part [lrange [split $unit .] 0 end-1] {
            if {[regexp {\[(\d+)\]$} $part -> index]} {
                append indices $index
            }
        }
        set tag [regsub {^u_} [lindex [split $unit .] end] ""]$indices
        if {![regexp {^[a-z0-9_]+$} $tag] || [string match *_tie_* _${tag}_] || [string match *_low_* _${tag}_]} {
            error "unit $unit gives the tag $tag, which the spare names cannot take"
        }
        return $tag
    }

    set tags {}
    set order [lsort -integer -decreasing -stride 2 -index 1 [lsort -stride 2 -index 0 $unit_cells]]
    foreach {unit cells} $order {
        set clocks [dict get $unit_clocks $unit]
        set floors [expr {$spare_flop_floor * [dict size $clocks]}]
        set flops  [expr {max(round(double($cells) * $flop_weight / $mix_weight), $floors)}]
        set flop_clocks {}
        foreach clock [lsort [dict keys $clocks]] part [apportion [expr {$flops - $floors}] \
                [lmap clock [lsort [dict keys $clocks]] {dict get $clocks $clock}]] {
            lappend flop_clocks {*}[lrepeat [expr {$spare_flop_floor + $part}] $clock]
        }

        set gates [expr {$cells - $flops}]
        if {$gates < [llength $gate_kinds]} {
            error "$cells spares at $unit leave $gates gates for [llength $gate_kinds] kinds"
        }
        set mix {}
        foreach kind $gate_kinds part [apportion [expr {$gates - [llength $gate_kinds]}] $gate_weights] {
            lappend mix $kind [expr {1 + $part}]
        }
        lappend mix $spare_flop $flops

        set tag [unit_tag $unit]
        if {[dict exists $tags $tag]} {
            error "units $unit and [dict get $tags $tag] share the tag $tag"
        }
        dict set tags $tag $unit
        lappend reserve [list $tag $unit. $mix $flop_clocks]
    }
}

set tie_master [$db findMaster $spare_tie$spare_suffix]

# Spares stand two sites apart, in every other row, so that a cluster of
# 400 spares keeps about a fifth of the sites around its unit.
set spare_gap  [expr {2 * $site_width}]
set row_step   2

# Place INST at the free spot nearest to (X, Y), row by row outwards.
proc place_near {inst x y} {
    global rows blocked site_width row_height spare_gap row_step
    set width [[$inst getMaster] getWidth]
    set best {}
    set best_distance {}
    set order {}
    foreach entry $rows {
        lappend order [list [expr {abs([lindex $entry 2] - $y)}] $entry]
    }
    foreach item [lsort -integer -index 0 $order] {
        lassign [lindex $item 1] row rx0 ry0 rx1 ry1
        if {(($ry0 / $row_height) % $row_step) != 0} continue
        set dy [expr {abs($ry0 - $y)}]
        if {$best_distance ne "" && $dy >= $best_distance} break
        set column [expr {round(double($x - $rx0) / $site_width)}]
        for {set step 0} {$step < 400} {incr step} {
            foreach direction {1 -1} {
                set sx [expr {$rx0 + ($column + $direction * $step) * $site_width}]
                if {$sx < $rx0 || $sx + $width > $rx1} continue
                set distance [expr {$dy + abs($sx - $x)}]
                if {$best_distance ne "" && $distance >= $best_distance} continue
                if {[span_free $ry0 [expr {$sx - $spare_gap}] [expr {$sx + $width + $spare_gap}]]} {
                    set best [list $row $sx $ry0]
                    set best_distance $distance
                }
            }
            if {$best_distance ne "" && $dy + $step * $site_width >= $best_distance} break
        }
    }
    if {$best eq ""} {
        error "no free site for [$inst getName]"
    }
    lassign $best row sx sy
    $inst setOrient [$row getOrient]
    $inst setLocation $sx $sy
    $inst setPlacementStatus FIRM
    dict lappend blocked $sy [list $sx [expr {$sx + $width}]]
}

# ===========================================================================
# Placement and tie-offs
# ===========================================================================

set scan_enable [[$block findBTerm scan_en] getNet]

# Gates, tie cells and tie nets become dont_touch once all are joined.
# Flops stay free for the tree builder and are held after it.
set untouched {}

set report [open $flow_dir/reports/spares.rpt w]
if {![info exists spare_clusters]} {
    puts $report [format "%-34s %8d" "synthesized cells" $synthesized]
    puts $report [format "%-34s %8d" "routed cells, estimated" $routed]
    puts $report [format "%-34s %8.4f" "growth, routed to synthesized" $spare_growth]
    puts $report [format "%-34s %8d" "reserve at [expr {100 * $spare_share}]%" $target]
    puts $report [format "%-34s %8d" "floor of a unit" $spare_floor]
    puts $report [format "%-34s %8d" "logic of the units" $all_logic]
    puts $report ""
}
set clock_names [dict keys $clock_nets]
puts $report [format "%-16s %-26s %8s %8s %6s %6s %6s %s %5s" cluster unit x_um y_um logic share cells \
    [join [lmap clock $clock_names {format %8s $clock}] " "] ties]
set total 0
foreach cluster $reserve {
    lassign $cluster tag prefix mix flop_clocks

    # Centroid of the unit's flops
    set sum_x 0
    set sum_y 0
    set count 0
    foreach inst [$block getInsts] {
        if {![string match SDF* [[$inst getMaster] getName]]} continue
        if {[string first $prefix [string map {\\ {}} [$inst getName]]] != 0} continue
        lassign [$inst getLocation] ix iy
        incr sum_x $ix
        incr sum_y $iy
        incr count
    }
    if {$count == 0} {
        error "no flop of $prefix found"
    }
    set cx [expr {$sum_x / $count}]
    set cy [expr {$sum_y / $count}]

    # Cells, largest first, each tied low through the cluster's tie cells
    set spares {}
    foreach {kind number} $mix {
        set master [$db findMaster $kind$spare_suffix]
        if {$master eq "NULL"} {
            error "no master $kind$spare_suffix"
        }
        for {set k 0} {$k < $number} {incr k} {
            set clock [expr {$kind eq $spare_flop ? [lindex $flop_clocks $k] : ""}]
            lappend spares [list [$master getWidth] $master "spare_${tag}_[string tolower $kind]_$k" $clock]
        }
    }
    set spares [lsort -integer -decreasing -index 0 $spares]

    set flops {}
    set ties 0
    set tie_net NULL
    set in_group $spare_tie_group
    foreach spare $spares {
        lassign $spare width master name clock
        set inst [odb::dbInst_create $block $master $name]
        place_near $inst $cx $cy

        if {$in_group == $spare_tie_group} {
            set tie [odb::dbInst_create $block $tie_master "spare_${tag}_tie_$ties"]
            place_near $tie [lindex [$inst getLocation] 0] [lindex [$inst getLocation] 1]
            set tie_net [odb::dbNet_create $block "spare_${tag}_low_$ties"]
            [$tie findITerm L] connect $tie_net
            lappend untouched $tie $tie_net
            incr ties
            set in_group 0
        }
        incr in_group

        # Flops take the clock and scan enable, and scan stitching joins SI
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            switch -- [[$iterm getMTerm] getName] {
                CLK     { $iterm connect [dict get $clock_nets $clock] }
                SE      { $iterm connect $scan_enable }
                SI      { }
                default { $iterm connect $tie_net }
            }
        }
        if {[string match $spare_flop* [$master getName]]} {
            dict incr flops $clock
        } else {
            lappend untouched $inst
        }
    }

    set unit [string trimright $prefix .]
    if {[info exists spare_clusters]} {
        set logic -
        set share -
    } else {
        set logic [dict get $unit_logic $unit]
        set share [format %.1f%% [expr {100.0 * $logic / $all_logic}]]
    }
    set columns [lmap clock $clock_names {format %8d [expr {[dict exists $flops $clock] ? [dict get $flops $clock] : 0}]}]
    puts $report [format "%-16s %-26s %8.2f %8.2f %6s %6s %6d %s %5d" $tag $unit \
        [expr {double($cx) / $dbu}] [expr {double($cy) / $dbu}] $logic $share [llength $spares] \
        [join $columns " "] $ties]
    incr total [expr {[llength $spares] + $ties}]
}
if {[info exists spare_clusters]} {
    puts $report "total $total"
} else {
    puts $report [format "total %d, %.2f%% of %d routed cells estimated" $total [expr {100.0 * $total / $routed}] $routed]
}
close $report

foreach object $untouched {
    $object setDoNotTouch 1
}

global_connect

write_db      $flow_dir/4_1_spares.odb
write_def     $flow_dir/4_1_spares.def
