# ---------------------------------------------------------------------------
# gate_timing.tcl : clock arrival by sink class and gate enable slack
# ---------------------------------------------------------------------------

# Run in the layout tool on a routed database with FLOW_DB_IN, its
# parasitics in GATE_SPEF and the report in GATE_REPORT. The late arrival
# is the slow corner's and the early one the fast corner's. Each SRAM
# gate's enable slack at SS is listed, and the other gates' by kind.

source flow/setup.tcl

set ::clock_tree_built 1
read_constraints_again [list read_spef $::env(GATE_SPEF)]
set block [ord::get_db_block]

# Gate in front of a clock pin, through buffers; empty if none
proc clock_gate_of {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver [$other getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set cell [[$driver getMaster] getName]
        if {[string match ICG* $cell]} {
            return $driver
        } elseif {[string match BUF* $cell]} {
            set net [[$driver findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# ===========================================================================
# Sinks by class
# ===========================================================================

set classes {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [string map {\\ {}} [$inst getName]]
    if {[$master isBlock]} {
        set pins {clk rclk wclk}
    } elseif {[regexp {^(SDF|DFF)} [$master getName]]} {
        set pins {CLK}
    } else {
        continue
    }
    foreach pin $pins {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        set gate [clock_gate_of $iterm]
        if {[$master isBlock]} {
            set class [expr {$gate eq "" ? "sram_ungated" : "sram_gated"}]
        } elseif {$gate eq ""} {
            set class register_ungated
        } elseif {[string match *.u_icg [string map {\\ {}} [$gate getName]]]} {
            set class register_rtl_gate
        } else {
            set class register_inferred_gate
        }
        if {[string match spare_* $name]} {
            set class spare
        }
        set sta_pin [get_pins -quiet $name/$pin]
        if {![llength $sta_pin]} continue
        dict lappend classes $class [list [get_property $sta_pin arrival_max_rise] \
                                          [get_property $sta_pin arrival_min_rise]]
    }
}

# ===========================================================================
# Report
# ===========================================================================

proc spread {values} {
    set values [lsort -real $values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    return [format "%7.1f %7.1f %7.1f" [lindex $values 0] $mean [lindex $values end]]
}

set report [open $::env(GATE_REPORT) w]
puts $report [format "%-24s %6s   %-23s   %-23s" class sinks "SS late min mean max" "FF early min mean max"]
foreach class {register_ungated register_rtl_gate register_inferred_gate sram_ungated sram_gated spare} {
    if {![dict exists $classes $class]} continue
    set entries [dict get $classes $class]
    set late  [lmap entry $entries {lindex $entry 0}]
    set early [lmap entry $entries {lindex $entry 1}]
    puts $report [format "%-24s %6d   %s   %s" $class [llength $entries] [spread $late] [spread $early]]
}

# ===========================================================================
# Enable slack at SS
# ===========================================================================

set sram_gates {}
set kind_slacks {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set name [string map {\\ {}} [$inst getName]]
    set path [find_timing_paths -to [get_pins $name/ENA] -path_delay max -corner ss]
    if {![llength $path]} {
        error "enable of $name is not timed"
    }
    set slack [expr {[get_property $path slack]}]
    set sram 0
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            set sram 1
        }
    }
    if {$sram} {
        lappend sram_gates [list $name [[$inst getMaster] getName] $slack]
    } else {
        set kind [expr {[string match *.u_icg $name] ? "rtl" : "inferred"}]
        dict lappend kind_slacks $kind $slack
    }
}

puts $report ""
puts $report [format "%-48s %-20s %s" "SRAM gate" cell "enable slack SS"]
foreach entry [lsort -index 0 $sram_gates] {
    puts $report [format "%-48s %-20s %7.1f" {*}$entry]
}
puts $report ""
puts $report [format "%-10s %6s %8s %8s %s" gates count worst mean "under 100 ps"]
dict for {kind slacks} $kind_slacks {
    set slacks [lsort -real $slacks]
    set low 0
    foreach slack $slacks {
        if {$slack < 100} {
            incr low
        }
    }
    set mean [expr {[tcl::mathop::+ {*}$slacks] / [llength $slacks]}]
    puts $report [format "%-10s %6d %8.1f %8.1f %d" $kind [llength $slacks] [lindex $slacks 0] $mean $low]
}
close $report
