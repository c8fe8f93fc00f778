# ---------------------------------------------------------------------------
# spares_no_flop.tcl : units with no scan flop in the generic reserve
# ---------------------------------------------------------------------------

# With no unit skipped, the reset synchronizers count as units, and their
# flops are plain flops outside the scan chains.
set spare_skip_units {}
