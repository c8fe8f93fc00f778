# ---------------------------------------------------------------------------
# sram_hold_margin.tcl : hold at SRAM inputs, estimated against extracted
# ---------------------------------------------------------------------------

# Run in the layout tool on the routed database with FLOW_DB_IN, the
# extracted parasitics in HOLD_SPEF and the report in HOLD_REPORT. Each SRAM
# input is timed for hold at FF twice, with the placement estimate that the
# tree stage repairs against and with the extracted parasitics.

source flow/setup.tcl
source flow/settings.tcl

set ::clock_tree_built 1
set block [ord::get_db_block]

set inputs {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        set pin [get_pins "[string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]"]
        if {[llength $pin] && [[$iterm getMTerm] getName] ne "clk"} {
            lappend inputs $pin
        }
    }
}

proc endpoint_slacks {pins} {
    set slacks {}
    foreach pin $pins {
        set path [find_timing_paths -to $pin -path_delay min -corner ff]
        if {[llength $path]} {
            dict set slacks [get_full_name $pin] [expr {[get_property $path slack]}]
        }
    }
    return $slacks
}

read_constraints_again {estimate_parasitics -placement}
set estimated [endpoint_slacks $inputs]
read_constraints_again [list read_spef $::env(HOLD_SPEF)]
set extracted [endpoint_slacks $inputs]

set report [open $::env(HOLD_REPORT) w]
set losses {}
dict for {pin slack} $estimated {
    if {![dict exists $extracted $pin]} continue
    lappend losses [expr {$slack - [dict get $extracted $pin]}]
}
set losses [lsort -real $losses]
set count [llength $losses]
if {$count == 0} {
    error "no SRAM input was timed"
}
set mean [expr {[tcl::mathop::+ {*}$losses] / $count}]
puts $report [format "sram_inputs          %d" $count]
puts $report [format "loss_mean_ps         %.1f" $mean]
puts $report [format "loss_p99_ps          %.1f" [lindex $losses [expr {int(0.99 * ($count - 1))}]]]
puts $report [format "loss_max_ps          %.1f" [lindex $losses end]]
puts $report [format "loss_min_ps          %.1f" [lindex $losses 0]]
set worst_pin ""
set worst 1e9
dict for {pin slack} $extracted {
    if {$slack < $worst} {
        set worst $slack
        set worst_pin $pin
    }
}
puts $report [format "extracted_worst_ps   %.1f at %s" $worst $worst_pin]
close $report
