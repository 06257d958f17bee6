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

# ------------------------------------------------------------------------------
# Recovery of release 1.3 (Plan, Section 18.4)
# ------------------------------------------------------------------------------

# Release 1.2 had 6,722.1 um2 and 32.99 mW of standard cells; release 1.3
# reached 6,291.1 um2 and 31.74 mW, and these bounds keep it there.
[[goal]]
figure = "cell_area_um2"
max    = 6350.0

[[goal]]
figure = "cell_power_mw"
value  = "power_mw - macro_power_mw"
max    = 32.1
