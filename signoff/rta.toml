# ==============================================================================
# rta.toml : sign-off configuration of the adapter
# ==============================================================================

include = "signoff/rta.limits.toml"
design  = "design.json"

# ------------------------------------------------------------------------------
# Files from the flow
# ------------------------------------------------------------------------------

[files]
synth = "build/flow/1_synth.v"
def   = "build/flow/7_place.def"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc", "constraints/func_case.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ------------------------------------------------------------------------------
# Macros with the project's own behavioural models
# ------------------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]

# ------------------------------------------------------------------------------
# Scan added in the layout
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the chains are stitched after the first global placement"

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

[power]
workload = "test=workload"
