# ---------------------------------------------------------------------------
# settings.tcl : settings of the layout flow shared by the blocks
# ---------------------------------------------------------------------------

# ===========================================================================
# Floorplan
# ===========================================================================

set site_name        asap7sc7p5t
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

# Setup uncertainty at the read data registers of the indirect access
# during repair: the clock's 34 ps and a reserve of 90 ps. The LIST_PEAK
# splice, an inverter and an OAI21 beside the D pin, takes about 35 ps, and
# routing took up to 30 ps more from what repair left there (flow document,
# section 17). A metal change that adds a register
# or field to the indirect read data then finds the room there.
set splice_registers       {u_indirect_access.ind_rdata* u_indirect_access.ind_result*}
set splice_uncertainty     124

# ===========================================================================
# Routing
# ===========================================================================

set route_adjustment       0.25
set filler_cells           {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}

# ===========================================================================
# Spare cells
# ===========================================================================

# Kinds of the reserve, LVT at drive x1 but the buffer, none of them banned
# by the kit update. A patch flop is synthesized as DFFHQNx1 and takes a
# spare SDFHx1. Each tie cell holds the inputs of eight spares low. The
# block's settings give the clusters, or the share and mix from which
# the reserve is computed.
set spare_suffix       _ASAP7_75t_L
set spare_gates        {INVx1 NAND2x1 NOR2x1 NAND3x1 NOR3x1 AOI21x1 OAI21x1 AOI22x1 OAI22x1 XOR2x1 XNOR2x1 BUFx4f}
set spare_flop         SDFHx1
set spare_patch_flop   DFFHQNx1
set spare_tie          TIELOx1
set spare_tie_group    8

# Metal ECO. A patch cell takes a spare within spare_site_reach um of its
# site, further only where none is left. An input spread over more than
# spare_tree_nets nets or spare_tree_loads pins pulls no site. A patch load
# further than spare_far_load um from its driver moves behind a spare
# buffer within spare_buffer_reach um of that driver, and a patch endpoint
# under spare_hold_margin ps of hold takes a spare buffer in front.
set spare_site_reach   15
set spare_tree_nets    4
set spare_tree_loads   64
set spare_buffer       BUFx4f
set spare_far_load     30
set spare_buffer_reach 20
set spare_hold_margin  10

# ===========================================================================
# Block
# ===========================================================================

# Floorplan, kit and spare reserve of the block that the flow builds
set flow_block [expr {[info exists ::env(FLOW_BLOCK)] ? $::env(FLOW_BLOCK) : "odu_cae"}]
source flow/$flow_block/settings.tcl
