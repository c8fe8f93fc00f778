# ---------------------------------------------------------------------------
# check_floorplan.tcl : floorplan and scan targets of a placed database
# ---------------------------------------------------------------------------

# Run in the layout tool with FLOW_DB_IN set. CHECK_PHASE start reads the
# database at the start of placement (after the scan swap), placed one
# after scan stitching or placement. CHECK_CASE names a script that damages
# the database first, for the test of this check.

source flow/settings.tcl

set phase   $::env(CHECK_PHASE)
set results {}

proc verdict {name ok {detail ""}} {
    lappend ::results [list $name $ok $detail]
}

read_db $::env(FLOW_DB_IN)
if {[info exists ::env(CHECK_CASE)]} {
    source $::env(CHECK_CASE)
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

# ===========================================================================
# Targets
# ===========================================================================

# The start of placement must sit within 0.5 points of 53%: rounding the die
# to whole rows and sites moves it by 0.15 points. Placement adds buffers
# and larger cells, about a point, so the placed design may read up to 2.5
# points above the start that the floorplan report gives.
set target_utilization 53.0
set start_tolerance    0.5
set placed_growth      2.5
set chain_count        9

# Aspect as height over width, the edge of each port pattern, and each
# macro master's orientation in the west and the east half of the die. In
# the tall block the provisioning banks face east and every other macro
# west, so both pin edges of a tile face its channel. In the wide block the
# two tile columns mirror each other about the scheduler channel.
set block_targets {
    odu_cae {
        aspect       {1.96 2.04}
        pin_sides    {intake* west cmd* east clk east rst_n east bwd_* north apb_* south scan_* south}
        orientations {fakeram_256x64 {R0 R0} fakeram7_256x32 {MY MY} fakeram7_128x64 {R0 R0} fakeregfile_64x64 {R0 R0}}
    }
    odu_cae_wide {
        aspect       {0.49 0.51}
        pin_sides    {intake* west cmd* east clk south rst_n south bwd_* north apb_* south scan_* south}
        orientations {fakeram_256x64 {R0 MY} fakeram7_256x32 {MY R0} fakeram7_128x64 {R0 R0} fakeregfile_64x64 {R0 R0}}
    }
}
if {![dict exists $block_targets $flow_block]} {
    error "no floorplan targets for block $flow_block"
}
set aspect_range [dict get $block_targets $flow_block aspect]
set pin_sides    [dict get $block_targets $flow_block pin_sides]
set orientations [dict get $block_targets $flow_block orientations]

set limits [open signoff/$flow_block.limits.toml]
set limits_text [read $limits]
close $limits
regexp {top_layer\s*=\s*"(\w+)"} $limits_text -> top_layer
regexp {top_supply_layer\s*=\s*"(\w+)"} $limits_text -> top_supply_layer

# ===========================================================================
# Utilization and die
# ===========================================================================

set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
}
set utilization [expr {100 * $area / ([$core dx] * double([$core dy]))}]
if {$phase eq "start"} {
    set low  [expr {$target_utilization - $start_tolerance}]
    set high [expr {$target_utilization + $start_tolerance}]
    verdict utilization [expr {$utilization >= $low && $utilization <= $high}] \
        [format "%.2f%% against %.1f to %.1f" $utilization $low $high]
} else {
    set report [open $::env(FLOW_DIR)/reports/floorplan.rpt]
    set start ""
    regexp -line {^utilization_pct\s+([0-9.]+)} [read $report] -> start
    close $report
    if {$start eq ""} {
        error "no utilization_pct in the floorplan report"
    }
    set low  [expr {$start - $start_tolerance}]
    set high [expr {$start + $placed_growth}]
    verdict "placement growth" [expr {$utilization >= $low && $utilization <= $high}] \
        [format "%.2f%% against %.2f to %.2f, from a start of %.2f%%" $utilization $low $high $start]
}

set die_dx [expr {double([$die dx]) / $dbu}]
set die_dy [expr {double([$die dy]) / $dbu}]
verdict "frozen outline" [expr {abs($die_dx - $die_width) < 0.001 && abs($die_dy - $die_height) < 0.001}] \
    [format "%.3f x %.3f um against %.2f x %.2f" $die_dx $die_dy $die_width $die_height]

set aspect [expr {double([$die dy]) / [$die dx]}]
lassign $aspect_range aspect_low aspect_high
verdict "die aspect" [expr {$aspect >= $aspect_low && $aspect <= $aspect_high}] \
    [format "%.3f against %.2f to %.2f" $aspect $aspect_low $aspect_high]

# ===========================================================================
# Macros
# ===========================================================================

