# ==============================================================================
# func.sdc : functional mode constraints, scan enable free
# ==============================================================================

# Times in ps, capacitances in fF (ASAP7 Liberty units).

# ==============================================================================
# Clocks
# ==============================================================================

set core_period   941.18
set cfg_period    1882.36
set sb_period     5000.0

# The 1.2 GHz grade (level rta_1200) runs the same constraints with its own
# periods. Its flow and sign-off modes set SPEED_GRADE to 1200.
if {[info exists ::env(SPEED_GRADE)] && $::env(SPEED_GRADE) eq "1200"} {
  set core_period 833.33
  set cfg_period  1666.66
}

create_clock -name clk_core -period $core_period [get_ports clk_core]

# clk_cfg is clk_core divided by two above the block, with its rising edges on
# every other clk_core rising edge, so the two are timed as synchronous clocks.
create_clock -name clk_cfg -period $cfg_period -waveform [list 0 $core_period] [get_ports clk_cfg]

create_clock -name clk_sb -period $sb_period [get_ports clk_sb]

# setup and hold uncertainty
set_clock_uncertainty -setup 30  [get_clocks clk_core]
set_clock_uncertainty -setup 50  [get_clocks clk_cfg]
set_clock_uncertainty -setup 150 [get_clocks clk_sb]
set_clock_uncertainty -hold  8   [get_clocks {clk_core clk_cfg clk_sb}]

# ==============================================================================
# On-chip variation
# ==============================================================================

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The SRAM macros have a single timing view, so their delays carry twice the
# derate of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]

# ==============================================================================
# Port groups
# ==============================================================================

set link_inputs  [get_ports {host_rx_* opt_rx_*}]
set link_outputs [get_ports {host_tx_* opt_tx_*}]

set axil_inputs  [get_ports {axil_awvalid axil_awaddr* axil_wvalid axil_wdata* axil_wstrb*
                             axil_bready axil_arvalid axil_araddr* axil_rready}]
set axil_outputs [get_ports {axil_awready axil_wready axil_bvalid axil_bresp* axil_arready
                             axil_rvalid axil_rdata* axil_rresp*}]

set sb_inputs    [get_ports {sb_host_in_valid sb_host_in_data* sb_host_out_ready
                             sb_opt_in_valid sb_opt_in_data* sb_opt_out_ready}]
set sb_outputs   [get_ports {sb_host_in_ready sb_host_out_valid sb_host_out_data*
                             sb_opt_in_ready sb_opt_out_valid sb_opt_out_data*}]

set clock_inputs [get_ports {clk_core clk_cfg clk_sb}]

# chains 0 to 9 shift on clk_core, 10 on clk_cfg and 11 on clk_sb
set core_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]
                              scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]
                              scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9]}]

# ==============================================================================
# Drivers and loads
# ==============================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $link_inputs
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $axil_inputs
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $sb_inputs
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $clock_inputs
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {rst_core_n rst_cfg_n rst_sb_n}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {scan_en scan_in*}]

set_load 4  $link_outputs
set_load 10 $axil_outputs
set_load 10 $sb_outputs
set_load 10 [get_ports scan_out*]

# ==============================================================================
# Port budgets, from the mean clock arrival at the registers
# ==============================================================================

source /opt/signoff/sdc.tcl

set core_edge [at_mean_arrival clk_core]
set cfg_edge  [at_mean_arrival clk_cfg]
set sb_edge   [at_mean_arrival clk_sb]

set core_half [expr {$core_period / 2}]
set cfg_half  [expr {$cfg_period / 2}]
set sb_half   [expr {$sb_period / 2}]

# ------------------------------------------------------------------------------
# clk_core: link beats, reset, scan
# ------------------------------------------------------------------------------

set_input_delay  {*}$core_edge -max 330 $link_inputs
set_input_delay  {*}$core_edge -min 0   $link_inputs
set_output_delay {*}$core_edge -max 330 $link_outputs
set_output_delay {*}$core_edge -min 0   $link_outputs

set_input_delay  {*}$core_edge -max $core_half [get_ports {rst_core_n scan_en}]
set_input_delay  {*}$core_edge -min 0          [get_ports {rst_core_n scan_en}]

set_input_delay  {*}$core_edge -max $core_half $core_scan_in
set_input_delay  {*}$core_edge -min 0          $core_scan_in
set_output_delay {*}$core_edge -max $core_half $core_scan_out
set_output_delay {*}$core_edge -min 0          $core_scan_out

# ------------------------------------------------------------------------------
# clk_cfg: AXI4-Lite, reset, scan
# ------------------------------------------------------------------------------

set_input_delay  {*}$cfg_edge -max 940 $axil_inputs
set_input_delay  {*}$cfg_edge -min 0   $axil_inputs
set_output_delay {*}$cfg_edge -max 940 $axil_outputs
set_output_delay {*}$cfg_edge -min 0   $axil_outputs

set_input_delay  {*}$cfg_edge -max $cfg_half [get_ports {rst_cfg_n scan_in[10]}]
set_input_delay  {*}$cfg_edge -min 0         [get_ports {rst_cfg_n scan_in[10]}]
set_output_delay {*}$cfg_edge -max $cfg_half [get_ports scan_out[10]]
set_output_delay {*}$cfg_edge -min 0         [get_ports scan_out[10]]

# ------------------------------------------------------------------------------
# clk_sb: sideband, reset, scan
# ------------------------------------------------------------------------------

set_input_delay  {*}$sb_edge -max 2250 $sb_inputs
set_input_delay  {*}$sb_edge -min 0    $sb_inputs
set_output_delay {*}$sb_edge -max 2250 $sb_outputs
set_output_delay {*}$sb_edge -min 0    $sb_outputs

set_input_delay  {*}$sb_edge -max $sb_half [get_ports {rst_sb_n scan_in[11]}]
set_input_delay  {*}$sb_edge -min 0        [get_ports {rst_sb_n scan_in[11]}]
set_output_delay {*}$sb_edge -max $sb_half [get_ports scan_out[11]]
set_output_delay {*}$sb_edge -min 0        [get_ports scan_out[11]]

# ==============================================================================
# Crossings between clk_sb and clk_core
# ==============================================================================

# Gray pointers, FIFO words and cross resets reach the other clock only through
# rta_sync or a FIFO read that a synchronized pointer enables. They are bounded
# to one core period so that a pointer's bits arrive within one cycle of each other.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_sb] -to [get_clocks clk_core]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_sb]

# The same crossings have no hold relation, because the clocks are asynchronous.
set_false_path -hold -from [get_clocks clk_sb] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_sb]
