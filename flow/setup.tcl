# ---------------------------------------------------------------------------
# setup.tcl : libraries, design, constraints and parasitics of a stage
# ---------------------------------------------------------------------------

source flow/settings.tcl

set platform  $::env(PLATFORM_DIR)
set libs_dir  $platform/lib/NLDM
set cell_dir  [expr {$cell_kit eq "" ? $libs_dir : "$cell_kit/lib"}]
set flow_dir  $::env(FLOW_DIR)
set top       $::env(DESIGN_TOP)
set macros    {fakeram_256x64 fakeram7_256x32 fakeram7_128x64 fakeregfile_64x64}

set_thread_count $::env(THREADS)

# ===========================================================================
# Libraries
# ===========================================================================

# The SRAM views are typical only and serve both corners. A block on the
# updated kit takes the cell Liberty from the kit folder, where the banned
# cells carry dont_use.
set cell_libs {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}
define_corners ss ff
foreach {corner tag} {ss SS ff FF} {
    foreach vt {L R SL} {
        foreach {kind date} $cell_libs {
            read_liberty -corner $corner [glob $cell_dir/asap7sc7p5t_${kind}_${vt}VT_${tag}_nldm_${date}.lib*]
        }
    }
    foreach macro $macros {
        read_liberty -corner $corner $libs_dir/$macro.lib
    }
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
    read_lef $platform/lef/$macro.lef
}

# Repair may size and buffer but never brings back a cell without a scan
# twin or a fractional drive, which synthesis barred. Flops stay LVT, and
# scan flops may go to SLVT only where repair needs it.
set_dont_use {
    *DFFHQx4_ASAP7_75t_* *DFFLQx4_ASAP7_75t_* *DFFASRHQNx1_ASAP7_75t_*
    *DHLx*_ASAP7_75t_* *DLLx*_ASAP7_75t_*
    *DFF*_ASAP7_75t_R *DFF*_ASAP7_75t_SL *SDF*_ASAP7_75t_R
    *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*
}
if {$cell_kit ne ""} {
    set channel [open $cell_kit/banned_cells.txt]
    set_dont_use [read $channel]
    close $channel
}

# ===========================================================================
# Design and constraints
# ===========================================================================

if {[info exists ::env(FLOW_DB_IN)]} {
    read_db $::env(FLOW_DB_IN)
} else {
    read_verilog $::env(FLOW_NETLIST)
    link_design $top
}

set ::SIGNOFF_MODE flow
read_sdc $::env(FLOW_SDC)

# ===========================================================================
# Parasitics
# ===========================================================================

source [expr {$cell_kit eq "" ? "$platform/setRC.tcl" : "$cell_kit/setRC.tcl"}]

# The platform gives M8 and M9 no resistance, which stops grid analysis.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Clock nets are routed on M5, whose resistance is well under the
# platform's clock estimate.
set_wire_rc -clock -layer M5

# ===========================================================================
# SRAM clock pins
# ===========================================================================

proc sram_clock_pins {} {
    set block [ord::get_db_block]
    set pins {}
    foreach pin [all_registers -clock_pins] {
        set inst [$block findInst [get_full_name [$pin instance]]]
        if {[[$inst getMaster] isBlock]} {
            lappend pins $pin
        }
    }
    return $pins
}

# ===========================================================================
# Constraints on known wires
# ===========================================================================

# The port delays count from the register nearest the mean clock arrival,
# which the constraints pick as they are read. Once wires are known they
# are read again, and the parasitics after them, since a load set after
# the parasitics is timed wrongly.
proc read_constraints_again {parasitics} {
    {*}$parasitics
    read_sdc $::env(FLOW_SDC)
    {*}$parasitics
}
