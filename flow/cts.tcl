# ---------------------------------------------------------------------------
# cts.tcl : clock trees, post-tree repair and legalization
# ---------------------------------------------------------------------------

source flow/setup.tcl
source flow/settings.tcl

set block [ord::get_db_block]

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# ===========================================================================
# SRAM clock pins
# ===========================================================================

# The tree builder would put the SRAMs on a macro tree of their own, which
# clocks them well ahead of the registers. Their clock pins are taken off
# the clock nets here and hung on the register tree once it stands.
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

set macro_clocks {}
foreach pin [sram_clock_pins] {
    set inst [$block findInst [get_full_name [$pin instance]]]
    set iterm [$inst findITerm [get_name $pin]]
    set driver [net_driver [$iterm getNet]]
    if {$driver ne "" && [string match ICG* [[$driver getMaster] getName]]} continue
    dict lappend macro_clocks [$inst getName] [list $iterm [[$iterm getNet] getName] ""]
    $iterm disconnect
}

# ---------------------------------------------------------------------------
# SRAM clock gates
# ---------------------------------------------------------------------------

# Where a gate drives an SRAM's clock pin, the gate's own clock pin is
# taken off instead, for a write clock as well, which has no clock-to-output
# arc. The gate takes a cell strong enough for the macro's clock pin, since
# the RTL's weakest gate would add about 200 ps at SS.
foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} continue
    set gated [[$gate findITerm GCLK] getNet]
    if {$gated eq "NULL"} continue
    set macro ""
    foreach iterm [$gated getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            set macro [$iterm getInst]
        }
    }
    if {$macro eq ""} continue
    $gate swapMaster [[ord::get_db] findMaster $sram_gate_cell]
    set clock_pin [$gate findITerm CLK]
    dict lappend macro_clocks [$macro getName] [list $clock_pin [[$clock_pin getNet] getName] $gate]
    $clock_pin disconnect
}

# ===========================================================================
# Clock trees
# ===========================================================================

clock_tree_synthesis -root_buf $clock_root_cell -buf_list $clock_tree_cells \
    -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter

# ---------------------------------------------------------------------------
# SRAMs on the register tree
# ---------------------------------------------------------------------------

# Each SRAM hangs on the net above the leaf buffer nearest its clock pin,
# so it is clocked one buffer ahead of the registers of that leaf. Its
# inputs ask 50 ps of hold, which the earlier clock gives back in part, and
# its read data gains the same time towards the read data registers.
proc tree_buffers {net} {
    set found {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} continue
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend found $inst
                    lappend pending [$out getNet]
                }
            }
        }
    }
    return $found
}

proc drives_registers {inst} {
    foreach out [$inst getITerms] {
        if {![$out isOutputSignal] || [$out getNet] eq "NULL"} continue
        foreach iterm [[$out getNet] getITerms] {
            if {[$iterm isInputSignal] && [regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
                return 1
            }
        }
    }
    return 0
}

proc input_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return "NULL"
}

set dbu [$block getDbUnitsPerMicron]
set hung {}
dict for {macro pins} $macro_clocks {
    lassign [lindex $pins 0] iterm net_name
    set root [$block findNet $net_name]
    set leaves {}
    foreach buffer [tree_buffers $root] {
        if {[drives_registers $buffer]} {
            lappend leaves $buffer
        }
    }
    if {![llength $leaves]} {
        error "no register tree on $net_name for $macro"
    }
    lassign [$iterm getAvgXY] placed pin_x pin_y
    set nearest ""
    set best 1e30
    foreach leaf $leaves {
        lassign [$leaf getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $best} {
            set best $distance
            set nearest $leaf
        }
    }
    set parent [input_net $nearest]

    # A gated SRAM hangs its gate higher by the gate's delay, so that the
    # macro's clock arrives about as early as an ungated SRAM's would.
    if {[lindex $pins 0 2] ne ""} {
        for {set level 0} {$level < $sram_gate_lift} {incr level} {
            set driver [net_driver $parent]
            if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} break
            set parent [input_net $driver]
        }
    }
    foreach entry $pins {
        [lindex $entry 0] connect $parent
    }
    lappend hung [list $macro [$nearest getName] [$parent getName]]
}

# ===========================================================================
# Scan chains by leaf
# ===========================================================================

source flow/scan_reorder.tcl

# ---------------------------------------------------------------------------
# Spare flops
# ---------------------------------------------------------------------------

# The spare flops stood free for the tree builder and the chain order, and
# are held from here on like the other spares.
set spare_flops 0
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && [string match SDF* [[$inst getMaster] getName]]} {
        $inst setDoNotTouch 1
        incr spare_flops
    }
}
puts "spare flops held: $spare_flops"

# ===========================================================================
# Repair behind the tree
# ===========================================================================

# The port delays follow the mean arrival of the tree, so the constraints
# are read again with the tree built.
set ::clock_tree_built 1
read_constraints_again {estimate_parasitics -placement}

repair_design
# The indirect read data registers keep a setup reserve for a metal
# change that splices into their D pins, by a wider uncertainty for the
# repair alone. A block without the reserve lists no registers.
set splice_pins {}
if {[llength $splice_registers]} {
    set splice_pins [lmap cell [get_cells $splice_registers] {get_pins [get_full_name $cell]/CLK}]
    set_clock_uncertainty -setup $splice_uncertainty $splice_pins
}
repair_timing -setup -setup_margin $setup_margin
if {[llength $splice_pins]} {
    unset_clock_uncertainty -setup $splice_pins
}

# The SRAM inputs ask 50 ps of hold, and routing takes a good part of what
# the estimates leave there, so their clock pins get a wider hold
# uncertainty for the repair alone.
set_clock_uncertainty -hold $sram_hold_uncertainty [sram_clock_pins]
repair_timing -hold -hold_margin $hold_margin
unset_clock_uncertainty -hold [sram_clock_pins]

detailed_placement
check_placement
global_connect

# ===========================================================================
# Reports
# ===========================================================================

estimate_parasitics -placement
set report_stage cts
source flow/report.tcl

set report [open $flow_dir/reports/cts_macros.rpt w]
foreach entry $hung {
    puts $report [format "%-40s leaf %-30s net %s" {*}$entry]
}
close $report

write_db      $flow_dir/7_cts.odb
write_def     $flow_dir/7_cts.def
write_verilog -remove_cells $tap_cell $flow_dir/7_cts.v
