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

# ===========================================================================
# Power
# ===========================================================================

# The block is fed from a bump array with each rail's bumps 50 um apart in
# a column, in two columns 40.32 um apart, on 16 um pads. Each pad lies
# over a VSS and VDD strap pair of M9, and its rail is fed at three points
# along its strap under the pad.
[power]
sources.VDD = [
    ["M9",  30.24,   24.0], ["M9",  30.24,   30.0], ["M9",  30.24,   36.0],
    ["M9",  30.24,   74.0], ["M9",  30.24,   80.0], ["M9",  30.24,   86.0],
    ["M9",  30.24,  124.0], ["M9",  30.24,  130.0], ["M9",  30.24,  136.0],
    ["M9",  30.24,  174.0], ["M9",  30.24,  180.0], ["M9",  30.24,  186.0],
    ["M9",  70.56,   49.0], ["M9",  70.56,   55.0], ["M9",  70.56,   61.0],
    ["M9",  70.56,   99.0], ["M9",  70.56,  105.0], ["M9",  70.56,  111.0],
    ["M9",  70.56,  149.0], ["M9",  70.56,  155.0], ["M9",  70.56,  161.0],
    ["M9",  70.56,  199.0], ["M9",  70.56,  205.0], ["M9",  70.56,  211.0],
]
sources.VSS = [
    ["M9",  27.24,   49.0], ["M9",  27.24,   55.0], ["M9",  27.24,   61.0],
    ["M9",  27.24,   99.0], ["M9",  27.24,  105.0], ["M9",  27.24,  111.0],
    ["M9",  27.24,  149.0], ["M9",  27.24,  155.0], ["M9",  27.24,  161.0],
    ["M9",  27.24,  199.0], ["M9",  27.24,  205.0], ["M9",  27.24,  211.0],
    ["M9",  67.56,   24.0], ["M9",  67.56,   30.0], ["M9",  67.56,   36.0],
    ["M9",  67.56,   74.0], ["M9",  67.56,   80.0], ["M9",  67.56,   86.0],
    ["M9",  67.56,  124.0], ["M9",  67.56,  130.0], ["M9",  67.56,  136.0],
    ["M9",  67.56,  174.0], ["M9",  67.56,  180.0], ["M9",  67.56,  186.0],
]
