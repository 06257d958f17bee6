# ==============================================================================
# shift.sdc : scan shift mode at 100 MHz
# ==============================================================================

# Times in ps, capacitances in fF (ASAP7 Liberty units).

# ==============================================================================
# Clocks
# ==============================================================================

set shift_period 10000.0
set core_period  941.18

# clk_core's period in the 1.2 GHz grade (level rta_1200), for the crossing
# bound below
if {[info exists ::env(SPEED_GRADE)] && $::env(SPEED_GRADE) eq "1200"} {
  set core_period 833.33
}

# The tester drives every clock port at the shift rate.
create_clock -name clk_core -period $shift_period [get_ports clk_core]
create_clock -name clk_cfg  -period $shift_period [get_ports clk_cfg]
create_clock -name clk_sb   -period $shift_period [get_ports clk_sb]

set_clock_uncertainty -setup 150 [get_clocks {clk_core clk_cfg clk_sb}]
set_clock_uncertainty -hold  8   [get_clocks {clk_core clk_cfg clk_sb}]

# Every scan flop takes scan_in on SI and every clock gate is held open while
# scan_en is at 1 for the whole shift.
set_case_analysis 1 [get_ports scan_en]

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

set core_inputs  [get_ports {host_rx_* opt_rx_* rst_core_n}]
set core_outputs [get_ports {host_tx_* opt_tx_*}]

set cfg_inputs   [get_ports {axil_awvalid axil_awaddr* axil_wvalid axil_wdata* axil_wstrb*
                             axil_bready axil_arvalid axil_araddr* axil_rready rst_cfg_n}]
set cfg_outputs  [get_ports {axil_awready axil_wready axil_bvalid axil_bresp* axil_arready
                             axil_rvalid axil_rdata* axil_rresp*}]

set sb_inputs    [get_ports {sb_host_in_valid sb_host_in_data* sb_host_out_ready
                             sb_opt_in_valid sb_opt_in_data* sb_opt_out_ready rst_sb_n}]
set sb_outputs   [get_ports {sb_host_in_ready sb_host_out_valid sb_host_out_data*
                             sb_opt_in_ready sb_opt_out_valid sb_opt_out_data*}]

# chains 0 to 9 shift on clk_core, 10 on clk_cfg and 11 on clk_sb
set core_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]
                              scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]
                              scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9]}]

# ==============================================================================
# Drivers and loads
# ==============================================================================

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# ==============================================================================
# Port budgets, half the shift period from the mean clock arrival
# ==============================================================================

source /opt/signoff/sdc.tcl

set core_edge [at_mean_arrival clk_core]
set cfg_edge  [at_mean_arrival clk_cfg]
set sb_edge   [at_mean_arrival clk_sb]

set half [expr {$shift_period / 2}]

# ------------------------------------------------------------------------------
# clk_core
# ------------------------------------------------------------------------------

set_input_delay  {*}$core_edge -max $half $core_inputs
set_input_delay  {*}$core_edge -min 0     $core_inputs
set_output_delay {*}$core_edge -max $half $core_outputs
set_output_delay {*}$core_edge -min 0     $core_outputs

set_input_delay  {*}$core_edge -max $half $core_scan_in
set_input_delay  {*}$core_edge -min 0     $core_scan_in
set_output_delay {*}$core_edge -max $half $core_scan_out
set_output_delay {*}$core_edge -min 0     $core_scan_out

# ------------------------------------------------------------------------------
# clk_cfg
# ------------------------------------------------------------------------------

set_input_delay  {*}$cfg_edge -max $half $cfg_inputs
set_input_delay  {*}$cfg_edge -min 0     $cfg_inputs
set_output_delay {*}$cfg_edge -max $half $cfg_outputs
set_output_delay {*}$cfg_edge -min 0     $cfg_outputs

set_input_delay  {*}$cfg_edge -max $half [get_ports scan_in[10]]
set_input_delay  {*}$cfg_edge -min 0     [get_ports scan_in[10]]
set_output_delay {*}$cfg_edge -max $half [get_ports scan_out[10]]
set_output_delay {*}$cfg_edge -min 0     [get_ports scan_out[10]]

# ------------------------------------------------------------------------------
# clk_sb
# ------------------------------------------------------------------------------

set_input_delay  {*}$sb_edge -max $half $sb_inputs
set_input_delay  {*}$sb_edge -min 0     $sb_inputs
set_output_delay {*}$sb_edge -max $half $sb_outputs
set_output_delay {*}$sb_edge -min 0     $sb_outputs

set_input_delay  {*}$sb_edge -max $half [get_ports scan_in[11]]
set_input_delay  {*}$sb_edge -min 0     [get_ports scan_in[11]]
set_output_delay {*}$sb_edge -max $half [get_ports scan_out[11]]
set_output_delay {*}$sb_edge -min 0     [get_ports scan_out[11]]

# ==============================================================================
# Crossings between clk_sb and clk_core
# ==============================================================================

# clk_sb and clk_core stay unrelated in shift, because no chain crosses between
# them and the tester need not align the two. The sideband crossings keep their
# functional bound of one core period, so that shift timing hides no long path.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_sb] -to [get_clocks clk_core]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_sb]

# The same crossings have no hold relation, because the clocks are asynchronous.
set_false_path -hold -from [get_clocks clk_sb] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_sb]
