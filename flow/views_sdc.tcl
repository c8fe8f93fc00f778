# ---------------------------------------------------------------------------
# views_sdc.tcl : constraints of one mode as the router reads them
# ---------------------------------------------------------------------------

set top      $::env(DESIGN_TOP)
set mode     $::env(VIEW_MODE)
set view_dir $::env(VIEW_DIR)
set macros   {fakeram_256x64 fakeram7_256x32 fakeram7_128x64 fakeregfile_64x64}

set_thread_count $::env(THREADS)

# ===========================================================================
# Design at SS
# ===========================================================================

read_db $::env(VIEW_DB)
foreach {kind date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    foreach vt {L R SL} {
        read_liberty [glob $::env(VIEW_LIB_DIR)/asap7sc7p5t_${kind}_${vt}VT_SS_nldm_${date}.lib*]
    }
}
foreach macro $macros {
    read_liberty $::env(VIEW_MACRO_LIB_DIR)/$macro.lib
}
read_spef $view_dir/${top}_ss.spef

# ===========================================================================
# Constraints
# ===========================================================================

# The port delays are written against the register that the constraints
# choose on the routed tree at SS.
set ::clock_tree_built 1
set ::SIGNOFF_MODE $mode
read_sdc $::env(FLOW_SDC)
write_sdc $view_dir/${top}_$mode.sdc
