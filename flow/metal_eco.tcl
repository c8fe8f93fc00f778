# ---------------------------------------------------------------------------
# metal_eco.tcl : metal revision 1 on spare cells, metal layers only
# ---------------------------------------------------------------------------

source flow/eco_setup.tcl
source flow/settings.tcl
if {[info exists ::env(METAL_SETTINGS)]} {
    source $::env(METAL_SETTINGS)
}
source $::env(PATCH_TCL)

# Metal revision 1 is stage 11 of the tall block, after the kit-update ECO
set stage 11_metal
if {[info exists ::env(METAL_STAGE)]} {
    set stage $::env(METAL_STAGE)
}

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# ===========================================================================
# Base objects behind the patch ports
# ===========================================================================

proc iterm_xy {iterm} {
    lassign [$iterm getAvgXY] placed x y
    if {!$placed} {
        set box [[$iterm getInst] getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    return [list $x $y]
}

proc find_iterm {instance pin} {
    set inst [[ord::get_db_block] findInst $instance]
    if {$inst eq "NULL"} {
        error "metal: no instance $instance in the base layout"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "metal: $instance has no pin $pin"
    }
    return $iterm
}

set input_net    {}
set anchor       {}
set driven_pins  {}
foreach entry $patch_ports {
    lassign $entry port direction kind instance pin patch_port
    if {$kind eq "port"} {
        set bterm [$block findBTerm $instance]
        if {$bterm eq "NULL"} {
            error "metal: no port $instance"
        }
        set net [$bterm getNet]
        set box [$bterm getBBox]
        set xy [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    } else {
        set iterm [find_iterm $instance $pin]
        set net [$iterm getNet]
        set xy [iterm_xy $iterm]
    }
    if {$direction eq "input"} {
        if {$net eq "NULL"} {
            error "metal: $instance $pin has no net"
        }
        dict set input_net $port $net
    } else {
        dict lappend driven_pins $port $iterm
    }
    dict set anchor $port $xy
}

# ===========================================================================
# Patch nets
# ===========================================================================

# Each patch net lists its cell pins. A net named after a wrapper port is a
# base net or a D pin that the patch drives. The clock of the patch flops is
# the spare flop's own.
set net_pins {}
set cell_master {}
set cell_pins {}
foreach cell $patch_cells {
    lassign $cell name master pins
    dict set cell_master $name $master
    dict set cell_pins $name $pins
    foreach {pin net} $pins {
        dict lappend net_pins $net [list $name $pin]
    }
}

proc spare_master {master} {
    global spare_patch_flop spare_flop spare_suffix
    if {$master eq "$spare_patch_flop$spare_suffix"} {
        return $spare_flop$spare_suffix
    }
    return $master
}

# ===========================================================================
# Spare choice
# ===========================================================================

# Free spares of each master. A flop must be clocked by clk.
set clk_flops {}
foreach cell [all_registers -clock clk -cells] {
    dict set clk_flops [get_full_name $cell] 1
}
set free {}
set location {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name] || [string match *_tie_* $name]} continue
    set master [[$inst getMaster] getName]
    if {[string match $spare_flop* $master] && ![dict exists $clk_flops $name]} continue
    dict lappend free $master $inst
    dict set location $inst [$inst getLocation]
}

# A base input may be read from any net of its buffer tree, where the net
# nearest to the reading spare is taken. The timing repair builds such
# trees of inverters as well as buffers, so the tree runs through both and
# holds the nets of the input's own polarity.
proc driver_xy {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [iterm_xy $iterm]
        }
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    error "metal: net [$net getName] has no driver"
}

proc buffer_tree {net} {
    set tree [list $net]
    set seen [dict create [$net getName] 1]
    set pending [list [list $net 0]]
    while {[llength $pending]} {
        set pending [lassign $pending entry]
        lassign $entry current inverted
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match BUF* $master]} {
                set polarity $inverted
            } elseif {[string match INV* $master]} {
                set polarity [expr {!$inverted}]
            } else {
                continue
            }
            foreach output [$inst getITerms] {
                if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
                set next [$output getNet]
                if {[dict exists $seen [$next getName]]} continue
                dict set seen [$next getName] 1
                if {!$polarity} {
                    lappend tree $next
                }
                lappend pending [list $next $polarity]
            }
        }
    }
    return $tree
}

