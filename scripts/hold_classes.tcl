# ---------------------------------------------------------------------------
# hold_classes.tcl : hold buffers by start and end point
# ---------------------------------------------------------------------------

# Run in the layout tool with FLOW_DB_IN set; HOLD_REPORT names the report.

read_db $::env(FLOW_DB_IN)
set block [ord::get_db_block]

proc is_hold {inst} {
    string match hold* [$inst getName]
}

# Sink pins past a hold buffer, through further hold buffers, inverters and
# buffers
proc sinks {inst} {
    set found {}
    set pending [list $inst]
    while {[llength $pending]} {
        set pending [lassign $pending buffer]
        foreach out [$buffer getITerms] {
            if {![$out isOutputSignal] || [$out getNet] eq "NULL"} continue
            set net [$out getNet]
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set load [$iterm getInst]
                if {[is_hold $load] || [regexp {^(INV|BUF)x} [[$load getMaster] getName]]} {
                    lappend pending $load
                } else {
                    lappend found [list [[$load getMaster] getName] [[$iterm getMTerm] getName] [$load getName]]
                }
            }
            foreach bterm [$net getBTerms] {
                lappend found [list port [$bterm getName] port]
            }
        }
    }
    return $found
}

# Driver ahead of a hold buffer, through further hold buffers
proc source_of {inst} {
    while {1} {
        set net "NULL"
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                set net [$iterm getNet]
            }
        }
        if {$net eq "NULL"} {
            return "none"
        }
        foreach bterm [$net getBTerms] {
            return "input port"
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
                if {[is_hold $driver]} {
                    set inst $driver
                    break
                }
                set master [[$driver getMaster] getName]
                if {[regexp {^(SDF|DFF)} $master]} {
                    return "flop"
                }
                if {[[$driver getMaster] isBlock]} {
                    return "SRAM output"
                }
                return "gate"
            }
        }
    }
}

proc end_class {sink} {
    lassign $sink master pin name
    if {$master eq "port"} {
        return "output port"
    }
    if {[regexp {^SDF} $master] && $pin eq "SI"} {
        return "scan input"
    }
    if {[regexp {^SDF} $master] && $pin eq "SE"} {
        return "scan enable"
    }
    if {[regexp {^(SDF|DFF)} $master]} {
        return "flop data"
    }
    if {[regexp {^fake} $master]} {
        return "SRAM pin"
    }
    if {[regexp {^ICG} $master]} {
        return "clock gate"
    }
    return "other"
}

set counts {}
set total 0
foreach inst [$block getInsts] {
    if {![is_hold $inst]} continue
    incr total
    set ends [lsort -unique [lmap sink [sinks $inst] {end_class $sink}]]
    set key "[source_of $inst] -> [join $ends {, }]"
    dict incr counts $key
}

set report [open $::env(HOLD_REPORT) w]
puts $report [format "hold_buffers %d" $total]
foreach {key count} [lsort -stride 2 -index 1 -integer -decreasing $counts] {
    puts $report [format "%6d  %s" $count $key]
}
close $report
