# ---------------------------------------------------------------------------
# settings.tcl : settings of the tall block odu_cae
# ---------------------------------------------------------------------------

# ===========================================================================
# Kit
# ===========================================================================

# The installed kit's Liberty and layer RC
set cell_kit         {}

# ===========================================================================
# Floorplan
# ===========================================================================

# The outline of the RTL freeze: 53% at the start of placement with the
# freeze netlist (flow document, section 2).
set die_width        111.24
set die_height       222.48
set core_space       1.08

# Band heights in um, from the north edge down. The middle band takes what
# the die leaves after the others.
set edge_band        12.0
set mid_band         28.0
set tile_band        50.0
set middle_band_min  40.0
set middle_band_max  50.0

set tile_channel     12.0
set event_queue_gap  22.0

# ===========================================================================
# Spare cells
# ===========================================================================

# The reserve of release 1.2, cluster by cluster: the unit's instance
# prefix, its clock and the cells. The LIST_PEAK change of metal revision
# 1, synthesized onto the spare kinds, takes 259 gates and 16 flops: 215
# gates and the flops at the event queue, 34 gates at the indirect access
# result and 10 at the APB read data. The clusters at those three units
# hold their part twice over, rounded up, and every other main unit gets
# three flops, six gates and a buffer for later changes. The event queue's
# cluster stands at the list word counters, beside the other list
# registers that the change reads, and not at the centroid of the whole
# unit, whose head fields stand by the scheduler, far from the rest.
set list_peak_mix {
    INVx1 100 NAND2x1 60 NOR2x1 80 NAND3x1 24 NOR3x1 16 AOI21x1 88 OAI21x1 40
    AOI22x1 36 OAI22x1 30 XOR2x1 6 XNOR2x1 10 BUFx4f 10 SDFHx1 32
}
set decode_mix {
    INVx1 24 NAND2x1 12 NOR2x1 16 NAND3x1 8 NOR3x1 4 AOI21x1 4 OAI21x1 16
    AOI22x1 4 OAI22x1 4 BUFx4f 4 SDFHx1 3
}
set id_mix {
    INVx1 4 NAND2x1 4 NOR2x1 8 NAND3x1 4 NOR3x1 8 AOI21x1 2 OAI21x1 2 BUFx4f 1 SDFHx1 3
}
set unit_mix {
    INVx1 2 NAND2x1 1 NOR2x1 1 AOI21x1 1 OAI21x1 1 BUFx4f 1 SDFHx1 3
}

set spare_clusters [list \
    eq    u_event_queue.words   clk      $list_peak_mix \
    ind   u_indirect_access.    clk      $decode_mix \
    apb   u_apb_slave.          apb_pclk $id_mix \
    cnt   u_counter_bank.       clk      $unit_mix \
    sch   u_bank_scheduler.     clk      $unit_mix \
    mrg   u_event_merge.        clk      $unit_mix \
    seq   u_sweep_sequencer.    clk      $unit_mix \
    ho    u_ho_state.           clk      $unit_mix \
    bwd   u_backward_port.      clk      $unit_mix \
    init  u_init_engine.        clk      $unit_mix]
foreach index {0 1 2 3} {
    lappend spare_clusters in$index "g_intake\[$index\].u_intake_fifo." clk $unit_mix
    lappend spare_clusters sp$index "g_tile\[$index\].u_state_port."    clk $unit_mix
    lappend spare_clusters pp$index "g_tile\[$index\].u_prov_port."     clk $unit_mix
}
foreach index {0 1} {
    lappend spare_clusters mp$index "g_mid\[$index\].u_mid_port."    clk $unit_mix
    lappend spare_clusters ln$index "g_lane\[$index\].u_sweep_lane." clk $unit_mix
    lappend spare_clusters cp$index "g_lane\[$index\].u_cmd_port."   clk $unit_mix
}
