# ---------------------------------------------------------------------------
# report.tcl : timing, area and threshold mix of a placed stage
# ---------------------------------------------------------------------------

set report_dir $flow_dir/reports
file mkdir $report_dir

# ===========================================================================
# Timing at SS
# ===========================================================================

report_checks -corner ss -path_delay max -group_path_count 5 -fields {slew capacitance fanout} \
    > $report_dir/place_setup.rpt
report_checks -corner ss -path_delay min -group_path_count 5 > $report_dir/place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/place_electrical.rpt

set wns [sta::worst_slack -max -corner ss]
set tns [sta::total_negative_slack -max -corner ss]

# ===========================================================================
# Cells
# ===========================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set cells 0
set cell_area 0.0
set macro_area 0.0
set flavours {L 0 R 0 SL 0}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[$master getType] ne "CORE"} continue
    incr cells
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
        dict incr flavours $flavour
    }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

set summary [open $report_dir/place_summary.rpt w]
puts $summary [format "setup_wns_ss_ps     %.1f" $wns]
puts $summary [format "setup_tns_ss_ps     %.1f" $tns]
puts $summary [format "cells               %d" $cells]
puts $summary [format "cell_area_um2       %.1f" $cell_area]
puts $summary [format "macro_area_um2      %.1f" $macro_area]
puts $summary [format "utilization_pct     %.2f" [expr {100 * ($cell_area + $macro_area) / $core_area}]]
dict for {flavour count} $flavours {
    puts $summary [format "%-19s %.1f" "${flavour}vt_pct" [expr {100.0 * $count / max($cells, 1)}]]
}
close $summary
