# ---------------------------------------------------------------------------
# odu_cae.toml : sign-off configuration of the frozen design
# ---------------------------------------------------------------------------

include = ["signoff/odu_cae.limits.toml", "signoff/odu_cae_common.toml"]
design  = "design.json"
patience = 3

[files]
synth = "build/synth/odu_cae.v"
def   = "build/flow/9_route.def"
gds   = "build/flow/odu_cae.gds"