# The old net of a D pin is read at the pin, since it already runs there.
set pin_inputs {}
foreach entry $patch_ports {
    lassign $entry port direction kind
    if {$direction eq "input" && $kind eq "d_pin"} {
        dict set pin_inputs $port 1
    }
}

set tree_points {}
set spread_inputs {}
dict for {port net} $input_net {
    if {[dict exists $pin_inputs $port]} continue
    set points {}
    set loads 0
    foreach member [buffer_tree $net] {
        lappend points [list $member {*}[driver_xy $member]]
        incr loads [llength [$member getITerms]]
    }
    dict set tree_points $port $points
    if {[llength $points] > $spare_tree_nets || $loads > $spare_tree_loads} {
        dict set spread_inputs $port 1
    }
}
foreach entry $patch_ports {
    lassign $entry port direction kind
    if {$kind eq "pin"} {
        dict set spread_inputs $port 1
    }
}

proc distance {first second} {
    expr {abs([lindex $first 0] - [lindex $second 0]) + abs([lindex $first 1] - [lindex $second 1])}
}

# The point of a net seen from a cell at XY: the nearest driver of a base
# input's tree, or the mean of the net's other ends that have a place.
proc net_point {net cell xy} {
    global tree_points anchor net_pins position
    if {[dict exists $tree_points $net]} {
        set best {}
        foreach point [dict get $tree_points $net] {
            set here [lrange $point 1 2]
            if {$best eq "" || [distance $here $xy] < [distance $best $xy]} {
                set best $here
            }
        }
        return $best
    }
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    if {[dict exists $anchor $net]} {
        lassign [dict get $anchor $net] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
    }
    foreach member [dict get $net_pins $net] {
        set other [lindex $member 0]
        if {$other ne $cell && [dict exists $position $other]} {
            lassign [dict get $position $other] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            incr count
        }
    }
    if {$count == 0} {
        return {}
    }
    return [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
}

# The wires at a D pin that the patch takes over weigh four times, so that
# the cells there stand beside the pin and the base path to it keeps its
# driver for the long part.
proc cell_cost {cell xy} {
    global cell_pins driven_pins pin_inputs
    set cost 0
    foreach {pin net} [dict get $cell_pins $cell] {
        if {$net eq "clk"} continue
        set point [net_point $net $cell $xy]
        if {$point ne ""} {
            set weight 1
            if {[dict exists $driven_pins $net] || [dict exists $pin_inputs $net]} {
                set weight 4
            }
            incr cost [expr {$weight * [distance $point $xy]}]
        }
    }
    return $cost
}

# Force-directed start: each cell moves to the mean of its nets' points,
# with the base objects fixed.
set position {}
set all_x 0.0
set all_y 0.0
dict for {port xy} $anchor {
    set all_x [expr {$all_x + [lindex $xy 0]}]
    set all_y [expr {$all_y + [lindex $xy 1]}]
}
set middle [list [expr {round($all_x / [dict size $anchor])}] [expr {round($all_y / [dict size $anchor])}]]
foreach cell [dict keys $cell_master] {
    dict set position $cell $middle
}
for {set round 0} {$round < 40} {incr round} {
    foreach cell [dict keys $cell_master] {
        set sum_x 0.0
        set sum_y 0.0
        set count 0
        foreach {pin net} [dict get $cell_pins $cell] {
            if {$net eq "clk"} continue
            set point [net_point $net $cell [dict get $position $cell]]
            if {$point ne ""} {
                set sum_x [expr {$sum_x + [lindex $point 0]}]
                set sum_y [expr {$sum_y + [lindex $point 1]}]
                incr count
            }
        }
        if {$count} {
            dict set position $cell [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
        }
    }
}

# ---------------------------------------------------------------------------
# Sites
# ---------------------------------------------------------------------------

# Each cell's site is the median of the base objects in its fan-in, so that
# a cone of logic stays beside what it reads. The fan-in stops at the patch
# flops, unless it finds nothing before them. A cell output, such as the
# synchronized reset, and an input spread over more than spare_tree_nets
# nets or spare_tree_loads pins are read wherever the logic stands, and do
# not count. A cell with no such object keeps its force-directed place.
set driver_of {}
dict for {cell pins} $cell_pins {
    foreach {pin net} $pins {
        if {$pin in {Y QN}} {
            dict set driver_of $net $cell
        }
    }
}

proc median {values} {
    set sorted [lsort -integer $values]
    return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

proc fan_in_points {cell through_flops} {
    global cell_pins cell_master driver_of anchor spread_inputs spare_patch_flop spare_suffix
    set points {}
    set seen [dict create $cell 1]
    set pending [list $cell]
    while {[llength $pending]} {
        set pending [lassign $pending current]
        foreach {pin net} [dict get $cell_pins $current] {
            if {$pin in {Y QN} || $net eq "clk"} continue
            if {[dict exists $spread_inputs $net]} continue
            if {[dict exists $anchor $net]} {
                lappend points [dict get $anchor $net]
            } elseif {[dict exists $driver_of $net]} {
                set source [dict get $driver_of $net]
                if {[dict exists $seen $source]} continue
                dict set seen $source 1
                if {$through_flops || [dict get $cell_master $source] ne "$spare_patch_flop$spare_suffix"} {
                    lappend pending $source
                }
            }
        }
    }
    return $points
}

# The cells that read and drive a base pin other than a D pin, which the
# patch takes over, stand beside that pin, so that its old net makes no
# detour.
set pin_sites {}
foreach output $patch_ports {
    lassign $output port direction kind instance pin
    if {$direction ne "output" || $kind ne "pin"} continue
    set site [dict get $anchor $port]
    if {[dict exists $driver_of $port]} {
        dict set pin_sites [dict get $driver_of $port] $site
    }
    foreach input $patch_ports {
        lassign $input twin twin_direction twin_kind twin_instance twin_pin
        if {$twin_direction eq "input" && $twin_kind eq "pin" && $twin_instance eq $instance && $twin_pin eq $pin} {
            foreach member [dict get $net_pins $twin] {
                dict set pin_sites [lindex $member 0] $site
            }
        }
    }
}

set site_of {}
foreach cell [dict keys $cell_master] {
    if {[dict exists $pin_sites $cell]} {
        dict set site_of $cell [dict get $pin_sites $cell]
        continue
    }
    set points [fan_in_points $cell 0]
    if {![llength $points]} {
        set points [fan_in_points $cell 1]
    }
    if {[llength $points]} {
        dict set site_of $cell [list [median [lmap point $points {lindex $point 0}]] \
                                     [median [lmap point $points {lindex $point 1}]]]
    } else {
        dict set site_of $cell [dict get $position $cell]
    }
}

# Each cell takes, among the free spares of its kind nearest its site,
# the one at which its wires are shortest. The search widens from
# spare_site_reach um until it finds one. The cells nearest the base
# objects go first, and three more rounds let each cell give its spare
# back and take a better one.
proc take_spare {cell} {
    global cell_master free location assignment position site_of spare_site_reach dbu
    set master [spare_master [dict get $cell_master $cell]]
    if {![dict exists $free $master] || ![llength [dict get $free $master]]} {
        error "metal: no free spare $master left for $cell"
    }
    set site [dict get $site_of $cell]
    set reach [expr {round($spare_site_reach * $dbu)}]
    while 1 {
        set candidates {}
        set index 0
        foreach inst [dict get $free $master] {
            if {[distance [dict get $location $inst] $site] <= $reach} {
                lappend candidates $index
            }
            incr index
        }
        if {[llength $candidates]} break
        set reach [expr {$reach * 2}]
    }
    set best_index -1
    set best_cost 0
    foreach index $candidates {
        set inst [lindex [dict get $free $master] $index]
        set cost [cell_cost $cell [dict get $location $inst]]
        if {$best_index < 0 || $cost < $best_cost} {
            set best_index $index
            set best_cost $cost
        }
    }
    set inst [lindex [dict get $free $master] $best_index]
    dict set free $master [lreplace [dict get $free $master] $best_index $best_index]
    dict set assignment $cell $inst
    dict set position $cell [dict get $location $inst]
}

proc anchored_links {cell} {
    global cell_pins anchor tree_points
    set links 0
    foreach {pin net} [dict get $cell_pins $cell] {
        if {[dict exists $anchor $net] || [dict exists $tree_points $net]} {
            incr links
        }
    }
    return $links
}

set order [lsort -integer -decreasing -index 1 [lmap cell [dict keys $cell_master] {list $cell [anchored_links $cell]}]]
set assignment {}
foreach entry $order {
    take_spare [lindex $entry 0]
}
for {set round 0} {$round < 3} {incr round} {
    foreach entry $order {
        set cell [lindex $entry 0]
        set inst [dict get $assignment $cell]
        dict lappend free [[$inst getMaster] getName] $inst
        take_spare $cell
    }
}

# ===========================================================================
# Rewiring
# ===========================================================================

global_route -start_incremental

set touched {}
set tie_offs {}
set new_nets 0

# The patch net of each name. A flop's output keeps the spare's chain net,
# which the patch loads join.
set net_of {}
dict for {name inst} $assignment {
    foreach {pin net} [dict get $cell_pins $name] {
        if {$pin eq "QN"} {
            set chain [[$inst findITerm QN] getNet]
            if {$chain eq "NULL"} {
                set chain [odb::dbNet_create $block "eco_[$inst getName]_qn"]
                [$inst findITerm QN] connect $chain
            }
            dict set net_of $net $chain
        }
    }
}
dict for {net members} $net_pins {
    if {$net eq "clk" || [dict exists $net_of $net]} continue
    if {[dict exists $input_net $net]} {
        dict set net_of $net [dict get $input_net $net]
    } else {
        dict set net_of $net [odb::dbNet_create $block "eco_net_[incr new_nets]"]
    }
}

proc with_touch_lifted {objects script} {
    set held {}
    foreach object $objects {
        if {$object ne "NULL" && [$object isDoNotTouch]} {
            $object setDoNotTouch 0
            lappend held $object
        }
    }
    uplevel 1 $script
    foreach object $held {
        $object setDoNotTouch 1
    }
}

set channel [open $flow_dir/reports/patch_sites.rpt w]
puts $channel [format "%-48s %-24s %16s %-24s %16s" cell master site_um spare spare_um]
dict for {name inst} $assignment {
    if {![dict exists $site_of $name]} continue
    lassign [dict get $site_of $name] sx sy
    lassign [dict get $location $inst] ix iy
    puts $channel [format "%-48s %-24s %7.1f,%7.1f %-24s %7.1f,%7.1f" $name [dict get $cell_master $name] \
        [expr {$sx / double($dbu)}] [expr {$sy / double($dbu)}] [$inst getName] \
        [expr {$ix / double($dbu)}] [expr {$iy / double($dbu)}]]
}
close $channel

dict for {name inst} $assignment {
    foreach {pin net} [dict get $cell_pins $name] {
        if {$net eq "clk"} {
            set clock_net [[$inst findITerm CLK] getNet]
            if {$clock_net eq "NULL"} {
                error "metal: spare flop [$inst getName] has no clock"
            }
            continue
        }
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            error "metal: spare [$inst getName] has no pin $pin"
        }
        set target [dict get $net_of $net]
        if {[dict exists $tree_points $net]} {
            set here [dict get $location $inst]
            foreach point [dict get $tree_points $net] {
                if {[distance [lrange $point 1 2] $here] < [distance [driver_xy $target] $here]} {
                    set target [lindex $point 0]
                }
            }
        }
        set old [$iterm getNet]
        if {$old eq $target} continue
        with_touch_lifted [list $inst $old $target] {
            if {$old ne "NULL"} {
                if {[string match spare_*_low_* [$old getName]]} {
                    lappend tie_offs [list [$inst getName] $pin [$old getName]]
                }
                dict set touched [$old getName] 1
                $iterm disconnect
            }
            $iterm connect $target
        }
        dict set touched [$target getName] 1
    }
}

# D pins that the patch drives leave their old nets, which the patch reads
dict for {port iterms} $driven_pins {
    set target [dict get $net_of $port]
    foreach iterm $iterms {
        set old [$iterm getNet]
        if {$old ne "NULL"} {
            dict set touched [$old getName] 1
            $iterm disconnect
        }
        $iterm connect $target
        dict set touched [$target getName] 1
    }
}

# ---------------------------------------------------------------------------
# Spare buffers on long nets
# ---------------------------------------------------------------------------

# A net that the patch drives, or a base net that it reads, whose patch
# loads lie far from the driver takes a free spare buffer beside the
# driver, and the far patch loads move behind it. The base net then sees
# one buffer input in place of a long branch.
set patch_loads {}
dict for {name inst} $assignment {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            dict lappend patch_loads [[$iterm getNet] getName] $iterm
        }
    }
}
# The old net of a D pin now ends at the patch cell beside that pin, where
# the D pin stood, so it keeps its driver.
set d_pin_nets {}
dict for {port net} $input_net {
    if {[dict exists $pin_inputs $port]} {
        dict set d_pin_nets [$net getName] 1
    }
}
set buffer_master $spare_buffer$spare_suffix
set buffered {}
set far   [expr {round($spare_far_load * $dbu)}]

