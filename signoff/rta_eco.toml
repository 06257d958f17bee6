# ==============================================================================
# rta_eco.toml : sign-off configuration of the ECO revision
# ==============================================================================

include = ["signoff/rta_eco.limits.toml", "signoff/rta_common.toml", "signoff/rta_modes.toml"]
design  = "build/eco/src/design.json"

# ------------------------------------------------------------------------------
# Files from the ECO
# ------------------------------------------------------------------------------

# synth is the patched RTL synthesised on its own, which the routed ECO
# netlist is proved against.
[files]
synth = "build/eco/1_synth.v"
def   = "build/eco/flow/eco.def"
gds   = "build/eco/flow/rta.gds"

# ------------------------------------------------------------------------------
# Against the routed base
# ------------------------------------------------------------------------------

[frozen]
start  = "build/flow/11_finish.def"
keep   = ["ports", "clock_tree", "pins", "pin_order", "outline"]
except = ["u_regs.ctrl_reserve$_DFFE_PP_"]
reason = "the RESERVE flop is the one sink added to the clk_cfg tree, on an existing leaf net"

# The ECO's own bounds on the change
[[goal]]
figure = "cells_added"
max    = 80

[[goal]]
figure = "cells_moved"
max    = 300

# The optical side's rate with RESERVE set and the far end at its full share,
# 128 cycles for the 15 credits left to new flits (Interface specification,
# Section 4.8)
[[goal]]
figure = "bench_reserve_cycles_per_flit"
max    = 8.54
