# ---------------------------------------------------------------------------
# scan_reorder.tcl : scan chains ordered again by clock leaf
# ---------------------------------------------------------------------------

# Sourced by the clock tree stage once the tree stands. Consecutive flops of
# a chain that hang on different leaf buffers see the skew between them on a
# link with no logic, and each such link needs hold buffers. The chains are
# therefore cut again from whole leaf groups, and a group's flops follow one
# another.

# ===========================================================================
# Leaf groups by clock
# ===========================================================================

set domain {}
foreach clock [dict keys $scan_chains] {
    foreach cell [all_registers -clock $clock -cells] {
        dict set domain [get_full_name $cell] $clock
    }
}

set groups {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set name [string map {\\ {}} [$inst getName]]
    set leaf [[$inst findITerm CLK] getNet]
    lassign [$inst getLocation] x y
    dict lappend groups [list [dict get $domain $name] [$leaf getName]] [list $inst $x $y]
}

# ===========================================================================
# Chain order
# ===========================================================================

# A group sits at the mean of its flops. The groups of a clock are cut by x
# into strips of about equal flop count, one chain each. A chain climbs the
# west half of its strip and comes down the east half, so both ends lie near
# the south edge and its scan ports.
proc centre {members} {
    set sum_x 0.0
    set sum_y 0.0
    foreach entry $members {
        set sum_x [expr {$sum_x + [lindex $entry 1]}]
        set sum_y [expr {$sum_y + [lindex $entry 2]}]
    }
    list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
}

set chains {}
foreach {clock count} $scan_chains {
    set leaves {}
    set total 0
    dict for {key members} $groups {
        if {[lindex $key 0] ne $clock} continue
        lappend leaves [list $members {*}[centre $members]]
        incr total [llength $members]
    }
    set leaves [lsort -real -index 1 $leaves]

    set strip  {}
    set filled 0
    set chain_index 0
    foreach leaf $leaves {
        lappend strip $leaf
        incr filled [llength [lindex $leaf 0]]
        set last_leaf [expr {$leaf eq [lindex $leaves end]}]
        if {$filled < ($chain_index + 1) * $total / $count && !$last_leaf} continue

        set half [expr {[llength $strip] / 2}]
        set up   [lsort -real -increasing -index 2 [lrange $strip 0 [expr {$half - 1}]]]
        set down [lsort -real -decreasing -index 2 [lrange $strip $half end]]
        set order {}
        foreach group $up {
            foreach entry [lsort -integer -increasing -index 2 [lindex $group 0]] {
                lappend order [lindex $entry 0]
            }
        }
        foreach group $down {
            foreach entry [lsort -integer -decreasing -index 2 [lindex $group 0]] {
                lappend order [lindex $entry 0]
            }
        }
        lappend chains [list $clock $order]
        set strip {}
        incr chain_index
    }
    if {$chain_index != $count} {
        error "clock $clock gave $chain_index chains, not $count"
    }
}

# ===========================================================================
# Stitching
# ===========================================================================

proc scan_output_net {block inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan"]
        $iterm connect $net
    }
    return $net
}

# Remove the buffers and nets that only served the old links.
proc remove_unread_net {net} {
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        set driver ""
        set readers 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } else {
                incr readers
            }
        }
        if {$readers > 0 || [llength [$net getBTerms]] > 0} continue
        if {$driver ne ""} {
            if {![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} continue
            foreach iterm [$driver getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                    lappend pending [$iterm getNet]
                }
            }
            odb::dbInst_destroy $driver
        }
        odb::dbNet_destroy $net
    }
}

# The scan ports keep the port buffers of placement. A chain starts on the
# net behind the scan_in buffer and ends on the input of the scan_out one.
proc port_buffer {net direction} {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![regexp {^BUF} [[$inst getMaster] getName]]} continue
        if {$direction eq "in" && [$iterm isInputSignal]} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal]} {
                    return $out
                }
            }
        }
        if {$direction eq "out" && [$iterm isOutputSignal]} {
            foreach in [$inst getITerms] {
                if {[$in isInputSignal]} {
                    return $in
                }
            }
        }
    }
    return ""
}

set touched {}
set chain_ends {}
set index 0
foreach chain $chains {
    set bterm [$block findBTerm "scan_out\[$index\]"]
    set buffer_input [port_buffer [$bterm getNet] out]
    if {$buffer_input eq ""} {
        lappend touched [[$bterm getNet] getName]
        $bterm disconnect
        lappend chain_ends $bterm
    } else {
        lappend touched [[$buffer_input getNet] getName]
        $buffer_input disconnect
        lappend chain_ends $buffer_input
    }
    incr index
}

set chain_file [open $flow_dir/scan_chains.txt w]
set index 0
set links_shared 0
foreach chain $chains {
    lassign $chain clock members
    set scan_in  "scan_in\[$index\]"
    set scan_out "scan_out\[$index\]"
    puts $chain_file "chain $index clock $clock length [llength $members] scan_in $scan_in scan_out $scan_out"

    set net [[$block findBTerm $scan_in] getNet]
    set buffer_output [port_buffer $net in]
    if {$buffer_output ne ""} {
        set net [$buffer_output getNet]
    }
    set previous_leaf ""
    set position 0
    foreach inst $members {
        set si [$inst findITerm SI]
        if {[$si getNet] ne "NULL"} {
            lappend touched [[$si getNet] getName]
        }
        $si connect $net
        set net [scan_output_net $block $inst]
        set leaf [[$inst findITerm CLK] getNet]
        if {$leaf eq $previous_leaf} {
            incr links_shared
        }
        set previous_leaf $leaf
        incr position
        # Each SDFH flop has only QN, so the shifted bit inverts at each stage.
        puts $chain_file "  $position [$inst getName] [expr {$position % 2 ? "inverted" : "true"}]"
    }
    [lindex $chain_ends $index] connect $net
    incr index
}
close $chain_file

foreach name [lsort -unique $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
        remove_unread_net $net
    }
}
puts "scan_reorder: [llength $chains] chains, $links_shared links within a leaf group"
