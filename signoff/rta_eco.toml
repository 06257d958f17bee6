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

# The change is drawn in signal metal alone: every placed instance, fill,
# tap and spare, the clock tree, the pins and the supply layers stay as in
# the routed base.
[frozen]
start  = "build/flow/11_finish.def"
keep   = ["ports", "base_layers", "clock_tree", "pins", "pin_order", "outline"]
layers = ["V7", "M8", "V8", "M9"]
reason = "the reserve is made in metal only, from spares that the base already holds and clocks"

# The ECO's own bounds on the change, inside the requirements' 80 added and
# 300 moved
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

# The optical side's rate with RESERVE set and the far end at its full share,
# 128 cycles for the 15 credits left to new flits (Interface specification,
# Section 4.8)
[[goal]]
figure = "bench_reserve_cycles_per_flit"
max    = 8.54

# ------------------------------------------------------------------------------
# Recovery of release 1.3 (Plan, Section 18.4)
# ------------------------------------------------------------------------------

# The base's bounds, since the ECO adds no cell: release 1.2 had 6,722.1 um2
# and 32.99 mW of standard cells, release 1.3's base 6,291.1 um2 and 31.74 mW.
[[goal]]
figure = "cell_area_um2"
max    = 6350.0

[[goal]]
figure = "cell_power_mw"
value  = "power_mw - macro_power_mw"
max    = 32.1
