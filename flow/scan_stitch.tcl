# ---------------------------------------------------------------------------
# scan_stitch.tcl : scan chains by location, eight on clk and one on APB
# ---------------------------------------------------------------------------

source flow/setup.tcl
source flow/settings.tcl

set block [ord::get_db_block]

# ===========================================================================
# Scan flops by clock
# ===========================================================================

set domain {}
foreach clock [dict keys $scan_chains] {
    foreach cell [all_registers -clock $clock -cells] {
        set name [get_full_name $cell]
        if {[dict exists $domain $name]} {
            error "$name is clocked by [dict get $domain $name] and $clock"
        }
        dict set domain $name $clock
    }
}

set flops {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set name [string map {\\ {}} [$inst getName]]
    if {![dict exists $domain $name]} {
        error "scan flop $name has none of the clocks [dict keys $scan_chains]"
    }
    lassign [$inst getLocation] x y
    dict lappend flops [dict get $domain $name] [list $inst $x $y]
}

# ===========================================================================
# Chain order
# ===========================================================================

# The flops of a clock are cut into strips by x, one chain each. A chain
# climbs the west half of its strip and comes down the east half, so both
# of its ends lie near the south edge, where the scan ports are.
set chains {}
foreach {clock count} $scan_chains {
    set members [lsort -integer -index 1 [dict get $flops $clock]]
    set total [llength $members]
    for {set strip 0} {$strip < $count} {incr strip} {
        set first [expr {$strip * $total / $count}]
        set last  [expr {($strip + 1) * $total / $count - 1}]
        set part  [lrange $members $first $last]
        set half  [expr {[llength $part] / 2}]
        set up    [lsort -integer -increasing -index 2 [lrange $part 0 [expr {$half - 1}]]]
        set down  [lsort -integer -decreasing -index 2 [lrange $part $half end]]
        lappend chains [list $clock [lmap entry [concat $up $down] {lindex $entry 0}]]
    }
}

# ===========================================================================
# Stitching
# ===========================================================================

proc port_net {block port} {
    set bterm [$block findBTerm $port]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $port]
        $bterm connect $net
    }
    return $net
}

proc output_net {block inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan"]
        $iterm connect $net
    }
    return $net
}

# Remove the tie cells and buffers that only drove a scan output.
proc remove_unread {net} {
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

set chain_file [open $flow_dir/scan_chains_stitch.txt w]
set index 0
foreach chain $chains {
    lassign $chain clock members
    set scan_in  "scan_in\[$index\]"
    set scan_out "scan_out\[$index\]"
    puts $chain_file "chain $index clock $clock length [llength $members] scan_in $scan_in scan_out $scan_out"

    set net [port_net $block $scan_in]
    set position 0
    foreach inst $members {
        [$inst findITerm SI] connect $net
        set net [output_net $block $inst]
        incr position
        # Each SDFH flop has only QN, so the shifted bit inverts at each stage.
        puts $chain_file "  $position [$inst getName] [expr {$position % 2 ? "inverted" : "true"}]"
    }

    set bterm [$block findBTerm $scan_out]
    set old_net [$bterm getNet]
    if {$old_net ne "NULL"} {
        $bterm disconnect
        remove_unread $old_net
    }
    $bterm connect $net
    incr index
}
close $chain_file

write_db      $flow_dir/5_scan_stitch.odb
write_def     $flow_dir/5_scan_stitch.def
write_verilog -remove_cells $tap_cell $flow_dir/5_scan_stitch.v
