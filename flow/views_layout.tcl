# ---------------------------------------------------------------------------
# views_layout.tcl : LEF abstract and netlists of the block
# ---------------------------------------------------------------------------

set top      $::env(DESIGN_TOP)
set view_dir $::env(VIEW_DIR)

set_thread_count $::env(THREADS)
read_db $::env(VIEW_DB)

# ===========================================================================
# Abstract
# ===========================================================================

# Every layer that the block uses is blocked over the whole outline, so
# the chip routes to the edge pins and over none of the block.
write_abstract_lef -bloat_occupied_layers $view_dir/$top.lef

# ===========================================================================
# Netlists
# ===========================================================================

# Taps and fillers carry no signal, as in the routed netlist of the flow.
set physical_cells {TAPCELL_ASAP7_75t_L FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
write_verilog -remove_cells $physical_cells $view_dir/$top.v
write_verilog -include_pwr_gnd -remove_cells $physical_cells $view_dir/${top}_pg.v

# ===========================================================================
# Wrapper for the read-back
# ===========================================================================

# A top with one instance of the block, every signal pin on a port of the
# same name, written from the block's own ports.
set widths {}
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set direction [string tolower [$bterm getIoType]]
    if {[regexp {^(.+)\[(\d+)\]$} $name -> base bit]} {
        set width [expr {[dict exists $widths $base] ? max([lindex [dict get $widths $base] 1], $bit + 1) : $bit + 1}]
        dict set widths $base [list $direction $width]
    } else {
        dict set widths $name [list $direction 0]
    }
}

set wrapper [open $view_dir/work/${top}_wrapper.v w]
puts $wrapper "module ${top}_wrapper ([join [dict keys $widths] {, }]);"
dict for {name entry} $widths {
    lassign $entry direction width
    set range [expr {$width ? "\[[expr {$width - 1}]:0\] " : ""}]
    puts $wrapper "  $direction $range$name;"
}
set connections [lmap name [dict keys $widths] { string cat ".$name" "($name)" }]
puts $wrapper "  $top u_block ([join $connections {, }]);"
puts $wrapper "endmodule"
close $wrapper

# ===========================================================================
# Pin report
# ===========================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set report [open $view_dir/pins.rpt w]

proc microns {value} {
    global dbu
    return [format %.3f [expr {double($value) / $dbu}]]
}

proc pin_side {box} {
    global die
    if {[$box xMin] == [$die xMin]} { return west }
    if {[$box xMax] == [$die xMax]} { return east }
    if {[$box yMin] == [$die yMin]} { return south }
    if {[$box yMax] == [$die yMax]} { return north }
    return inside
}

# Signal pins by port, side and layer, with their span along the edge
set groups {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set side [pin_side $box]
            set along [expr {$side in {west east} ? [$box yMin] : [$box xMin]}]
            set key [list [regsub {\[\d+\]$} [$bterm getName] ""] $side [[$box getTechLayer] getName]]
            dict lappend groups $key $along
        }
    }
}
puts $report [format "%-16s %-6s %-6s %6s %10s %10s" port side layer pins from_um to_um]
set totals {}
dict for {key places} $groups {
    lassign $key port side layer
    dict incr totals "$side $layer" [llength $places]
    puts $report [format "%-16s %-6s %-6s %6d %10s %10s" $port $side $layer [llength $places] \
        [microns [tcl::mathfunc::min {*}$places]] [microns [tcl::mathfunc::max {*}$places]]]
}
puts $report ""
dict for {key count} $totals {
    puts $report [format "total %-6s %-6s %6d" {*}$key $count]
}

# Clock, reset and test entries with the cells that they reach first
puts $report ""
foreach name {clk apb_pclk rst_n apb_presetn scan_en scan_mode} {
    set bterm [$block findBTerm $name]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set first {}
    set next {}
    foreach iterm [[$bterm getNet] getITerms] {
        set instance [$iterm getInst]
        lappend first "[$instance getName] ([[$instance getMaster] getName])"
        foreach output [$instance getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
            foreach load [[$output getNet] getITerms] {
                if {[$load isInputSignal]} {
                    dict incr next [[[$load getInst] getMaster] getName]
                }
            }
        }
    }
    puts $report [format "entry %-12s %-6s %-4s x %s y %s" $name [pin_side $box] \
        [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName] \
        [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
    puts $report "      drives [join $first {, }]"
    puts $report "      then   [join [lmap {master count} $next { string cat "$count $master" }] {, }]"
}

# Supply pins
puts $report ""
foreach name {VDD VSS} {
    set shapes {}
    foreach bpin [[$block findBTerm $name] getBPins] {
        foreach box [$bpin getBoxes] {
            lappend shapes [list [[$box getTechLayer] getName] [microns [$box xMin]] [microns [$box xMax]] \
                [microns [$box yMin]] [microns [$box yMax]]]
        }
    }
    puts $report "supply $name [llength $shapes] shapes"
    foreach shape [lsort -real -index 1 $shapes] {
        puts $report [format "      %-4s x %8s to %8s  y %8s to %8s" {*}$shape]
    }
}
close $report
