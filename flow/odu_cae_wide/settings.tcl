# ---------------------------------------------------------------------------
# settings.tcl : settings of the wide derivative odu_cae_wide
# ---------------------------------------------------------------------------

# ===========================================================================
# Kit
# ===========================================================================

# The updated kit's Liberty, banned cells and layer RC
set cell_kit         $::env(KIT_DIR)

# ===========================================================================
# Spare cells
# ===========================================================================

# Generic reserve: 2% of the routed cells, estimated from the synthesized
# cells by the growth of the tall block at release 1.2 (43,060 synthesized,
# 51,836 routed), and shared out by each unit's logic above a floor per
# unit (flow document, section 16.1).
set spare_share        0.02
set spare_growth       [expr {51836.0 / 43060}]
set spare_floor        20
set spare_flop_floor   2

# Weights of the kinds in every cluster, after one of each gate kind
set spare_mix {
    INVx1   18  NAND2x1 12  NAND3x1  6  NOR2x1  12  NOR3x1   4
    AOI21x1 12  AOI22x1  6  OAI21x1  8  OAI22x1  6  XOR2x1   3
    XNOR2x1  3  BUFx4f   5  SDFHx1   5
}

# The reset synchronizers hold two plain flops and a bypass gate, and the
# SRAM wrappers their clock gates alone, so neither holds logic that a
# metal change would take.
set spare_skip_units   {*_reset_sync *.u_state_bank *.u_prov_bank *.u_mid_sram}

# ===========================================================================
# Floorplan
# ===========================================================================

# 53% at the start of placement with the gated synthesis of the power
# patch, spares left out: a core of 401 rows by 4,050 sites inside the
# margin, at the aspect of release 1.3 (flow document, section 18).
set die_width         220.86
set die_height        110.43
set core_space        1.08
set macro_halo        2.0

# Tile block in um. The channels are whole sites, and the gap keeps the
# row pitch at 51.84 um, a multiple of the 2.16 um on which the SRAM pins
# meet the M4 tracks.
set tile_channel      19.98
set scheduler_channel 23.976
set tile_row_gap      9.84

# Event queue from the west core edge, mid SRAMs from the east core edge
set event_queue_gap   40.0
set mid_sram_gap      14.0

# Pins of one edge stand at least one M4 or M5 track in eight apart.
set pin_pitch         0.384

# ===========================================================================
# Timing repair
# ===========================================================================

# The splice reserve served the metal change of the tall block, whose
# LIST_PEAK logic this netlist already holds.
set splice_registers  {}

# ===========================================================================
# Clock tree
# ===========================================================================

# Each SRAM's clock gate hangs this many buffers above the net that would
# feed an ungated SRAM, which gives back the gate's delay (specification,
# section 11.5).
set sram_gate_lift    1

# The SRAM gates drive a macro clock pin of 25 fF each.
set sram_gate_cell    ICGx4_ASAP7_75t_L