# Each master's orientation in the west and in the east half of the die,
# judged at the macro's centre
set die_middle [expr {([$die xMin] + [$die xMax]) / 2.0}]
set halo [expr {round($macro_halo * $dbu)}]
set macro_count 0
set wrong_orientation {}
set no_keep_out {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    incr macro_count
    set name [$inst getName]
    set box [$inst getBBox]
    set half [expr {([$box xMin] + [$box xMax]) / 2.0 < $die_middle ? 0 : 1}]
    set expected [lindex [dict get $orientations [$master getName]] $half]
    if {[$inst getOrient] ne $expected} {
        lappend wrong_orientation "$name is [$inst getOrient], not $expected"
    }

    set inst_halo [$inst getHalo]
    set halo_ok [expr {$inst_halo ne "NULL"}]
    if {$halo_ok} {
        foreach side {xMin yMin xMax yMax} {
            if {[$inst_halo $side] < $halo} {
                set halo_ok 0
            }
        }
    }
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box xMin] < [$box xMax] + $halo && [$box xMin] - $halo < [$row_box xMax] &&
            [$row_box yMin] < [$box yMax] + $halo && [$box yMin] - $halo < [$row_box yMax]} {
            set halo_ok 0
        }
    }
    if {!$halo_ok} {
        lappend no_keep_out $name
    }
}
verdict macros [expr {$macro_count == 11}] "$macro_count of 11"
set orientation_text {}
dict for {master pair} $orientations {
    lassign $pair west east
    lappend orientation_text [expr {$west eq $east ? "$master $west" : "$master $west west and $east east"}]
}
verdict orientation [expr {![llength $wrong_orientation]}] \
    [expr {[llength $wrong_orientation] ? [join $wrong_orientation ", "] : [join $orientation_text ", "]}]
verdict keep-out [expr {![llength $no_keep_out]}] \
    "halo of $macro_halo um and no row inside it[expr {[llength $no_keep_out] ? ", not at [join $no_keep_out {, }]" : ""}]"

# ===========================================================================
# Pins
# ===========================================================================

set layer_top [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]
set wrong_side {}
set wrong_layer {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set expected ""
    foreach {pattern side} $pin_sides {
        if {[string match $pattern $name]} {
            set expected $side
            break
        }
    }
    set box [$bterm getBBox]
    set side [expr {[$box xMin] <= [$die xMin] ? "west" :
                    [$box xMax] >= [$die xMax] ? "east" :
                    [$box yMin] <= [$die yMin] ? "south" :
                    [$box yMax] >= [$die yMax] ? "north" : "inside"}]
    if {$side ne $expected} {
        lappend wrong_side "$name on $side"
    }
    foreach bpin [$bterm getBPins] {
        foreach pin_box [$bpin getBoxes] {
            if {[[$pin_box getTechLayer] getRoutingLevel] > $layer_top} {
                lappend wrong_layer $name
            }
        }
    }
    if {$name eq "clk"} {
        if {$expected in {east west}} {
            set middle [expr {(([$box yMin] + [$box yMax]) / 2.0 - [$die yMin]) / [$die dy]}]
            set along height
        } else {
            set middle [expr {(([$box xMin] + [$box xMax]) / 2.0 - [$die xMin]) / [$die dx]}]
            set along width
        }
        verdict "clock pin" [expr {abs($middle - 0.5) < 0.02}] [format "clk at %.3f of the $along" $middle]
    }
}
set side_text {}
foreach {pattern side} $pin_sides {
    lappend side_text "$pattern $side"
}
verdict "pin side" [expr {![llength $wrong_side]}] \
    [expr {[llength $wrong_side] ? [join [lrange $wrong_side 0 4] ", "] : [join $side_text ", "]}]
verdict "pin layer" [expr {![llength $wrong_layer]}] "signal pins at or below $top_layer"

# ===========================================================================
# Layers
# ===========================================================================

set tech [ord::get_db_tech]
verdict "signal layers" [expr {[lindex $signal_layers end] eq $top_layer &&
                               [[$tech findLayer [lindex $signal_layers 0]] getRoutingLevel] >= 1}] \
    "settings route signals on [join $signal_layers -], limit $top_layer"
verdict "supply layers" [expr {[lindex $supply_layers end] eq $top_supply_layer &&
                               [[$tech findLayer [lindex $supply_layers 0]] getRoutingLevel] > $layer_top}] \
    "settings keep [join $supply_layers { and }] for supply, limit $top_supply_layer"

