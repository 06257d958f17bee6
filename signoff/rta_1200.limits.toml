# rta_1200: the 1.2 GHz speed grade of the adapter, from the specification,
# with the reserve revision's function, in the outline of release 1.0

kind = "block"
kit = "asap7"

# about 42,000 placed cells at six staging entries; the ceiling is twice 50,000
cells = 100000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Clocks: clk_core at 1.2 GHz, clk_cfg divided by two from it, clk_sb as
# before, then scan shift at 100 MHz

[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 0.83333
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk_cfg"]
modes = ["func"]
period_ns = 1.66667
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

# Ports: the same budgets as the 1.0625 GHz grade, since the PHYs, the
# management spine and the sideband neighbours are unchanged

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

# Macro power for static IR-drop analysis: the specification's figures at
# 1.0625 GHz scaled by 1.2 / 1.0625

[power]
macro_mw.fakeregfile_128x64 = 2.26
macro_mw.fakeram_256x128 = 3.95

# Throughput on the workload run, and the longest credit return over the
# runs, in clk_core cycles, printed by the testbench

[[goal]]
figure = "bench_cycles_per_flit"
max = 8.0

[[goal]]
figure = "bench_max_credit_return_cycles"
max = 6.0

# The outline of release 1.0: 353.160 x 88.290 um

[[goal]]
figure = "die_area_um2"
min = 31180.0
max = 31181.0
