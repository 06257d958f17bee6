# rta: limits from the specification

kind = "block"
kit = "asap7"

# about 50,000 placed cells planned; the ceiling is twice that
cells = 100000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Clocks: functional periods and uncertainties, then scan shift at 100 MHz

[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 0.94118
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk_cfg"]
modes = ["func"]
period_ns = 1.88236
uncertainty_ns = [0.008, 0.050]

[[timing.clock]]
name = ["clk_sb"]
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.150]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.150]

[[timing.clock]]
name = ["*"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.150]

# Ports: link beats (abutting PHYs), AXI4-Lite (management spine), sideband

[[timing.port]]
name = ["host_rx_*", "host_tx_*", "opt_rx_*", "opt_tx_*"]
modes = ["func"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.330]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["axil_*"]
modes = ["func"]
input_ns = [0.0, 0.940]
output_ns = [0.0, 0.940]

[[timing.port]]
name = ["sb_*"]
modes = ["func"]
input_ns = [0.0, 2.25]
output_ns = [0.0, 2.25]

[[timing.port]]
name = ["*"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# Macro power for static IR-drop analysis

[power]
macro_mw.fakeregfile_128x64 = 2.0
macro_mw.fakeram_256x128 = 3.5

# Throughput and credit-return latency, printed by the testbench

[[goal]]
figure = "bench_cycles_per_flit"
max = 8.0

[[goal]]
figure = "bench_max_credit_return_cycles"
max = 6.0

# Outline fixed at RTL freeze: 353.160 x 88.290 um (4:1), 47% starting
# utilization over the core

[[goal]]
figure = "die_area_um2"
min = 31180.0
max = 31181.0
