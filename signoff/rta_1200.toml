# ==============================================================================
# rta_1200.toml : sign-off configuration of the 1.2 GHz speed grade
# ==============================================================================

include = ["signoff/rta_1200.limits.toml", "signoff/rta_common.toml"]
design  = "build/rta_1200/src/design.json"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

# The release constraints, with the grade's periods selected by SPEED_GRADE
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc", "constraints/func_case.sdc"]
vars = { SPEED_GRADE = "1200" }

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]
vars = { SPEED_GRADE = "1200" }

# ------------------------------------------------------------------------------
# Files from the grade's flow
# ------------------------------------------------------------------------------

[files]
synth = "build/rta_1200/flow/1_synth.v"
def   = "build/rta_1200/flow/11_finish.def"
gds   = "build/rta_1200/flow/rta.gds"

# ------------------------------------------------------------------------------
# Goals of the reserve revision's function
# ------------------------------------------------------------------------------

# The optical side's rate with RESERVE set and the far end at its full share,
# 128 cycles for the 15 credits left to new flits (Interface specification,
# Section 4.8)
[[goal]]
figure = "bench_reserve_cycles_per_flit"
max    = 8.54
