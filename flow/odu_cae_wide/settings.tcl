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

# The reset synchronizers hold two plain flops and a bypass gate, and no
# logic that a metal change would take.
set spare_skip_units   {*_reset_sync}
