# ---------------------------------------------------------------------------
# odu_cae_eco.toml : sign-off configuration of the kit-update ECO
# ---------------------------------------------------------------------------

include = ["signoff/odu_cae_eco.limits.toml", "signoff/odu_cae_common.toml"]
design  = "design.json"
patience = 3

[files]
synth = "build/synth/odu_cae.v"
def   = "build/eco/10_eco.def"
gds   = "build/eco/odu_cae_eco.gds"

# ===========================================================================
# Frozen design
# ===========================================================================

# The ECO swaps, resizes and moves cells and reroutes their nets, so
# placement and wires are not kept.
[frozen]
start = "build/flow/9_route.def"
keep  = ["logic", "pins", "pin_order", "outline"]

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
