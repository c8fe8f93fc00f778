# ---------------------------------------------------------------------------
# spares.tcl : spare-cell reserve placed beside the main units
# ---------------------------------------------------------------------------

source flow/setup.tcl
source flow/settings.tcl

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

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
# Reserve
# ===========================================================================

# Per cluster: the unit's instance prefix, its clock and the cells. The
# LIST_PEAK change of metal revision 1, synthesized onto the spare kinds,
# takes 259 gates and 16 flops: 215 gates and the flops at the event queue,
# 34 gates at the indirect access result and 10 at the APB read data. The
# clusters at those three units hold their part twice over, rounded up,
# and every other main unit gets three flops, six gates and a buffer for
# later changes.
set list_peak_mix {
    INVx1 100 NAND2x1 60 NOR2x1 80 NAND3x1 24 NOR3x1 16 AOI21x1 88 OAI21x1 40
    AOI22x1 36 OAI22x1 30 XOR2x1 6 XNOR2x1 10 BUFx4f 10 SDFHx1 32
}
set decode_mix {
    INVx1 24 NAND2x1 12 NOR2x1 16 NAND3x1 8 NOR3x1 4 AOI21x1 4 OAI21x1 16
    AOI22x1 4 OAI22x1 4 BUFx4f 4 SDFHx1 3
}
set id_mix {
    INVx1 4 NAND2x1 4 NOR2x1 8 NAND3x1 4 NOR3x1 8 AOI21x1 2 OAI21x1 2 BUFx4f 1 SDFHx1 3
}
set unit_mix {
    INVx1 2 NAND2x1 1 NOR2x1 1 AOI21x1 1 OAI21x1 1 BUFx4f 1 SDFHx1 3
}

set clusters [list \
    eq    u_event_queue.        clk      $list_peak_mix \
    ind   u_indirect_access.    clk      $decode_mix \
    apb   u_apb_slave.          apb_pclk $id_mix \
    cnt   u_counter_bank.       clk      $unit_mix \
    sch   u_bank_scheduler.     clk      $unit_mix \
    mrg   u_event_merge.        clk      $unit_mix \
    seq   u_sweep_sequencer.    clk      $unit_mix \
    ho    u_ho_state.           clk      $unit_mix \
    bwd   u_backward_port.      clk      $unit_mix \
    init  u_init_engine.        clk      $unit_mix]
foreach index {0 1 2 3} {
    lappend clusters in$index "g_intake\[$index\].u_intake_fifo." clk $unit_mix
    lappend clusters sp$index "g_tile\[$index\].u_state_port."    clk $unit_mix
    lappend clusters pp$index "g_tile\[$index\].u_prov_port."     clk $unit_mix
}
foreach index {0 1} {
    lappend clusters mp$index "g_mid\[$index\].u_mid_port."    clk $unit_mix
    lappend clusters ln$index "g_lane\[$index\].u_sweep_lane." clk $unit_mix
    lappend clusters cp$index "g_lane\[$index\].u_cmd_port."   clk $unit_mix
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

set clock_nets [dict create clk [[$block findBTerm clk] getNet] apb_pclk [[$block findBTerm apb_pclk] getNet]]
set scan_enable [[$block findBTerm scan_en] getNet]

# Gates, tie cells and tie nets become dont_touch once all are joined.
# Flops stay free for the tree builder and are held after it.
set untouched {}

set report [open $flow_dir/reports/spares.rpt w]
puts $report [format "%-6s %-32s %8s %8s %6s %5s %5s" cluster unit x_um y_um cells flops ties]
set total 0
foreach {tag prefix clock mix} $clusters {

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
            lappend spares [list [$master getWidth] $master "spare_${tag}_[string tolower $kind]_$k"]
        }
    }
    set spares [lsort -integer -decreasing -index 0 $spares]

    set flops 0
    set ties 0
    set tie_net NULL
    set in_group $spare_tie_group
    foreach spare $spares {
        lassign $spare width master name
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
            incr flops
        } else {
            lappend untouched $inst
        }
    }

    puts $report [format "%-6s %-32s %8.2f %8.2f %6d %5d %5d" $tag $prefix \
        [expr {double($cx) / $dbu}] [expr {double($cy) / $dbu}] [llength $spares] $flops $ties]
    incr total [expr {[llength $spares] + $ties}]
}
puts $report "total $total"
close $report

foreach object $untouched {
    $object setDoNotTouch 1
}

global_connect

write_db      $flow_dir/4_1_spares.odb
write_def     $flow_dir/4_1_spares.def
