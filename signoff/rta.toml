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
  ["M9", 62.696, 4.000],
  ["M9", 62.696, 10.000],
  ["M9", 62.696, 16.000],
  ["M9", 62.696, 54.000],
  ["M9", 62.696, 60.000],
  ["M9", 62.696, 66.000],
  ["M9", 116.696, 4.000],
  ["M9", 116.696, 10.000],
  ["M9", 116.696, 16.000],
  ["M9", 105.896, 4.000],
  ["M9", 105.896, 10.000],
  ["M9", 105.896, 16.000],
  ["M9", 116.696, 54.000],
  ["M9", 116.696, 60.000],
  ["M9", 116.696, 66.000],
  ["M9", 105.896, 54.000],
  ["M9", 105.896, 60.000],
  ["M9", 105.896, 66.000],
  ["M9", 159.896, 4.000],
  ["M9", 159.896, 10.000],
  ["M9", 159.896, 16.000],
  ["M9", 159.896, 54.000],
  ["M9", 159.896, 60.000],
  ["M9", 159.896, 66.000],
  ["M9", 213.896, 4.000],
  ["M9", 213.896, 10.000],
  ["M9", 213.896, 16.000],
  ["M9", 213.896, 54.000],
  ["M9", 213.896, 60.000],
  ["M9", 213.896, 66.000],
  ["M9", 267.896, 4.000],
  ["M9", 267.896, 10.000],
  ["M9", 267.896, 16.000],
  ["M9", 257.096, 4.000],
  ["M9", 257.096, 10.000],
  ["M9", 257.096, 16.000],
  ["M9", 267.896, 54.000],
  ["M9", 267.896, 60.000],
  ["M9", 267.896, 66.000],
  ["M9", 257.096, 54.000],
  ["M9", 257.096, 60.000],
  ["M9", 257.096, 66.000],
  ["M9", 311.096, 4.000],
  ["M9", 311.096, 10.000],
  ["M9", 311.096, 16.000],
  ["M9", 311.096, 54.000],
  ["M9", 311.096, 60.000],
  ["M9", 311.096, 66.000],
]
sources.VSS = [
  ["M9", 35.696, 29.000],
  ["M9", 35.696, 35.000],
  ["M9", 35.696, 41.000],
  ["M9", 35.696, 79.000],
  ["M9", 35.696, 85.000],
  ["M9", 89.696, 29.000],
  ["M9", 89.696, 35.000],
  ["M9", 89.696, 41.000],
  ["M9", 89.696, 79.000],
  ["M9", 89.696, 85.000],
  ["M9", 143.696, 29.000],
  ["M9", 143.696, 35.000],
  ["M9", 143.696, 41.000],
  ["M9", 132.896, 29.000],
  ["M9", 132.896, 35.000],
  ["M9", 132.896, 41.000],
  ["M9", 143.696, 79.000],
  ["M9", 143.696, 85.000],
  ["M9", 132.896, 79.000],
  ["M9", 132.896, 85.000],
  ["M9", 186.896, 29.000],
  ["M9", 186.896, 35.000],
  ["M9", 186.896, 41.000],
  ["M9", 186.896, 79.000],
  ["M9", 186.896, 85.000],
  ["M9", 240.896, 29.000],
  ["M9", 240.896, 35.000],
  ["M9", 240.896, 41.000],
  ["M9", 230.096, 29.000],
  ["M9", 230.096, 35.000],
  ["M9", 230.096, 41.000],
  ["M9", 240.896, 79.000],
  ["M9", 240.896, 85.000],
  ["M9", 230.096, 79.000],
  ["M9", 230.096, 85.000],
  ["M9", 294.896, 29.000],
  ["M9", 294.896, 35.000],
  ["M9", 294.896, 41.000],
  ["M9", 284.096, 29.000],
  ["M9", 284.096, 35.000],
  ["M9", 284.096, 41.000],
  ["M9", 294.896, 79.000],
  ["M9", 294.896, 85.000],
  ["M9", 284.096, 79.000],
  ["M9", 284.096, 85.000],
]
