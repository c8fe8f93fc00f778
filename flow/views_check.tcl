# ---------------------------------------------------------------------------
# views_check.tcl : read back the LEF, netlists, SPEF and SDC
# ---------------------------------------------------------------------------

set top      $::env(DESIGN_TOP)
set check    $::env(VIEW_CHECK)
set view_dir $::env(VIEW_DIR)
set lef_dir  $::env(PLATFORM_DIR)/lef
set macros   {fakeram_256x64 fakeram7_256x32 fakeram7_128x64 fakeregfile_64x64}

set_thread_count $::env(THREADS)

proc verdict {failures detail} {
    global check
    if {[llength $failures]} {
        foreach failure $failures {
            puts "views_check: FAIL $check: $failure"
        }
        exit 1
    }
    puts "views_check: PASS $check: $detail"
}

# ===========================================================================
# LEF abstract with the model
# ===========================================================================

if {$check eq "lef"} {
    read_lef $::env(VIEW_TECH_LEF)
    read_lef $view_dir/$top.lef
    read_liberty $view_dir/${top}_ss.lib
    read_verilog $view_dir/work/${top}_wrapper.v
    link_design ${top}_wrapper

    set failures {}
    set master [[ord::get_db] findMaster $top]
    if {$master eq "NULL"} {
        verdict [list "no macro $top in $top.lef"] ""
    }
    if {![$master isBlock]} {
        lappend failures "$top is of class [$master getType], not BLOCK"
    }

    # Pins of the abstract, against the ports of the wrapper and the model
    set lef_pins {}
    set supplies {}
    foreach mterm [$master getMTerms] {
        set shapes 0
        foreach mpin [$mterm getMPins] {
            incr shapes [llength [$mpin getGeometry]]
        }
        if {$shapes == 0} {
            lappend failures "pin [$mterm getName] has no shape"
        }
        if {[$mterm getSigType] in {POWER GROUND}} {
            dict set supplies [$mterm getName] [list [$mterm getSigType] $shapes]
        } else {
            lappend lef_pins [$mterm getName]
        }
    }
    set ports [lmap bterm [[ord::get_db_block] getBTerms] { $bterm getName }]
    # The model lists each bus and its bits, and only the bits are pins.
    set model_names [lmap pin [get_lib_pins ${top}_ss/$top/*] { get_name $pin }]
    set model_pins {}
    foreach name $model_names {
        if {[lsearch -glob $model_names "$name\\\[*"] < 0} {
            lappend model_pins $name
        }
    }
    foreach {label names} [list "the wrapper" $ports "the model" $model_pins] {
        foreach name $names {
            if {$name ni $lef_pins} {
                lappend failures "$name of $label is not a pin of $top.lef"
            }
        }
        foreach name $lef_pins {
            if {$name ni $names} {
                lappend failures "pin $name of $top.lef is missing from $label"
            }
        }
    }

    foreach {name type} {VDD POWER VSS GROUND} {
        if {![dict exists $supplies $name] || [lindex [dict get $supplies $name] 0] ne $type} {
            lappend failures "no $type pin $name"
        }
    }
    set obstructions [llength [$master getObstructions]]
    if {$obstructions == 0} {
        lappend failures "no obstructions"
    }

    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    verdict $failures [format "%s %.2f x %.2f um, %d signal pins, %d obstructions, supply pins %s" \
        $top [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}] \
        [llength $lef_pins] $obstructions [join [lmap {name entry} $supplies { string cat $name " " [lindex $entry 1] }] ", "]]
    exit 0
}

# ===========================================================================
# Netlist on the kit's and macros' views
# ===========================================================================

read_lef $::env(VIEW_TECH_LEF)
foreach vt {L R SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
    read_lef $lef_dir/$macro.lef
}
foreach {kind date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    foreach vt {L R SL} {
        read_liberty [glob $::env(VIEW_LIB_DIR)/asap7sc7p5t_${kind}_${vt}VT_SS_nldm_${date}.lib*]
    }
}
foreach macro $macros {
    read_liberty $::env(VIEW_MACRO_LIB_DIR)/$macro.lib
}

set netlist [expr {$check eq "netlist_pg" ? "${top}_pg.v" : "$top.v"}]
read_verilog $view_dir/$netlist
link_design $top

set block [ord::get_db_block]
set instances [llength [$block getInsts]]
set nets [llength [$block getNets]]
if {$instances == 0 || $nets == 0} {
    verdict [list "$netlist links to $instances instances and $nets nets"] ""
}

switch -glob -- $check {
    netlist {
        verdict {} "$netlist, $instances instances, $nets nets"
    }
    netlist_pg {
        # Every cell and macro must reach both supplies.
        set failures {}
        set cut 0
        foreach instance [$block getInsts] {
            set supplies {}
            foreach iterm [$instance getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$net getName] in {VDD VSS}} {
                    dict set supplies [$net getName] 1
                }
            }
            if {[dict size $supplies] != 2} {
                incr cut
                if {$cut <= 5} {
                    lappend failures "[$instance getName] reaches [expr {[dict size $supplies] ? [dict keys $supplies] : "no supply"}]"
                }
            }
        }
        if {$cut > 5} {
            lappend failures "[expr {$cut - 5}] more instances without both supplies"
        }
        verdict $failures "$netlist, $instances instances, each on VDD and VSS"
    }
    spef_* {
        # A driver without parasitics passes only if nothing loads its net,
        # like a spare output of an adder or an SRAM.
        set corner [string range $check 5 end]
        read_spef $view_dir/${top}_$corner.spef
        set report $view_dir/work/annotation_$corner.rpt
        report_parasitic_annotation -report_unannotated > $report
        set channel [open $report]
        set lines [split [string trim [read $channel]] \n]
        close $channel

        set failures {}
        set unannotated 0
        set loaded 0
        foreach line $lines {
            set line [string trim $line]
            if {[regexp {^Found (\d+) (partially )?unannotated drivers\.$} $line -> count partial]} {
                if {$partial ne "" && $count > 0} {
                    lappend failures "$count drivers partially annotated"
                }
                continue
            }
            incr unannotated
            # A pin without a net can come back as the NULL object
            set net [get_nets -quiet -of_objects [get_pins -quiet $line]]
            if {$net eq "" || $net eq "NULL"} {
                if {[get_pins -quiet $line] eq ""} {
                    lappend failures "unparsed line '$line'"
                }
                continue
            }
            set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
            set outputs [get_ports -quiet -of_objects $net -filter "direction == output"]
            if {[llength $loads] + [llength $outputs] > 0} {
                incr loaded
                if {$loaded <= 5} {
                    lappend failures "net [get_full_name $net] has loads and no parasitics"
                }
            }
        }
        if {$loaded > 5} {
            lappend failures "[expr {$loaded - 5}] more nets with loads and no parasitics"
        }
        verdict $failures "${top}_$corner.spef on $netlist, $unannotated drivers without parasitics, none of them loaded"
    }
    sdc_* {
        set mode [string range $check 4 end]
        read_sdc $view_dir/${top}_$mode.sdc
        set failures {}
        set clocks {}
        foreach name {clk apb_pclk} {
            set clock [get_clocks -quiet $name]
            if {$clock eq ""} {
                lappend failures "no clock $name"
                continue
            }
            lappend clocks "$name [get_property $clock period]"
        }
        verdict $failures "${top}_$mode.sdc on $netlist, clocks [join $clocks {, }]"
    }
    default {
        error "views_check.tcl: unknown check $check"
    }
}