# A patch flop's output settles early in the cycle, so a block may let its
# buffer stand further off.
if {![info exists spare_flop_buffer_reach]} {
    set spare_flop_buffer_reach $spare_buffer_reach
}
set flop_outputs {}
dict for {name inst} $assignment {
    if {[string match $spare_flop* [[$inst getMaster] getName]]} {
        dict set flop_outputs [[[$inst findITerm QN] getNet] getName] 1
    }
}

dict for {net_name loads} $patch_loads {
    set net [$block findNet $net_name]
    if {[string match spare_*_low_* $net_name] || [$net getSigType] ne "SIGNAL"} continue
    if {[dict exists $d_pin_nets $net_name]} continue
    set reach_um $spare_buffer_reach
    if {[dict exists $flop_outputs $net_name]} {
        set reach_um $spare_flop_buffer_reach
    }
    set reach [expr {round($reach_um * $dbu)}]
    set source [driver_xy $net]
    set moved {}
    foreach iterm $loads {
        if {[distance [iterm_xy $iterm] $source] > $far} {
            lappend moved $iterm
        }
    }
    if {![llength $moved]} continue
    set best_index -1
    set best_distance 0
    set index 0
    foreach inst [dict get $free $buffer_master] {
        set here [distance [dict get $location $inst] $source]
        if {$here <= $reach && ($best_index < 0 || $here < $best_distance)} {
            set best_index $index
            set best_distance $here
        }
        incr index
    }
    if {$best_index < 0} {
        puts "metal: no spare buffer within $reach_um um of the driver of $net_name"
        continue
    }
    set buffer [lindex [dict get $free $buffer_master] $best_index]
    dict set free $buffer_master [lreplace [dict get $free $buffer_master] $best_index $best_index]
    set output [odb::dbNet_create $block "eco_net_[incr new_nets]"]
    with_touch_lifted [list $buffer] {
        set input [$buffer findITerm A]
        set old [$input getNet]
        lappend tie_offs [list [$buffer getName] A [$old getName]]
        with_touch_lifted [list $old] {
            $input disconnect
        }
        dict set touched [$old getName] 1
        $input connect $net
        [$buffer findITerm Y] connect $output
    }
    foreach iterm $moved {
        with_touch_lifted [list [$iterm getInst]] {
            $iterm disconnect
            $iterm connect $output
        }
    }
    dict set touched $net_name 1
    dict set touched [$output getName] 1
    dict set assignment "buffer of $net_name" $buffer
    lappend buffered [list $net_name [$buffer getName] [llength $moved]]
}
puts "metal: [llength $buffered] long nets buffered by spares"

