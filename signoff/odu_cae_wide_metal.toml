# ---------------------------------------------------------------------------
# odu_cae_wide_metal.toml : sign-off configuration of metal revision 2
# ---------------------------------------------------------------------------

include = ["signoff/odu_cae_wide_metal.limits.toml", "signoff/odu_cae_common.toml"]
design  = "$source/design.json"
patience = 3

# The wide derivative's RTL, bench and model with the force AIS patches
[vars]
source = "build/wide_metal/source"

[files]
synth = "build/wide_metal/synth/odu_cae.v"
def   = "build/wide_metal/9_route.def"
gds   = "build/wide_metal/odu_cae.gds"

# ===========================================================================
# Footprint
# ===========================================================================

# The revision is laid out anew in the wide derivative's outline and keeps
# its pins, so that it drops into the same place of the chip.
[frozen]
start = "build/wide/9_route.def"
keep  = ["pins", "pin_order", "outline"]

# ===========================================================================
# Updated kit
# ===========================================================================

# Each corner times the cells on the updated kit's Liberty, where the
# banned cells carry dont_use, and the SRAMs on their typical views. The
# extraction rules have the capacitance of M2 to M7 raised by 10%.
[[corner]]
name = "SS"
lib  = ["build/kit/lib/asap7sc7p5t_*_SS_nldm_*.lib*",
        "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib",
        "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_256x32.lib",
        "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_128x64.lib",
        "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib"]
rcx  = "build/kit/rcx_patterns.rules"

[[corner]]
name = "TT"
lib  = ["build/kit/lib/asap7sc7p5t_*_TT_nldm_*.lib*",
        "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib",
        "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_256x32.lib",
        "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_128x64.lib",
        "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib"]
rcx  = "build/kit/rcx_patterns.rules"

[[corner]]
name = "FF"
lib  = ["build/kit/lib/asap7sc7p5t_*_FF_nldm_*.lib*",
        "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib",
        "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_256x32.lib",
        "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_128x64.lib",
        "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib"]
rcx  = "build/kit/rcx_patterns.rules"

# ===========================================================================
# Power
# ===========================================================================

# The block is fed from a bump array in two rows, at a quarter and three
# quarters of the die height, on 16 um pads. Each row holds eight bumps on
# a 25 um pitch centred on the die, with the rails alternating and their
# order swapped between the rows, so that each rail has eight bumps and one
# near each short edge. Each pad feeds its rail at three points 6 um apart
# along the rail's M9 strap nearest the pad centre.
[power]
sources.VDD = [
    ["M9",   20.16,  21.608], ["M9",   20.16,  27.608], ["M9",   20.16,  33.608],
    ["M9",   70.56,  21.608], ["M9",   70.56,  27.608], ["M9",   70.56,  33.608],
    ["M9",  120.96,  21.608], ["M9",  120.96,  27.608], ["M9",  120.96,  33.608],
    ["M9",  171.36,  21.608], ["M9",  171.36,  27.608], ["M9",  171.36,  33.608],
    ["M9",   50.40,  76.823], ["M9",   50.40,  82.823], ["M9",   50.40,  88.823],
    ["M9",  100.80,  76.823], ["M9",  100.80,  82.823], ["M9",  100.80,  88.823],
    ["M9",  151.20,  76.823], ["M9",  151.20,  82.823], ["M9",  151.20,  88.823],
    ["M9",  201.60,  76.823], ["M9",  201.60,  82.823], ["M9",  201.60,  88.823],
]
sources.VSS = [
    ["M9",   47.40,  21.608], ["M9",   47.40,  27.608], ["M9",   47.40,  33.608],
    ["M9",   97.80,  21.608], ["M9",   97.80,  27.608], ["M9",   97.80,  33.608],
    ["M9",  148.20,  21.608], ["M9",  148.20,  27.608], ["M9",  148.20,  33.608],
    ["M9",  198.60,  21.608], ["M9",  198.60,  27.608], ["M9",  198.60,  33.608],
    ["M9",   27.24,  76.823], ["M9",   27.24,  82.823], ["M9",   27.24,  88.823],
    ["M9",   77.64,  76.823], ["M9",   77.64,  82.823], ["M9",   77.64,  88.823],
    ["M9",  117.96,  76.823], ["M9",  117.96,  82.823], ["M9",  117.96,  88.823],
    ["M9",  168.36,  76.823], ["M9",  168.36,  82.823], ["M9",  168.36,  88.823],
]
