# ==============================================================================
# rta.toml : sign-off configuration of the adapter
# ==============================================================================

include = "signoff/rta.limits.toml"
design  = "design.json"

# clk_cfg is clk_core divided by two above the block, its rising edges on
# clk_core's, so paths between the two are timed as synchronous paths.
related_clocks = [["clk_cfg", "clk_core"]]

# ------------------------------------------------------------------------------
# Files from the flow
# ------------------------------------------------------------------------------

[files]
synth = "build/flow/1_synth.v"
def   = "build/flow/11_finish.def"
gds   = "build/flow/rta.gds"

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
# Crossings between clk_sb and clk_core
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_sb_host.u_fifo_in.rd_gray", "u_sb_host.u_fifo_in.wr_gray",
          "u_sb_host.u_fifo_out.rd_gray", "u_sb_host.u_fifo_out.wr_gray",
          "u_sb_opt.u_fifo_in.rd_gray", "u_sb_opt.u_fifo_in.wr_gray",
          "u_sb_opt.u_fifo_out.rd_gray", "u_sb_opt.u_fifo_out.wr_gray"]
reason = "Gray-coded sideband FIFO pointers, each bit through a two-stage rta_sync"

[[crossing]]
scheme = "reset"
from   = ["u_reset_core.rst", "u_reset_sb.rst"]
modes  = ["func"]
reason = "each side's reset reaches the other side of a sideband FIFO through rta_sync, so the FIFO is reset as one unit"

[[crossing]]
scheme = "qualified"
from   = ["u_sb_host.u_fifo_in.storage", "u_sb_opt.u_fifo_in.storage"]
reason = "FIFO words written on clk_sb and read on clk_core only below the write pointer synchronised into clk_core"

[[crossing]]
scheme = "qualified"
from   = ["u_sb_host.u_fifo_out.storage", "u_sb_opt.u_fifo_out.storage"]
to     = ["sb_host_out_data", "sb_opt_out_data"]
reason = "FIFO words written on clk_core and driven to the sideband data port on clk_sb only below the write pointer synchronised into clk_sb"

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

[power]
workload = "test=workload"

# Micro-bumps on a 50 um grid for each net, VSS offset by 25 um, each feeding
# the M9 straps under its 16 um pad (flow/11_finish.tcl lists the points)
sources.VDD = [
  ["M9", 69.068, 4.000],
  ["M9", 69.068, 10.000],
  ["M9", 69.068, 16.000],
  ["M9", 58.268, 4.000],
  ["M9", 58.268, 10.000],
  ["M9", 58.268, 16.000],
  ["M9", 69.068, 54.000],
  ["M9", 69.068, 60.000],
  ["M9", 69.068, 66.000],
  ["M9", 58.268, 54.000],
  ["M9", 58.268, 60.000],
  ["M9", 58.268, 66.000],
  ["M9", 112.268, 4.000],
  ["M9", 112.268, 10.000],
  ["M9", 112.268, 16.000],
  ["M9", 112.268, 54.000],
  ["M9", 112.268, 60.000],
  ["M9", 112.268, 66.000],
  ["M9", 166.268, 4.000],
  ["M9", 166.268, 10.000],
  ["M9", 166.268, 16.000],
  ["M9", 155.468, 4.000],
  ["M9", 155.468, 10.000],
  ["M9", 155.468, 16.000],
  ["M9", 166.268, 54.000],
  ["M9", 166.268, 60.000],
  ["M9", 166.268, 66.000],
  ["M9", 155.468, 54.000],
  ["M9", 155.468, 60.000],
  ["M9", 155.468, 66.000],
  ["M9", 209.468, 4.000],
  ["M9", 209.468, 10.000],
  ["M9", 209.468, 16.000],
  ["M9", 209.468, 54.000],
  ["M9", 209.468, 60.000],
  ["M9", 209.468, 66.000],
  ["M9", 263.468, 4.000],
  ["M9", 263.468, 10.000],
  ["M9", 263.468, 16.000],
  ["M9", 263.468, 54.000],
  ["M9", 263.468, 60.000],
  ["M9", 263.468, 66.000],
  ["M9", 317.468, 4.000],
  ["M9", 317.468, 10.000],
  ["M9", 317.468, 16.000],
  ["M9", 306.668, 4.000],
  ["M9", 306.668, 10.000],
  ["M9", 306.668, 16.000],
  ["M9", 317.468, 54.000],
  ["M9", 317.468, 60.000],
  ["M9", 317.468, 66.000],
  ["M9", 306.668, 54.000],
  ["M9", 306.668, 60.000],
  ["M9", 306.668, 66.000],
]
sources.VSS = [
  ["M9", 42.068, 29.000],
  ["M9", 42.068, 35.000],
  ["M9", 42.068, 41.000],
  ["M9", 31.268, 29.000],
  ["M9", 31.268, 35.000],
  ["M9", 31.268, 41.000],
  ["M9", 42.068, 79.000],
  ["M9", 42.068, 85.000],
  ["M9", 31.268, 79.000],
  ["M9", 31.268, 85.000],
  ["M9", 85.268, 29.000],
  ["M9", 85.268, 35.000],
  ["M9", 85.268, 41.000],
  ["M9", 85.268, 79.000],
  ["M9", 85.268, 85.000],
  ["M9", 139.268, 29.000],
  ["M9", 139.268, 35.000],
  ["M9", 139.268, 41.000],
  ["M9", 139.268, 79.000],
  ["M9", 139.268, 85.000],
  ["M9", 193.268, 29.000],
  ["M9", 193.268, 35.000],
  ["M9", 193.268, 41.000],
  ["M9", 182.468, 29.000],
  ["M9", 182.468, 35.000],
  ["M9", 182.468, 41.000],
  ["M9", 193.268, 79.000],
  ["M9", 193.268, 85.000],
  ["M9", 182.468, 79.000],
  ["M9", 182.468, 85.000],
  ["M9", 236.468, 29.000],
  ["M9", 236.468, 35.000],
  ["M9", 236.468, 41.000],
  ["M9", 236.468, 79.000],
  ["M9", 236.468, 85.000],
  ["M9", 290.468, 29.000],
  ["M9", 290.468, 35.000],
  ["M9", 290.468, 41.000],
  ["M9", 279.668, 29.000],
  ["M9", 279.668, 35.000],
  ["M9", 279.668, 41.000],
  ["M9", 290.468, 79.000],
  ["M9", 290.468, 85.000],
  ["M9", 279.668, 79.000],
  ["M9", 279.668, 85.000],
  ["M9", 333.668, 29.000],
  ["M9", 333.668, 35.000],
  ["M9", 333.668, 41.000],
  ["M9", 333.668, 79.000],
  ["M9", 333.668, 85.000],
]
