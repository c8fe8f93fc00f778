# ---------------------------------------------------------------------------
# spare_synth.tcl : gatesyn synthesis of the metal patch onto spare kinds
# ---------------------------------------------------------------------------

set out_dir  $::env(PATCH_DIR)
set rtl_dir  $::env(METAL_RTL_DIR)
set platform $::env(PLATFORM_DIR)
set libs_dir $platform/lib/NLDM

set_thread_count $::env(THREADS)
source flow/settings.tcl

# ===========================================================================
# Libraries
# ===========================================================================

# Only the LVT cells of the spare reserve may be chosen. The flop is the
# plain twin of the spare scan flop.
foreach {kind date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    read_liberty [glob $libs_dir/asap7sc7p5t_${kind}_LVT_SS_nldm_${date}.lib*]
}

set allowed [lmap kind [concat $spare_gates $spare_patch_flop] {string cat $kind $spare_suffix}]
set barred {}
foreach cell [get_lib_cells */*] {
    set name [get_property $cell name]
    if {[lsearch -exact $allowed $name] < 0} {
        lappend barred $name
    }
}
set_dont_use $barred

# ===========================================================================
# Patch
# ===========================================================================

set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_clock_gating -off

# Metal revision 1's sources unless the revision names its own
set patch_sources [list $rtl_dir/odu_cae_pkg.sv $rtl_dir/list_peak.sv eco/metal_patch.sv]
if {[info exists ::env(PATCH_SOURCES)]} {
    set patch_sources $::env(PATCH_SOURCES)
}
read_rtl -top metal_patch_top {*}$patch_sources $out_dir/metal_patch_top.sv
link_design metal_patch_top

# The patch's own paths get the core period less a share for the wires to
# and from the base registers.
create_clock -name clk -period $::env(PATCH_PERIOD_PS) [get_ports clk]
set_input_delay  $::env(PATCH_EDGE_PS) -clock clk [delete_from_list [all_inputs] [get_ports clk]]
set_output_delay $::env(PATCH_EDGE_PS) -clock clk [all_outputs]

synthesize

write_netlist $out_dir/metal_patch.v
report_cell_usage -flat > $out_dir/cells.rpt
report_checks -path_count 5 > $out_dir/timing.rpt