set destroyed 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
}
puts "metal: [dict size $assignment] spares used, [llength $tie_offs] tie-offs removed,\
      $new_nets new nets, [dict size $touched] nets touched, wires of $destroyed destroyed"

# ===========================================================================
# Routes
# ===========================================================================

global_route -end_incremental -congestion_report_file $flow_dir/reports/congestion.rpt

# The router refuses a report path through a link, and build is one.
detailed_route -output_drc [file normalize $flow_dir/reports/route_drc.rpt] -verbose 1

# Antennas are mended by metal bridges alone, so no diode is added.
if {[check_antennas -report_file $flow_dir/reports/antennas.rpt]} {
    repair_antennas -jumper_only
    detailed_route -output_drc [file normalize $flow_dir/reports/route_drc_antennas.rpt] -verbose 1
    check_antennas -report_file $flow_dir/reports/antennas_repaired.rpt
}
global_connect

# ===========================================================================
# Hold with spare buffers
# ===========================================================================

# A patch endpoint with less than spare_hold_margin ps of hold at any corner
# takes the free spare buffer nearest its D pin in front of that pin, and
# the changed nets are routed again.
extract_parasitics -ext_model_file $extraction_rules
write_spef $flow_dir/${stage}_hold.spef
set ::SIGNOFF_MODE func
read_constraints_again [list read_extracted_parasitics $flow_dir/${stage}_hold.spef]

