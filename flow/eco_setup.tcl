# ---------------------------------------------------------------------------
# eco_setup.tcl : updated kit, frozen database and constraints of the ECO
# ---------------------------------------------------------------------------

set platform  $::env(PLATFORM_DIR)
set kit_dir   $::env(KIT_DIR)
set flow_dir  $::env(ECO_DIR)
set top       $::env(DESIGN_TOP)
set macros    {fakeram_256x64 fakeram7_256x32 fakeram7_128x64 fakeregfile_64x64}

set_thread_count $::env(THREADS)
file mkdir $flow_dir/reports

# ===========================================================================
# Libraries
# ===========================================================================

# The cell Liberty comes from the updated kit, where the banned cells carry
# dont_use. The SRAM views are the platform's, typical only, at every corner.
set cell_libs {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}
set corners   {ss SS tt TT ff FF}
define_corners {*}[dict keys $corners]
dict for {corner tag} $corners {
    foreach vt {L R SL} {
        foreach {kind date} $cell_libs {
            read_liberty -corner $corner [glob $kit_dir/lib/asap7sc7p5t_${kind}_${vt}VT_${tag}_nldm_${date}.lib*]
        }
    }
    foreach macro $macros {
        read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
    }
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
    read_lef $platform/lef/$macro.lef
}

# The frozen flow's bar on cells without a scan twin or with a fractional
# drive holds in the ECO too.
set_dont_use {
    *DFFHQx4_ASAP7_75t_* *DFFLQx4_ASAP7_75t_* *DFFASRHQNx1_ASAP7_75t_*
    *DHLx*_ASAP7_75t_* *DLLx*_ASAP7_75t_*
    *DFF*_ASAP7_75t_R *DFF*_ASAP7_75t_SL *SDF*_ASAP7_75t_R
    *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*
}

set banned {}
set channel [open $kit_dir/banned_cells.txt]
foreach line [split [read $channel] \n] {
    if {[string trim $line] ne ""} {
        lappend banned [string trim $line]
    }
}
close $channel

# ===========================================================================
# Design and constraints
# ===========================================================================

read_db $::env(FLOW_DB_IN)

set ::clock_tree_built 1
set ::SIGNOFF_MODE flow
read_sdc $::env(FLOW_SDC)

# ===========================================================================
# Parasitics
# ===========================================================================

set extraction_rules $kit_dir/rcx_patterns.rules
source $kit_dir/setRC.tcl

set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_wire_rc -clock -layer M5

proc read_extracted_parasitics {spef} {
    foreach corner [dict keys $::corners] {
        read_spef -corner $corner $spef
    }
}

# A load set after the parasitics is timed wrongly, so they are read again
# after the constraints.
proc read_constraints_again {parasitics} {
    {*}$parasitics
    read_sdc $::env(FLOW_SDC)
    {*}$parasitics
}

# ===========================================================================
# Timing by mode and corner
# ===========================================================================

# Each mode's constraints replace those of the mode before, so the report
# runs func, then shift, and leaves the session in mode shift.
proc report_modes {spef report} {
    set channel [open $report w]
    puts $channel [format "%-6s %-6s %12s %12s %12s %12s" mode corner setup_wns_ps setup_tns_ps hold_wns_ps hold_tns_ps]
    foreach mode {func shift} {
        set ::SIGNOFF_MODE $mode
        read_constraints_again [list read_extracted_parasitics $spef]
        foreach corner [dict keys $::corners] {
            puts $channel [format "%-6s %-6s %12.1f %12.1f %12.1f %12.1f" $mode $corner \
                [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
                [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
        }
        report_checks -corner ss -path_delay max -group_path_count 5 -fields {slew capacitance fanout} \
            > [file rootname $report]_${mode}_setup_ss.rpt
        report_checks -corner ss -path_delay min -group_path_count 5 > [file rootname $report]_${mode}_hold_ss.rpt
        report_checks -corner ff -path_delay min -group_path_count 5 > [file rootname $report]_${mode}_hold_ff.rpt
    }
    close $channel
}

# ===========================================================================
# Cells of the updated kit
# ===========================================================================

proc banned_instances {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[lsearch -exact $::banned [[$inst getMaster] getName]] >= 0} {
            lappend found $inst
        }
    }
    return $found
}
