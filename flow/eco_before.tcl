# ---------------------------------------------------------------------------
# eco_before.tcl : frozen layout timed on the updated kit
# ---------------------------------------------------------------------------

source flow/eco_setup.tcl

# ===========================================================================
# Extraction with the updated rules
# ===========================================================================

extract_parasitics -ext_model_file $extraction_rules
write_spef $flow_dir/9_route_kit.spef
read_constraints_again [list read_extracted_parasitics $flow_dir/9_route_kit.spef]

# ===========================================================================
# Reports
# ===========================================================================

set report_stage before
source flow/report.tcl
report_modes $flow_dir/9_route_kit.spef $flow_dir/reports/before_modes.rpt

set counts {}
foreach inst [banned_instances] {
    dict incr counts [[$inst getMaster] getName]
}
set channel [open $flow_dir/reports/before_banned.rpt w]
dict for {master count} [lsort -stride 2 $counts] {
    puts $channel [format "%-28s %6d" $master $count]
}
puts $channel [format "%-28s %6d" "banned instances" [llength [banned_instances]]]
close $channel
