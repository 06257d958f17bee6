# ==============================================================================
# rta.toml : sign-off configuration of the base revision
# ==============================================================================

include = ["signoff/rta.limits.toml", "signoff/rta_common.toml", "signoff/rta_modes.toml"]
design  = "design.json"

# ------------------------------------------------------------------------------
# Files from the flow
# ------------------------------------------------------------------------------

[files]
synth = "build/flow/1_synth.v"
def   = "build/flow/11_finish.def"
gds   = "build/flow/rta.gds"
