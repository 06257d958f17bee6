# ==============================================================================
# settings.tcl : flow settings by stage
# ==============================================================================

# ==============================================================================
# Design, folders and kit
# ==============================================================================

set design        rta

# Speed grade: 1062 for release 1.0 (levels rta and rta_eco), 1200 for the
# 1.2 GHz grade (level rta_1200), whose differences are in settings_1200.tcl
if {[info exists ::env(SPEED_GRADE)]} {
  set speed_grade $::env(SPEED_GRADE)
} else {
  set speed_grade 1062
}
set build_dir     [dict get {1062 build/flow 1200 build/rta_1200/flow} $speed_grade]

if {[info exists ::env(FLOW_HOME)]} {
  set platform_dir $::env(FLOW_HOME)/platforms/asap7
} else {
  set platform_dir /opt/orfs/flow/platforms/asap7
}
set lib_dir       $platform_dir/lib/NLDM
set lef_dir       $platform_dir/lef

set tech_lef      $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs     [list $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef \
                        $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef \
                        $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_lefs    [list $lef_dir/fakeram_256x128.lef \
                        $lef_dir/fakeregfile_128x64.lef]

# The macros have one typical view, which serves every corner.
set macro_libs    [list $lib_dir/fakeram_256x128.lib \
                        $lib_dir/fakeregfile_128x64.lib]

# Liberty files of one corner for the given threshold flavours.
proc cell_libs {corner flavours} {
  global lib_dir
  set files {}
  foreach vt $flavours {
    lappend files $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
                  $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
                  $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
                  $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
                  $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  return $files
}

# ==============================================================================
# Synthesis
# ==============================================================================

set synth_corner   SS
set synth_flavours {LVT RVT}
set synth_effort   medium

# DFFHQx4 has no scan twin, and scan flops and latches come only from the scan
# swap. The small xp cells are barred as in the kit's own flow, for routing.
set synth_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASR* SDF* DHL* DLL*}

# ==============================================================================
# Floorplan
# ==============================================================================

set site              asap7sc7p5t
set row_height        0.270
set site_width        0.054

# Outline fixed at RTL freeze (Plan, Section 7.1): a 4:1 die, a core of 319
# rows that keeps the replay macros' height, and 47% utilization over the core
# from run 08's synthesis. It must not follow later changes of cell area.
set die_width         353.160
set die_height        88.290
set core_width        316.548
set core_height       86.130
set core_margin       1.08

set target_util       0.47
set aspect            4.0
set min_core_height   86.0

set replay_master     fakeram_256x128
set regfile_master    fakeregfile_128x64

# regfiles of each band as a centred 2 x 2 block or as a row along the south edge
set regfile_arrangement block
set regfile_channel   12.0
set macro_halo        2.0

# pin layers: link edges on M6 above the macros, north edge on M5 and M7
set link_pin_layer    M6
set north_pin_layers  {M5 M7}

set tap_cell          TAPCELL_ASAP7_75t_R
set tap_distance      25

# ==============================================================================
# Power grid
# ==============================================================================

set rail_width        0.018
set m5_width          0.120
set m5_pitch          5.400
set m6_width          0.288
set m6_pitch          5.400
set m7_width          0.544
set m7_pitch          10.800

# M8 carries only power, so its straps are as wide as the layer allows. The
# LEF wants 1 um beside long straps of 1 um and wider, hence the 6 um pitch.
set m8_width          2.000
set m8_pitch          6.000
set m9_width          1.600
set m9_pitch          10.800

# M6 over each replay macro, far sparser than the core's, only to feed it
set column_m6_pitch   16.200

# over each regfile, which draws nearly 8 mW from its M4 pins
set regfile_m5_width  0.216
set regfile_m5_pitch  2.160
set regfile_m6_pitch  2.700
set regfile_m7_pitch  5.400

# ==============================================================================
# Static drop estimate
# ==============================================================================

# Micro-bumps with 16 um pads on a 50 um grid per net, VSS offset by 25 um
# from VDD. The origin stands in for the chiplet's bump map until it is given.
set bump_pitch        50.0
set bump_pad          16.0
set vdd_bump_origin   {12.0 10.0}
set vss_bump_origin   {37.0 35.0}
set supply_voltage    0.70

# the plan's estimate: cells share 30 mW by area, macros draw their own
set cell_power_mw     30.0
set macro_power_mw    {fakeram_256x128 3.5 fakeregfile_128x64 2.0}

# The kit gives M8 and M9 no resistance; these are the extraction rules' values.
set m8_resistance     8.4e-3
set m9_resistance     8.9e-3

# Via cut pitches that keep V6 and V8 arrays within the deck's spacing.
set m6_m7_cut_pitch   {0.078 0.078}
set m8_m9_cut_pitch   {0.114 0.114}

# ==============================================================================
# Scan
# ==============================================================================

set scan_flop_map     {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set core_chains       10
set scan_buffer       BUFx4_ASAP7_75t_R
set scan_fanout       24

# ==============================================================================
# Spare cells
# ==============================================================================

# Mixes by the change that they serve (Plan, Section 17.1). A loop cluster
# takes the transmit credit loop's share of a reserve-sized change at
# 833.33 ps, so its gates are SLVT at the drives of the reserve's own
# compare. A general cluster holds that share's compare in SLVT too. The
# register cluster holds the control register's share in the flavours of
# the register unit. Each flop comes with an AND2x2 for its
# synchronous reset. flop:CLOCK is an SDFHx1 on that clock's port, which the
# tree builder then puts on a leaf.
set spare_mixes {
  loop {
    XNOR2x2_ASAP7_75t_SL 16  AND4x2_ASAP7_75t_SL  4  AO33x2_ASAP7_75t_SL 2
    AOI21x1_ASAP7_75t_SL  2  OAI21x1_ASAP7_75t_SL 2  AO22x2_ASAP7_75t_SL 2
    NAND2x2_ASAP7_75t_SL  2  NOR2x2_ASAP7_75t_SL  2  INVx2_ASAP7_75t_SL  4
    INVx1_ASAP7_75t_SL    4  BUFx4_ASAP7_75t_SL   2  BUFx2_ASAP7_75t_R   2
    AND2x2_ASAP7_75t_R    2  flop:clk_core        2
  }
  registers {
    AND5x1_ASAP7_75t_R    4  AND4x1_ASAP7_75t_R   6  OR4x1_ASAP7_75t_R   2
    AND3x1_ASAP7_75t_R    2  AO22x1_ASAP7_75t_R   2  OR2x2_ASAP7_75t_R   2
    NAND2x2_ASAP7_75t_R   2  NOR2x2_ASAP7_75t_R   2  INVx1_ASAP7_75t_R  10
    BUFx4_ASAP7_75t_R     2  BUFx2_ASAP7_75t_R    2  AND2x2_ASAP7_75t_R  6
    flop:clk_cfg          4  flop:clk_core        2
  }
  general {
    XNOR2x2_ASAP7_75t_SL 16  AND4x2_ASAP7_75t_SL  4  AO33x2_ASAP7_75t_SL 1
    AO22x2_ASAP7_75t_L    1  AOI21x1_ASAP7_75t_L  2  OAI21x1_ASAP7_75t_L 1
    NAND2x2_ASAP7_75t_L   2  NOR2x2_ASAP7_75t_L   2  OR2x2_ASAP7_75t_L   1
    INVx2_ASAP7_75t_L     2  INVx1_ASAP7_75t_L    4  BUFx4_ASAP7_75t_L   1
    BUFx2_ASAP7_75t_R     1  AND2x2_ASAP7_75t_R   2  flop:clk_core       2
  }
  spread {
    NAND2x2_ASAP7_75t_L   1  NOR2x2_ASAP7_75t_L   1  AOI22x1_ASAP7_75t_L 1
    INVx2_ASAP7_75t_L     1  BUFx4_ASAP7_75t_L    1  AND2x2_ASAP7_75t_R  1
    flop:clk_core         1
  }
}

# Clusters where late changes are likely, each centred on the registers
# that its patterns name (RTL names, bus indices left out)
set spare_clusters {
  arb_opt    loop      {u_tx_opt.u_arbiter.* u_rx_opt.far_limit* u_rx_opt.far_valid*}
  arb_host   loop      {u_tx_host.u_arbiter.* u_rx_host.far_limit* u_rx_host.far_valid*}
  regs       registers {u_regs.ctrl_*}
  limit_h2o  general   {u_limit_h2o.*}
  limit_o2h  general   {u_limit_o2h.*}
  coord      general   {u_coord.*}
  rx_host    general   {u_rx_host.ack_* u_rx_host.nak_* u_rx_host.far_ack* u_rx_host.far_nak*}
  rx_opt     general   {u_rx_opt.ack_* u_rx_opt.nak_* u_rx_opt.far_ack* u_rx_opt.far_nak*}
}

# The spread: a point every 30 um along three rows of the core, where no
# macro, pin band or cluster is near
set spare_spread_pitch   30.0
set spare_spread_rows    {0.17 0.50 0.83}
set spare_cluster_gap    15.0

# Keep-outs: the macros' channels and hold-buffer zones, and a band along
# every core edge, where the pins and their buffers are
set spare_macro_gap      5.0
set spare_edge_gap       4.0

# Inputs are tied low, at most 16 pins on each tie cell.
set spare_tie_cell       TIELOx1_ASAP7_75t_R
set spare_tie_fanout     16
set spare_flop_cell      SDFHx1_ASAP7_75t_R

# ==============================================================================
# Placement and repair
# ==============================================================================

set layout_flavours   {LVT RVT SLVT}
set layout_dont_use   {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASR* DHL* DLL* ICG*}
set place_density     0.62
set signal_layers     M2-M7
set clock_layers      M4-M7
set setup_margin      0.0
set slvt_limit        0.25

# ==============================================================================
# Clock tree and repair at both corners
# ==============================================================================

set corners           {SS FF}
set clock_rc_layer    M5

# A trunk that halves three times along the strip's middle row, from the
# centre down to eight taps; each level's cell in turn.
set trunk_root_cell   BUFx16f_ASAP7_75t_L
set trunk_levels      3
set trunk_cells       {BUFx24_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx16f_ASAP7_75t_L
                       BUFx16f_ASAP7_75t_L}

set clock_buffers     {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L
                       BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_max_skew    30
set macro_clock_cell  BUFx12f_ASAP7_75t_L

# Macros are clocked this many tree levels ahead of the registers around them,
# which gives their 50 ps input hold and their read paths the time that the
# write side, with over 200 ps of setup slack, can spare.
set macro_clock_lead  1

set port_buffer_cell  BUFx4_ASAP7_75t_L
set scan_gate_cell    AND2x2_ASAP7_75t_L

# one step of clk_cfg's delay to clk_core's mean arrival, and its delay at SS
set cfg_delay_cell    BUFx4_ASAP7_75t_L
set cfg_delay_step    24.0

# the kit's delay cells, in RVT for their leakage, for hold repair only
set hold_cells        {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# Hold is repaired again on the routes and on the extracted wires, so the
# tree stage keeps only a little in hand.
set cts_setup_margin  10.0
set cts_hold_margin   3.0

# Port registers within 5% of the period (at least 30 ps) of the mean arrival
set port_skew_limits  {clk_core 47 clk_cfg 94 clk_sb 250}

# ==============================================================================
# Routing
# ==============================================================================

# A quarter of each layer's tracks is kept back for detailed routing. M6 over
# the replay macro columns has no pins to reach, so it keeps back less.
set route_adjustment  {M2-M5 0.25 M6 0.15 M7 0.25}
set grt_setup_margin  5.0

# Power recovery gives cells of paths with more slack than this back their
# threshold and size. It stays well below the credit loops' slack.
set grt_power_margin  30.0

# Detailed routing took up to 13 ps of hold at FF from the link input
# registers, whose ports have no minimum input delay. Those are repaired on
# the extracted wires after routing, where a margin here of 20 ps buffered
# thousands of paths that routing never moved.
set grt_hold_margin   5.0

# ==============================================================================
# Detailed route
# ==============================================================================

# The receive buffers' write data lost up to 24 ps of hold at FF in detailed
# routing, because their macro clock lands later once the wires are
# extracted. A margin of 35 ps at global route fixed none of them and buffered
# 9,470 other endpoints, so the few that miss are repaired on the extracted
# wires instead. Sign-off read such a path 3.7 ps worse than the flow.
set drt_hold_margin   5.0

# ==============================================================================
# Finish
# ==============================================================================

# every flavour, so that each row gap gets the implant of the cells beside it
set fill_cells        {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
                       FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# ==============================================================================
# Speed grade
# ==============================================================================

if {$speed_grade eq "1200"} {
  source flow/settings_1200.tcl
}
