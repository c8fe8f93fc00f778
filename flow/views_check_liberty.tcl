# ---------------------------------------------------------------------------
# views_check_liberty.tcl : read back one Liberty model under a top
# ---------------------------------------------------------------------------

set top      $::env(DESIGN_TOP)
set corner   $::env(VIEW_CORNER)
set view_dir $::env(VIEW_DIR)
set check    liberty_$corner

proc verdict {failures detail} {
    global check
    foreach failure $failures {
        puts "views_check: FAIL $check: $failure"
    }
    if {[llength $failures]} {
        exit 1
    }
    puts "views_check: PASS $check: $detail"
}

read_liberty $view_dir/${top}_$corner.lib
read_verilog $view_dir/work/${top}_wrapper.v
link_design ${top}_wrapper

set failures {}
set instance [get_cells -quiet u_block]
if {$instance eq "" || [get_name [get_property $instance liberty_cell]] ne $top} {
    verdict [list "u_block is not linked to the model of $top"] ""
}
set library [get_name [get_property [get_property $instance liberty_cell] library]]
if {$library ne "${top}_$corner"} {
    lappend failures "the model's library is $library, not ${top}_$corner"
}

# ===========================================================================
# Arcs
# ===========================================================================

# Each clock must constrain some inputs and launch some outputs.
set roles {}
foreach arc_set [lindex [get_timing_edges -of_objects [get_lib_cells ${top}_$corner/$top]] 0] {
    set from [$arc_set from]
    if {$from ne "NULL"} {
        dict incr roles "[get_name $from] [$arc_set role]"
    }
}
set counts {}
foreach clock {clk apb_pclk} {
    foreach role {setup hold "Reg Clk to Q"} {
        set count [expr {[dict exists $roles "$clock $role"] ? [dict get $roles "$clock $role"] : 0}]
        if {$count == 0} {
            lappend failures "no $role arc from $clock"
        }
        lappend counts "$clock $role $count"
    }
}

verdict $failures "library $library on ${top}_wrapper, [join $counts {, }]"
