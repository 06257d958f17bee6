# ==============================================================================
# rta_common.toml : sign-off settings shared by every level
# ==============================================================================

# clk_cfg is clk_core divided by two above the block, its rising edges on
# clk_core's, so paths between the two are timed as synchronous paths.
related_clocks = [["clk_cfg", "clk_core"]]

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
scheme = "synchroniser"
from   = ["u_sb_host.core_request", "u_sb_host.sb_answer",
          "u_sb_opt.core_request", "u_sb_opt.sb_answer"]
reason = "sideband FIFO reset request from the core side and the sideband side's answer, each through a two-stage rta_sync"

[[crossing]]
scheme = "qualified"
from   = ["u_sb_host.u_fifo_in.storage", "u_sb_opt.u_fifo_in.storage"]
reason = "FIFO words written on clk_sb and read on clk_core only below the write pointer synchronised into clk_core"

[[crossing]]
scheme = "qualified"
from   = ["u_sb_host.u_fifo_out.storage", "u_sb_opt.u_fifo_out.storage"]
to     = ["u_sb_host.sb_out_data", "u_sb_opt.sb_out_data"]
reason = "FIFO words written on clk_core and loaded into the clk_sb output register only below the write pointer synchronised into clk_sb; the FIFO reads zero otherwise"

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

# ------------------------------------------------------------------------------
# Constant outputs and unread inputs that the interface specification implies
# ------------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["axil_bresp", "axil_rresp"]
reason = "every AXI4-Lite response is OKAY, as the interface specification states"

[[allow]]
what   = "unread_input"
names  = [
  "axil_araddr[0]", "axil_araddr[1]", "axil_awaddr[0]", "axil_awaddr[1]",
]
reason = "registers are word addressed, so the byte address bits are ignored"

[[allow]]
what   = "unread_input"
names  = [
  "axil_wdata[16]", "axil_wdata[17]", "axil_wdata[18]", "axil_wdata[19]",
  "axil_wdata[20]", "axil_wdata[21]", "axil_wdata[22]", "axil_wdata[23]",
  "axil_wdata[24]", "axil_wdata[25]", "axil_wdata[26]", "axil_wdata[27]",
  "axil_wdata[28]", "axil_wdata[29]", "axil_wdata[30]", "axil_wdata[31]",
  "axil_wstrb[2]", "axil_wstrb[3]",
]
reason = "no register of this revision has a bit in byte lanes 2 and 3"

[[allow]]
what   = "unread_input"
names  = [
  "sb_host_in_data[8]", "sb_host_in_data[9]", "sb_host_in_data[10]", "sb_host_in_data[11]",
  "sb_host_in_data[12]", "sb_host_in_data[13]", "sb_host_in_data[14]", "sb_host_in_data[15]",
  "sb_host_in_data[16]", "sb_host_in_data[17]", "sb_host_in_data[18]", "sb_host_in_data[19]",
  "sb_host_in_data[20]", "sb_host_in_data[21]", "sb_host_in_data[22]", "sb_host_in_data[23]",
  "sb_opt_in_data[8]", "sb_opt_in_data[9]", "sb_opt_in_data[10]", "sb_opt_in_data[11]",
  "sb_opt_in_data[12]", "sb_opt_in_data[13]", "sb_opt_in_data[14]", "sb_opt_in_data[15]",
  "sb_opt_in_data[16]", "sb_opt_in_data[17]", "sb_opt_in_data[18]", "sb_opt_in_data[19]",
  "sb_opt_in_data[20]", "sb_opt_in_data[21]", "sb_opt_in_data[22]", "sb_opt_in_data[23]",
]
reason = "no inbound sideband message uses argument bits 23:8"