set supply_shapes {}
set supply_pins {}
foreach net [$block getNets] {
    set special [$net isSpecial]
    foreach swire [$net getSWires] {
        foreach wire_box [$swire getWires] {
            if {[$wire_box isVia]} continue
            set layer [[$wire_box getTechLayer] getName]
            if {$special} {
                dict set supply_shapes $layer 1
            } elseif {[[$wire_box getTechLayer] getRoutingLevel] > $layer_top} {
                lappend wrong_layer [$net getName]
            }
        }
    }
    if {[$net getSigType] in {POWER GROUND}} {
        foreach bterm [$net getBTerms] {
            foreach bpin [$bterm getBPins] {
                foreach pin_box [$bpin getBoxes] {
                    dict set supply_pins [[$pin_box getTechLayer] getName] 1
                }
            }
        }
    }
}
set mesh_ok 1
foreach layer $supply_layers {
    if {![dict exists $supply_shapes $layer]} {
        set mesh_ok 0
    }
}
verdict "supply mesh" $mesh_ok "grid shapes on [join [lsort [dict keys $supply_shapes]] { }]"
verdict "supply pins" [expr {[dict keys $supply_pins] eq [list $top_supply_layer]}] \
    "supply pins on [join [dict keys $supply_pins] { }]"

# ===========================================================================
# Scan chains
# ===========================================================================

# The clock port that reaches a pin, through buffers, inverters and clock
# gates.
proc clock_of {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set ports [$net getBTerms]
        if {[llength $ports]} {
            return [[lindex $ports 0] getName]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set input [$driver findITerm A]
        if {$input eq "NULL"} {
            set input [$driver findITerm CLK]
        }
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

# The scan inputs and scan outputs that a net reaches, through buffers and
# inverters. Repair also buffers with the clock inverters (CKINVDC).
proc scan_sinks {net} {
    set sinks {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                lappend sinks [list port [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set cell [[$inst getMaster] getName]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                lappend sinks [list flop $inst]
            } elseif {[regexp {^(BUF|INV|CKINVDC)x} $cell]} {
                set output [$inst findITerm Y]
                if {[$output getNet] ne "NULL"} {
                    lappend pending [$output getNet]
                }
            }
        }
    }
    return $sinks
}

if {$phase eq "placed"} {
    set scan_flops 0
    foreach inst [$block getInsts] {
        if {[string match SDF* [[$inst getMaster] getName]]} {
            incr scan_flops
        }
    }
    set chained 0
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set clock [expr {$chain < 8 ? "clk" : "apb_pclk"}]
        set port [$block findBTerm "scan_in\[$chain\]"]
        set net [$port getNet]
        set length 0
        set problem ""
        while {$problem eq ""} {
            if {$net eq "NULL"} {
                set problem "open after $length flops"
                break
            }
            set sinks [scan_sinks $net]
            if {[llength $sinks] != 1} {
                set problem "[llength $sinks] scan sinks after $length flops"
                break
            }
            lassign [lindex $sinks 0] kind target
            if {$kind eq "port"} {
                if {$target ne "scan_out\[$chain\]"} {
                    set problem "ends on $target"
                }
                break
            }
            incr length
            set flop_clock [clock_of [$target findITerm CLK]]
            if {$flop_clock ne $clock} {
                set problem "[$target getName] is on $flop_clock"
            }
            set net [[$target findITerm QN] getNet]
        }
        incr chained $length
        verdict chain [expr {$problem eq "" && $length > 0}] \
            "$chain on $clock: $length flops[expr {$problem eq "" ? "" : ", $problem"}]"
    }
    verdict "chain cover" [expr {$chained == $scan_flops}] "$chained of $scan_flops scan flops in chains"
}

# ===========================================================================
# Verdict
# ===========================================================================

# A miss that stands in signoff/pending under floorplan-NAME is reported
# as open and does not fail the check. A row with nothing under it fails.
set pending {}
if {[file exists signoff/pending]} {
    set file [open signoff/pending]
    foreach line [split [read $file] "\n"] {
        if {[regexp {^floorplan-(\S+)} $line -> key]} {
            lappend pending $key
        }
    }
    close $file
}

set failed 0
set open 0
foreach result $results {
    lassign $result name ok detail
    set listed [expr {[string map {" " -} $name] in $pending}]
    if {$ok && $listed} {
        puts "FAIL $name: $detail, but signoff/pending lists it as a miss: remove the row"
        incr failed
    } elseif {$ok} {
        puts "PASS $name: $detail"
    } elseif {$listed} {
        puts "OPEN $name: $detail, listed in signoff/pending"
        incr open
    } else {
        puts "FAIL $name: $detail"
        incr failed
    }
}
puts "check_floorplan: [expr {[llength $results] - $failed - $open}] passed, $failed failed, $open open"
if {$failed} {
    exit 1
}