set endpoints {}
dict for {name inst} $assignment {
    if {[string match $spare_flop* [[$inst getMaster] getName]]} {
        lappend endpoints [$inst findITerm D]
    }
}
dict for {port iterms} $driven_pins {
    lappend endpoints {*}$iterms
}
set slow {}
foreach iterm $endpoints {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set slack [get_property $pin slack_min]
    if {$slack < $spare_hold_margin} {
        lappend slow [list $iterm $slack]
    }
}
puts "metal: [llength $slow] patch endpoints under $spare_hold_margin ps of hold"

if {[llength $slow]} {
    global_route -start_incremental
    set hold_touched {}
    foreach entry $slow {
        lassign $entry iterm slack
        set here [iterm_xy $iterm]
        set best_index -1
        set best_distance 0
        set index 0
        foreach inst [dict get $free $buffer_master] {
            set distance [distance [dict get $location $inst] $here]
            if {$best_index < 0 || $distance < $best_distance} {
                set best_index $index
                set best_distance $distance
            }
            incr index
        }
        if {$best_index < 0} {
            error "metal: no free spare buffer for hold at [[$iterm getInst] getName]"
        }
        set buffer [lindex [dict get $free $buffer_master] $best_index]
        dict set free $buffer_master [lreplace [dict get $free $buffer_master] $best_index $best_index]
        set old [$iterm getNet]
        set output [odb::dbNet_create $block "eco_net_[incr new_nets]"]
        with_touch_lifted [list $buffer [$iterm getInst]] {
            set input [$buffer findITerm A]
            set tie [$input getNet]
            lappend tie_offs [list [$buffer getName] A [$tie getName]]
            with_touch_lifted [list $tie] {
                $input disconnect
            }
            dict set hold_touched [$tie getName] 1
            $input connect $old
            [$buffer findITerm Y] connect $output
            $iterm disconnect
            $iterm connect $output
        }
        foreach net [list $old $output] {
            dict set hold_touched [$net getName] 1
        }
        dict set assignment "hold buffer of [[$iterm getInst] getName]" $buffer
        lappend buffered [list [$old getName] [$buffer getName] hold]
        puts [format "metal: hold %.1f ps at %s, buffer %s" $slack [[$iterm getInst] getName] [$buffer getName]]
    }
    foreach name [dict keys $hold_touched] {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        dict set touched $name 1
    }
    global_route -end_incremental
    detailed_route -output_drc [file normalize $flow_dir/reports/route_drc_hold.rpt] -verbose 1
    global_connect
}
file delete $flow_dir/${stage}_hold.spef

