# ---------------------------------------------------------------------------
# ci_checks.tcl : constraint, macro and supply checks of a placed stage
# ---------------------------------------------------------------------------

set failures {}

# ===========================================================================
# Constraints
# ===========================================================================

# Every query of the constraints must match something, so each one is
# wrapped to record an empty answer before the constraints are read.
set unmatched {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $query ::unwrapped_$query
    proc $query {args} [string map [list QUERY $query] {
        set found [::unwrapped_QUERY {*}$args]
        if {![llength $found] && "-quiet" ni $args} {
            lappend ::unmatched "QUERY $args"
        }
        return $found
    }]
}

source flow/setup.tcl
source flow/settings.tcl

foreach query $unmatched {
    lappend failures "constraint matches nothing: $query"
}

set check_file $flow_dir/reports/check_setup.rpt
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks > $check_file
set check_text [read [set channel [open $check_file]]]
close $channel
foreach line [split $check_text \n] {
    if {[regexp -nocase {unconstrained|no clock|multiple clocks|loop|generated clock} $line]} {
        lappend failures "timing setup: [string trim $line]"
    }
}

# ===========================================================================
# Macros
# ===========================================================================

set block [ord::get_db_block]
set core  [$block getCoreArea]
set row   [lindex [$block getRows] 0]
set site_width [[$row getSite] getWidth]
set row_height [[$row getSite] getHeight]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box  [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED PLACED}} {
        lappend failures "macro $name is not placed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro $name lies outside the core"
    }
    if {([$box xMin] - [$core xMin]) % $site_width || ([$box yMin] - [$core yMin]) % $row_height} {
        lappend failures "macro $name is off the placement grid"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend failures "macro $name overlaps [$other getName]"
        }
    }
    lappend macros $inst
}
if {[llength $macros] != 11} {
    lappend failures "expected 11 macros, found [llength $macros]"
}

# ===========================================================================
# Supplies
# ===========================================================================

# Cells are not yet on rows after global placement, so only the grid and
# the macros are checked for connection, and cell pins by their nets.
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
        lappend failures "supply $net: $message"
    }
}

set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr unconnected
        }
    }
}
if {$unconnected} {
    lappend failures "$unconnected supply pins are on no net"
}

# ===========================================================================
# Verdict
# ===========================================================================

foreach failure $failures {
    puts "FAIL $failure"
}
puts "ci_checks: [llength $failures] failed"
if {[llength $failures]} {
    exit 1
}
