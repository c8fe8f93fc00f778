# ---------------------------------------------------------------------------
# scan_swap.tcl : swap the flops to SDFH scan flops
# ---------------------------------------------------------------------------

source flow/setup.tcl

set db    [ord::get_db]
set block [ord::get_db_block]

# ===========================================================================
# Synchronizers
# ===========================================================================

# The elaborated RTL keeps its modules, so the paths of the reset_sync and
# sync_2ff instances can be read from it. Flop names in the netlist begin
# with the path of their instance.
set hierarchy [open $::env(FLOW_HIERARCHY)]
set children {}
set module ""
foreach line [split [read $hierarchy] \n] {
    if {[regexp {^module\s+([A-Za-z_][\w$]*)} $line -> module]} {
        dict set children $module {}
    } elseif {$module ne "" && [regexp {^\s+([A-Za-z_][\w$]*)\s+\\?(\S+)\s*\($} $line -> type name]} {
        dict lappend children $module [list $type $name]
    }
}
close $hierarchy

set reset_paths {}
set sync_paths  {}
set pending [list [list $top ""]]
while {[llength $pending]} {
    set pending [lassign $pending entry]
    lassign $entry module path
    if {![dict exists $children $module]} continue
    foreach child [dict get $children $module] {
        lassign $child type name
        set child_path [expr {$path eq "" ? $name : "$path.$name"}]
        if {[regexp {^reset_sync(__\w+)?$} $type]} {
            lappend reset_paths $child_path
        } elseif {[regexp {^sync_2ff(__\w+)?$} $type]} {
            lappend sync_paths $child_path
        } else {
            lappend pending [list $type $child_path]
        }
    }
}
if {![llength $reset_paths]} {
    error "no reset_sync instance found in $::env(FLOW_HIERARCHY)"
}

proc plain_name {inst} {
    string map {\\ {}} [$inst getName]
}

proc owner {name paths} {
    foreach path $paths {
        if {[string first "$path." $name] == 0} {
            return $path
        }
    }
    return ""
}

# The flop behind a net, through buffers and inverters; empty if none.
proc driving_flop {net} {
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set cell [[$driver getMaster] getName]
        if {[regexp {^(BUF|INV)x} $cell]} {
            set net [[$driver findITerm A] getNet]
        } elseif {[regexp {^DFF} $cell]} {
            return $driver
        } else {
            return ""
        }
    }
    return ""
}

# ===========================================================================
# Swap
# ===========================================================================

set scan_en [$block findBTerm scan_en]
set scan_en_net [$scan_en getNet]
if {$scan_en_net eq "NULL"} {
    set scan_en_net [odb::dbNet_create $block scan_en]
    $scan_en connect $scan_en_net
}

set kept    {}
set swapped 0
foreach inst [$block getInsts] {
    set cell [[$inst getMaster] getName]
    if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} $cell -> edge drive vt]} continue
    set name [plain_name $inst]

    if {[owner $name $reset_paths] ne ""} {
        lappend kept [list $name reset_sync]
        continue
    }
    set sync [owner $name $sync_paths]
    if {$sync ne ""} {
        set source [driving_flop [[$inst findITerm D] getNet]]
        if {$source eq "" || [owner [plain_name $source] [list $sync]] eq ""} {
            lappend kept [list $name sync_2ff]
            continue
        }
    }

    set scan_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
    set full_name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $full_name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_inst findITerm $pin] connect $net
        }
    }
    [$scan_inst findITerm SE] connect $scan_en_net
    incr swapped
}

# ---------------------------------------------------------------------------
# Test enables of inferred clock gates
# ---------------------------------------------------------------------------

# Synthesis ties the test enable of each clock gate that it infers low.
# Each is joined to scan_en, so that shift clocks every register behind it.
proc tie_low_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
            return [$iterm getInst]
        }
    }
    return ""
}

set joined_gates 0
set ties {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set test_enable [$inst findITerm SE]
    set net [$test_enable getNet]
    if {$net ne "NULL" && [$net getName] eq [$scan_en_net getName]} continue
    set tie [expr {$net eq "NULL" ? "" : [tie_low_driver $net]}]
    if {$tie eq ""} {
        error "clock gate [plain_name $inst]: test enable neither on scan_en nor tied low"
    }
    $test_enable disconnect
    $test_enable connect $scan_en_net
    dict set ties [$tie getName] $tie
    incr joined_gates
}

# Tie cells left without a load go
set removed_ties 0
dict for {name tie} $ties {
    set net [[$tie findITerm L] getNet]
    if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $net
        incr removed_ties
    }
}

global_connect

# ===========================================================================
# Results
# ===========================================================================

set report [open $flow_dir/reports/scan_swap.rpt w]
puts $report "swapped_flops  $swapped"
puts $report "kept_flops     [llength $kept]"
puts $report "joined_gates   $joined_gates"
puts $report "removed_ties   $removed_ties"
foreach entry $kept {
    puts $report "kept           [lindex $entry 0] ([lindex $entry 1])"
}
close $report

write_db  $flow_dir/3_scan_swap.odb
write_def $flow_dir/3_scan_swap.def
