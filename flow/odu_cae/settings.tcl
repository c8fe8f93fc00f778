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
