# ---------------------------------------------------------------------------
# metal_settings.tcl : metal ECO settings of the wide derivative
# ---------------------------------------------------------------------------

# ===========================================================================
# Spare buffers
# ===========================================================================

# The generic reserve holds about one BUFx4f in each cluster, and a patch
# flop stands beside the HO flops that it reads, far from the lane that it
# feeds. Within the tall block's 20 um such a flop found no buffer and drove
# 0.32 ns slews at SS. Its output may take a buffer up to 40 um off. Other
# nets keep 20 um, because with 40 um the late HO selects took buffers off
# their way and lost 66 ps.
set spare_flop_buffer_reach 40
