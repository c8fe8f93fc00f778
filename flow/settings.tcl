# ---------------------------------------------------------------------------
# settings.tcl : settings of the layout flow, stage by stage
# ---------------------------------------------------------------------------

# ===========================================================================
# Floorplan
# ===========================================================================

# The outline of the RTL freeze: 53% at the start of placement with the
# freeze netlist (flow document, section 2).
set die_width        111.24
set die_height       222.48
set core_space       1.08
set site_name        asap7sc7p5t

# Band heights in um, from the north edge down. The middle band takes what
# the die leaves after the others.
set edge_band        12.0
set mid_band         28.0
set tile_band        50.0
set middle_band_min  40.0
set middle_band_max  50.0

set tile_channel     12.0
set event_queue_gap  22.0
set macro_halo       2.0

set tap_cell         TAPCELL_ASAP7_75t_L
set tap_distance     25

# ===========================================================================
# Placement
# ===========================================================================

set place_density    0.60

# ===========================================================================
# Routing layers
# ===========================================================================

set signal_layers    {M2 M7}
set clock_layers     {M4 M7}
set side_pin_layer   M4
set edge_pin_layer   M5
set supply_layers    {M8 M9}

# ===========================================================================
# Scan
# ===========================================================================

set scan_chains      {clk 8 apb_pclk 1}

# ===========================================================================
# Clock tree
# ===========================================================================

set clock_root_cell        BUFx16f_ASAP7_75t_L
set clock_tree_cells       {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_cluster_size     24
set clock_cluster_diameter 40

# ===========================================================================
# Timing repair
# ===========================================================================

set setup_margin           0
set hold_margin            10

# Hold uncertainty at the SRAM inputs during repair: the clock's 8 ps and
# the 18 ps by which extraction fell short of the placement estimate at
# worst over the 688 SRAM inputs (flow document, section on hold).
set sram_hold_uncertainty  26

# ===========================================================================
# Routing
# ===========================================================================

set route_adjustment       0.25
set filler_cells           {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}

# ===========================================================================
# Supply drop
# ===========================================================================

set bump_pitch_x           40
set bump_pitch_y           25
set bump_size              16
