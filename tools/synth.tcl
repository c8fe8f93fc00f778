# ---------------------------------------------------------------------------
# synth.tcl : gatesyn synthesis of odu_cae at the SS corner
# ---------------------------------------------------------------------------

set top       $::env(DESIGN_TOP)
set file_list $::env(SYNTH_FILE_LIST)
set out_dir   $::env(SYNTH_OUT_DIR)
set sdc       $::env(SYNTH_SDC)
set platform  $::env(PLATFORM_DIR)
set libs_dir  $platform/lib/NLDM
set cell_dir  $libs_dir
set layer_rc  $platform/setRC.tcl

# A block on the updated kit takes its cell Liberty, layer RC and banned
# cells from the kit folder.
if {[info exists ::env(SYNTH_KIT_DIR)]} {
    set cell_dir $::env(SYNTH_KIT_DIR)/lib
    set layer_rc $::env(SYNTH_KIT_DIR)/setRC.tcl
}

set_thread_count $::env(THREADS)

# ===========================================================================
# Libraries
# ===========================================================================

# LVT comes first, so that ps and fF are the units and LVT the base flavour.
set cell_libs {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}
foreach vt {L R SL} {
    foreach {kind date} $cell_libs {
        read_liberty [glob $cell_dir/asap7sc7p5t_${kind}_${vt}VT_SS_nldm_${date}.lib*]
    }
}
set macros {fakeram_256x64 fakeram7_256x32 fakeram7_128x64 fakeregfile_64x64}
foreach macro $macros {
    read_liberty $libs_dir/$macro.lib
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
    read_lef $platform/lef/$macro.lef
}
flow_source $layer_rc

# ---------------------------------------------------------------------------
# Barred cells
# ---------------------------------------------------------------------------

# Every register must have an SDFH or SDFL twin for the scan swap, so the
# Q-output, set-reset and latch cells are barred. Scan flops come only from
# the swap, and flops are LVT. Fractional drives are barred as the platform
# does, because their pins crowd the router.
set barred {
    *DFFHQx4_ASAP7_75t_* *DFFLQx4_ASAP7_75t_* *DFFASRHQNx1_ASAP7_75t_*
    *DHLx*_ASAP7_75t_* *DLLx*_ASAP7_75t_*
    *SDFH*_ASAP7_75t_* *SDFL*_ASAP7_75t_*
    *DFF*_ASAP7_75t_R *DFF*_ASAP7_75t_SL
    *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*
}
if {[info exists ::env(SYNTH_KIT_DIR)]} {
    set channel [open $::env(SYNTH_KIT_DIR)/banned_cells.txt]
    lappend barred {*}[read $channel]
    close $channel
}
set_dont_use $barred

set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# ===========================================================================
# Design
# ===========================================================================

set files {}
set list_file [open $file_list]
foreach line [split [read $list_file] \n] {
    set line [string trim $line]
    if {$line ne "" && ![string match #* $line]} {
        lappend files $line
    }
}
close $list_file

# The macros come from their Liberty views. Behavioural models of the same
# names in the file list stay black boxes.
set blackboxes {}
foreach file $files {
    set source [open $file]
    set text [read $source]
    close $source
    foreach macro $macros {
        if {[regexp "module\\s+$macro\\M" $text]} {
            lappend blackboxes -blackbox $macro
        }
    }
}

set channel [open $out_dir/blackboxes.txt w]
puts $channel [join [lmap {option macro} $blackboxes {list --blackbox $macro}] \n]
close $channel

# Registers keep their names and the value of the source, never its
# complement, so that the equivalence check pairs them. Equal arms are
# built where a four-state run of the gates would otherwise show x that the
# RTL does not, as at the enables of the intake FIFOs' clock gates.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -needed_arms

# Register clock gates on shared enables, where a block asks for them with
# the smallest set. Their test enable is tied low here and joined to
# scan_en by the layout's scan step.
set gate_min_bits [expr {[info exists ::env(SYNTH_GATE_MIN_BITS)] ? $::env(SYNTH_GATE_MIN_BITS) : 0}]
if {$gate_min_bits > 0} {
    set_clock_gating -cells ICGx1_ASAP7_75t_R -min_bits $gate_min_bits
} else {
    set_clock_gating -off
}

# Parameter overrides, for sizing runs only
set overrides {}
if {[info exists ::env(SYNTH_PARAMETERS)]} {
    foreach setting $::env(SYNTH_PARAMETERS) {
        lappend overrides -parameter $setting
    }
}

read_rtl -top $top {*}$overrides {*}$blackboxes {*}$files
link_design $top

# The RTL's own clock gates stay, including any that are always enabled,
# and so do the cells of the reset synchronizers' scan bypass, which
# synthesis would otherwise merge into gates that case analysis cannot
# close.
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $gates]} {
    set_dont_touch $gates
}
set bypass [concat [get_cells -hierarchical -filter "ref_name =~ AO22x1*"] \
                   [get_cells -hierarchical -filter "ref_name =~ INVx1*"]]
if {[llength $bypass] != 6} {
    error "expected the 6 cells of the two reset synchronizer bypasses, found [llength $bypass]"
}
set_dont_touch $bypass

set ::SIGNOFF_MODE flow
read_sdc -read_dir /opt/signoff $sdc

# ===========================================================================
# Synthesis and results
# ===========================================================================

file mkdir $out_dir/stages
synthesize -stages $out_dir/stages
if {$gate_min_bits > 0} {
    file delete -force $out_dir/hints
    write_hints $out_dir/hints
}

write_netlist $out_dir/$top.v
write_register_record $out_dir/registers.tsv
report_results          > $out_dir/results.rpt
report_cell_usage -flat > $out_dir/cells.rpt
report_checks -path_count 20 > $out_dir/timing.rpt
