# ---------------------------------------------------------------------------
# report.tcl : timing, area and threshold mix of a stage
# ---------------------------------------------------------------------------

if {![info exists report_stage]} {
    set report_stage place
}
set report_dir $flow_dir/reports
file mkdir $report_dir

# ===========================================================================
# Timing at SS and FF
# ===========================================================================

report_checks -corner ss -path_delay max -group_path_count 5 -fields {slew capacitance fanout} \
    > $report_dir/${report_stage}_setup.rpt
report_checks -corner ss -path_delay min -group_path_count 5 > $report_dir/${report_stage}_hold.rpt
report_checks -corner ff -path_delay min -group_path_count 5 > $report_dir/${report_stage}_hold_ff.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/${report_stage}_electrical.rpt

set slacks {}
foreach corner {ss ff} {
    dict set slacks setup_wns_${corner}_ps [sta::worst_slack -max -corner $corner]
    dict set slacks setup_tns_${corner}_ps [sta::total_negative_slack -max -corner $corner]
}
foreach corner {ss ff} {
    dict set slacks hold_wns_${corner}_ps [sta::worst_slack -min -corner $corner]
    dict set slacks hold_tns_${corner}_ps [sta::total_negative_slack -min -corner $corner]
}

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
    if {[$master getType] eq "CORE_SPACER"} continue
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

set summary [open $report_dir/${report_stage}_summary.rpt w]
dict for {figure value} $slacks {
    puts $summary [format "%-19s %.1f" $figure $value]
}
puts $summary [format "cells               %d" $cells]
puts $summary [format "cell_area_um2       %.1f" $cell_area]
puts $summary [format "macro_area_um2      %.1f" $macro_area]
puts $summary [format "utilization_pct     %.2f" [expr {100 * ($cell_area + $macro_area) / $core_area}]]
dict for {flavour count} $flavours {
    puts $summary [format "%-19s %.1f" "${flavour}vt_pct" [expr {100.0 * $count / max($cells, 1)}]]
}
close $summary
