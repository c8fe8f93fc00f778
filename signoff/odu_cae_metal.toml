# ---------------------------------------------------------------------------
# odu_cae_metal.toml : sign-off configuration of metal revision 1
# ---------------------------------------------------------------------------

include = ["signoff/odu_cae_metal.limits.toml", "signoff/odu_cae_common.toml"]
design  = "$metal/design.json"
patience = 3

# The folder of metal revision 1, where make writes the patched copies
[vars]
metal = "build/metal"

[files]
synth = "$metal/synth/odu_cae.v"
def   = "$metal/11_metal.def"
gds   = "$metal/odu_cae_metal.gds"

# ===========================================================================
# Base layers
# ===========================================================================

# The change is made on spare cells of the kit-update ECO's layout, in
# metal alone: the same cells stand in the same places, fill included.
[frozen]
start = "build/eco/10_eco.def"
keep  = ["base_layers", "pins", "pin_order", "outline"]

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
