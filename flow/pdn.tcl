# ---------------------------------------------------------------------------
# pdn.tcl : power grid from the M1 rails to the M8 and M9 mesh
# ---------------------------------------------------------------------------

source flow/setup.tcl
source flow/settings.tcl

# ===========================================================================
# Supply nets
# ===========================================================================

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ===========================================================================
# Core grid
# ===========================================================================

define_pdn_grid -name core -voltage_domains CORE -pins [lindex $supply_layers end]

# ---------------------------------------------------------------------------
# Rails and lower straps
# ---------------------------------------------------------------------------

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# ---------------------------------------------------------------------------
# M7 straps and the M8 and M9 mesh
# ---------------------------------------------------------------------------

# A pair of 0.544 um straps every 20.16 um blocks about 6% of the M7
# tracks. It joins the M6 straps to the M8 mesh, which the supply pins use.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.192 -pitch 20.16 -offset 2.0

# The SRAMs draw four fifths of the power, and straps of 1.6 um every
# 20.16 um dropped 3% from the bumps to them. M8 and M9 carry no signals,
# so they take the widest straps allowed at half that pitch, which dropped
# 1.8%.
add_pdn_stripe -grid core -layer M8 -width 2.0   -spacing 1.0   -pitch 10.08 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 2.0   -spacing 1.0   -pitch 10.08 -offset 6.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default via arrays above M6 break the cut spacing of V6 and V8, so
# both connects get a cut pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ===========================================================================
# Macro grids
# ===========================================================================

# The SRAM supply pins are M4 bars across the macro. M5 straps over each
# macro pick them up and join the core grid's M6 straps above. The grid's
# halo is half that of the rows, so that the core straps still reach the
# first rail beside the macro.
set macro_masters {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master isBlock]} {
            lappend macro_masters [$master getName]
        }
    }
}

set grid_halo [expr {$macro_halo / 2}]
foreach macro $macro_masters {
    define_pdn_grid -name $macro -voltage_domains CORE -macro -cells $macro \
        -halo [list $grid_halo $grid_halo $grid_halo $grid_halo]
    add_pdn_stripe  -grid $macro -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.75
    add_pdn_connect -grid $macro -layers {M4 M5}
    add_pdn_connect -grid $macro -layers {M5 M6}
}

pdngen

foreach net {VDD VSS} {
    check_power_grid -net $net
}

write_db  $flow_dir/2_pdn.odb
write_def $flow_dir/2_pdn.def
