# ---------------------------------------------------------------------------
# views_timing.tcl : SPEF and Liberty model of one corner
# ---------------------------------------------------------------------------

set top      $::env(DESIGN_TOP)
set corner   $::env(VIEW_CORNER)
set view_dir $::env(VIEW_DIR)
set macros   {fakeram_256x64 fakeram7_256x32 fakeram7_128x64 fakeregfile_64x64}

set_thread_count $::env(THREADS)

# ===========================================================================
# Libraries of the corner
# ===========================================================================

# Only this corner's Liberty is loaded. With several corners in one session
# every model would take the slow clock-to-output.
set tag [dict get {ss SS tt TT ff FF} $corner]
read_db $::env(VIEW_DB)
foreach {kind date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    foreach vt {L R SL} {
        read_liberty [glob $::env(VIEW_LIB_DIR)/asap7sc7p5t_${kind}_${vt}VT_${tag}_nldm_${date}.lib*]
    }
}

# The SRAM views are typical only and serve every corner.
foreach macro $macros {
    read_liberty $::env(VIEW_MACRO_LIB_DIR)/$macro.lib
}

# ===========================================================================
# Extraction
# ===========================================================================

# The kit's rules hold a single model, so every corner extracts the same
# parasitics. A rules file with more models stops here until each corner
# is given its own.
set rules $::env(VIEW_RULES)
set channel [open $rules]
set models [regexp -all -line {^DensityModel\s} [read $channel]]
close $channel
if {$models != 1} {
    error "views_timing.tcl: $rules holds $models models; give each corner its own"
}

define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $rules
write_spef $view_dir/${top}_$corner.spef
read_spef $view_dir/${top}_$corner.spef

# ===========================================================================
# Constraints
# ===========================================================================

# Functional mode, from the copy of the constraints without the driving
# cell, which would otherwise be counted into every arc of the model.
set ::clock_tree_built 1
set ::SIGNOFF_MODE func
read_sdc $::env(VIEW_MODEL_SDC)

# ===========================================================================
# Model
# ===========================================================================

write_timing_model -library_name ${top}_$corner $view_dir/${top}_$corner.lib

# The port delays count from the register nearest the mean clock arrival.
# Its arrivals let the model's port times be set against the budgets.
set report [open $view_dir/work/clock_reference_$corner.rpt w]
foreach clock {clk apb_pclk} {
    set pin [lindex [at_mean_arrival $clock] end]
    puts $report [format "%-9s %-10s %9.2f %9.2f %s" $clock $corner \
        [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise] [get_full_name $pin]]
}
close $report

# The block's own output arrivals, with the derates, to set the model's
# clock-to-output arcs against
set report [open $view_dir/work/port_arrivals_$corner.rpt w]
foreach port [get_ports -quiet [all_outputs]] {
    set late [expr {max([get_property $port arrival_max_rise], [get_property $port arrival_max_fall])}]
    set early [expr {min([get_property $port arrival_min_rise], [get_property $port arrival_min_fall])}]
    if {$late > -1e30 && $early < 1e30} {
        puts $report [format "%-20s %9.2f %9.2f" [get_full_name $port] $early $late]
    }
}
close $report
