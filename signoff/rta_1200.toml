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
# Sideband crossings at a drifting phase
# ------------------------------------------------------------------------------

# The testbench keeps clk_sb at 5 ns, exactly six clk_core periods at the
# grade's 0.83333 ns, so every sideband transfer meets clk_core at one phase.
# These runs repeat the tests that cross between the two clocks at 0.8363 ns,
# where clk_sb's edges drift across clk_core's as on the chip. The bench takes
# the first period given, ahead of the one that sign-off appends.
[[extra_bench]]
top      = "rta_tb"
files    = [
  "build/rta_1200/src/tb/cells/icg_model.sv",
  "build/rta_1200/src/model/ref_reset_sync.sv",
  "build/rta_1200/src/model/ref_sb_fifo.sv",
  "build/rta_1200/src/model/ref_sb_port.sv",
  "build/rta_1200/src/model/ref_coord.sv",
  "build/rta_1200/src/model/ref_regs.sv",
  "build/rta_1200/src/model/rta_ref.sv",
  "build/rta_1200/src/tb/rta_tb_pkg.sv",
  "build/rta_1200/src/tb/rta_tb_port_monitor.sv",
  "build/rta_1200/src/tb/rta_tb_axil_master.sv",
  "build/rta_1200/src/tb/rta_tb_link_manager.sv",
  "build/rta_1200/src/tb/rta_tb_channel.sv",
  "build/rta_1200/src/tb/rta_tb_far_end.sv",
  "build/rta_1200/src/tb/rta_tb_env.sv",
  "build/rta_1200/src/tb/rta_tb.sv",
]
plusargs = [
  "+test=sideband +period_ns=0.8363",
  "+test=reset_core +period_ns=0.8363",
  "+test=reset_cfg +then=reset_sb +period_ns=0.8363",
]

# ------------------------------------------------------------------------------
# Goals of the reserve revision's function
# ------------------------------------------------------------------------------

# The optical side's rate with RESERVE set and the far end at its full share,
# 128 cycles for the 15 credits left to new flits (Interface specification,
# Section 4.8)
[[goal]]
figure = "bench_reserve_cycles_per_flit"
max    = 8.54

# ------------------------------------------------------------------------------
# Recovery of release 1.3 (Plan, Section 18.4)
# ------------------------------------------------------------------------------

# Release 1.2 had 7,138.8 um2 and 38.65 mW of standard cells; release 1.3
# reached 6,629.9 um2 and 37.03 mW, and these bounds keep it there.
[[goal]]
figure = "cell_area_um2"
max    = 6690.0

[[goal]]
figure = "cell_power_mw"
value  = "power_mw - macro_power_mw"
max    = 37.4
