# ==============================================================================
# rta_modes.toml : sign-off modes of release 1.0's two revisions
# ==============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc", "constraints/func_case.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]
