# ---------------------------------------------------------------------------
# spares_banned.tcl : a generic spare mix that names a banned kind
# ---------------------------------------------------------------------------

# XOR2xp5 is banned by the kit update and has a fractional drive.
set spare_mix {
    INVx1   18  NAND2x1 12  NAND3x1  6  NOR2x1  12  NOR3x1   4
    AOI21x1 12  AOI22x1  6  OAI21x1  8  OAI22x1  6  XOR2xp5  3
    XNOR2x1  3  BUFx4f   5  SDFHx1   5
}