# ---------------------------------------------------------------------------
# Records of the change list
# ---------------------------------------------------------------------------

set record [open $flow_dir/spares_used.tsv w]
puts $record "# spare\tmaster\tx_um\ty_um\tpatch cell or use"
dict for {name inst} $assignment {
    lassign [$inst getLocation] x y
    puts $record [format "%s\t%s\t%.3f\t%.3f\t%s" [$inst getName] [[$inst getMaster] getName] \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $name]
}
close $record

set record [open $flow_dir/tie_offs_removed.tsv w]
puts $record "# spare\tpin\ttie net"
foreach entry $tie_offs {
    puts $record [join $entry \t]
}
close $record

set channel [open $flow_dir/nets_touched.txt w]
puts $channel [join [lsort [dict keys $touched]] \n]
close $channel

write_db      $flow_dir/$stage.odb
write_def     $flow_dir/$stage.def
write_verilog -remove_cells [concat $tap_cell $filler_cells] $flow_dir/$stage.v

# ===========================================================================
# Reports
# ===========================================================================

extract_parasitics -ext_model_file $extraction_rules
write_spef $flow_dir/$stage.spef
read_constraints_again [list read_extracted_parasitics $flow_dir/$stage.spef]

set report_stage metal
source flow/report.tcl
report_modes $flow_dir/$stage.spef $flow_dir/reports/metal_modes.rpt

# Paths through the patch at SS
set ::SIGNOFF_MODE func
read_constraints_again [list read_extracted_parasitics $flow_dir/$stage.spef]
set patch_outputs {}
dict for {name inst} $assignment {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend patch_outputs [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        }
    }
}
report_checks -corner ss -path_delay max -through $patch_outputs -group_path_count 10 \
    -fields {slew capacitance fanout} > $flow_dir/reports/metal_patch_setup_ss.rpt
report_checks -corner ff -path_delay min -through $patch_outputs -group_path_count 10 \
    > $flow_dir/reports/metal_patch_hold_ff.rpt
