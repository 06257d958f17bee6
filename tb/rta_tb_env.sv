// ============================================================================
// rta_tb_env.sv : testbench body, stimulus, comparison and tests
// ============================================================================

module rta_tb_env
  import rta_tb_pkg::*;
#(
  parameter int STAGING_ENTRIES = 4
) (
  // ---------------------------------------------------------------- clocks and resets
  output logic         clk_core,
  output logic         clk_cfg,
  output logic         clk_sb,
  output logic         rst_core_n,
  output logic         rst_cfg_n,
  output logic         rst_sb_n,

  // ---------------------------------------------------------------- link inputs
  output logic         host_rx_valid,
  output logic         host_rx_start,
  output logic [255:0] host_rx_data,
  output logic         opt_rx_valid,
  output logic         opt_rx_start,
  output logic [255:0] opt_rx_data,

  // ---------------------------------------------------------------- link outputs
  input  logic         dut_host_tx_valid,
  input  logic         dut_host_tx_start,
  input  logic [255:0] dut_host_tx_data,
  input  logic         dut_opt_tx_valid,
  input  logic         dut_opt_tx_start,
  input  logic [255:0] dut_opt_tx_data,
  input  logic         model_host_tx_valid,
  input  logic         model_host_tx_start,
  input  logic [255:0] model_host_tx_data,
  input  logic         model_opt_tx_valid,
  input  logic         model_opt_tx_start,
  input  logic [255:0] model_opt_tx_data,

  // ---------------------------------------------------------------- sideband
  output logic         sb_host_in_valid,
  output logic [31:0]  sb_host_in_data,
  output logic         sb_host_out_ready,
  output logic         sb_opt_in_valid,
  output logic [31:0]  sb_opt_in_data,
  output logic         sb_opt_out_ready,
  input  logic         dut_sb_host_in_ready,
  input  logic         dut_sb_host_out_valid,
  input  logic [31:0]  dut_sb_host_out_data,
  input  logic         dut_sb_opt_in_ready,
  input  logic         dut_sb_opt_out_valid,
  input  logic [31:0]  dut_sb_opt_out_data,
  input  logic         model_sb_host_in_ready,
  input  logic         model_sb_host_out_valid,
  input  logic [31:0]  model_sb_host_out_data,
  input  logic         model_sb_opt_in_ready,
  input  logic         model_sb_opt_out_valid,
  input  logic [31:0]  model_sb_opt_out_data,

  // ---------------------------------------------------------------- AXI4-Lite
  output logic         axil_awvalid,
  output logic [11:0]  axil_awaddr,
  output logic         axil_wvalid,
  output logic [31:0]  axil_wdata,
  output logic [3:0]   axil_wstrb,
  output logic         axil_bready,
  output logic         axil_arvalid,
  output logic [11:0]  axil_araddr,
  output logic         axil_rready,
  input  logic         dut_axil_awready,
  input  logic         dut_axil_wready,
  input  logic         dut_axil_bvalid,
  input  logic [1:0]   dut_axil_bresp,
  input  logic         dut_axil_arready,
  input  logic         dut_axil_rvalid,
  input  logic [31:0]  dut_axil_rdata,
  input  logic [1:0]   dut_axil_rresp,
  input  logic         model_axil_awready,
  input  logic         model_axil_wready,
  input  logic         model_axil_bvalid,
  input  logic [1:0]   model_axil_bresp,
  input  logic         model_axil_arready,
  input  logic         model_axil_rvalid,
  input  logic [31:0]  model_axil_rdata,
  input  logic [1:0]   model_axil_rresp,

  // ---------------------------------------------------------------- scan
  output logic         scan_en,
  output logic [11:0]  scan_in,
  input  logic [11:0]  dut_scan_out,
  input  logic [11:0]  model_scan_out
);

  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Channel delays
  // ==========================================================================
  // A credit loop runs from a far-end grant to the grant that reuses its
  // credit, and 16 credits at 8 cycles a flit cover 128 cycles. The adapter
  // owns 16 of them, from the last beat at its receive port to the first
  // beat of the returning flit at its transmit port. The far end owns the
  // rest, which is 9 cycles from its grant to its last beat at its port, the
  // channel out, 7 cycles for the returning flit's other beats, the channel
  // back, and 3 cycles from that flit's last beat to the next grant:
  //
  //   9 + TO_ADAPTER + 7 + FROM_ADAPTER + 3 = 112, so the delays sum to 93.
  //
  // The far end frees a kept flit's credit so that its credit-only flit
  // starts 16 cycles after the last beat, which puts the loop through the
  // adapter's transmitter at 128 cycles as well.
  localparam int TO_ADAPTER   = 47;
  localparam int FROM_ADAPTER = 46;

  localparam int HOST = 0;
  localparam int OPT  = 1;

  // ==========================================================================
  // Clocks
  // ==========================================================================
  real period_ns = 0.94118;

  initial begin
    real edge_ns;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk_core = 0;
    clk_cfg  = 0;
    edge_ns  = 0.0;
    forever begin
      edge_ns += period_ns / 2.0;
      #(edge_ns - $realtime);
      clk_core = ~clk_core;
      if (clk_core) clk_cfg = ~clk_cfg;
    end
  end

  // The sideband clock is asynchronous. A rising edge that would land
  // within 20 ps of a clk_core rising edge is moved 40 ps later, so the
  // simulation never has to order edges of the two clocks in one time step.
  initial begin
    real base_ns;
    real edge_ns;
    real phase_ns;
    clk_sb  = 0;
    base_ns = 1.3;
    forever begin
      edge_ns = base_ns;
      if (!clk_sb) begin
        phase_ns = edge_ns - period_ns * $floor(edge_ns / period_ns);
        if (phase_ns < 0.02 || period_ns - phase_ns < 0.02) edge_ns += 0.04;
      end
      #(edge_ns - $realtime);
      clk_sb  = ~clk_sb;
      base_ns += 2.5;
    end
  end

  longint cycle;
  longint cfg_cycle;
  longint sb_cycle;

  always @(posedge clk_core) cycle++;
  always @(posedge clk_cfg)  cfg_cycle++;
  always @(posedge clk_sb)   sb_cycle++;

  // ==========================================================================
  // Far ends, channels and link managers
  // ==========================================================================
  logic [31:0]      seed;
  far_control_t     far_control     [2];
  far_status_t      far_status      [2];
  channel_control_t to_dut_control  [2];
  channel_status_t  to_dut_status   [2];
  channel_control_t from_dut_control[2];
  channel_status_t  from_dut_status [2];
  manager_control_t manager_control [2];
  manager_status_t  manager_status  [2];

  logic             far_reset [2];
  logic             flush     [2];
  logic             init_hold [2];

  logic             far_tx_valid [2];
  logic             far_tx_start [2];
  logic [255:0]     far_tx_data  [2];
  logic             far_rx_valid [2];
  logic             far_rx_start [2];
  logic [255:0]     far_rx_data  [2];
  logic             far_rx_injected [2];
  logic             far_rx_cut   [2];

  logic             channel_valid [2];
  logic             channel_start [2];
  logic [255:0]     channel_data  [2];

  // one beat driven straight onto a receive port, for reset tests
  logic             force_beat [2];

  assign host_rx_valid = channel_valid[HOST] | force_beat[HOST];
  assign host_rx_start = channel_start[HOST] | force_beat[HOST];
  assign host_rx_data  = force_beat[HOST] ? {8{32'hC3C3_3C3C}} : channel_data[HOST];
  assign opt_rx_valid  = channel_valid[OPT] | force_beat[OPT];
  assign opt_rx_start  = channel_start[OPT] | force_beat[OPT];
  assign opt_rx_data   = force_beat[OPT] ? {8{32'hC3C3_3C3C}} : channel_data[OPT];

  rta_tb_far_end #(.NAME("host"), .SIDE(HOST)) host_far (
    .clk        (clk_core),
    .reset      (far_reset[HOST]),
    .init_hold  (init_hold[HOST]),
    .seed       (seed),
    .control    (far_control[HOST]),
    .status     (far_status[HOST]),
    .tx_valid   (far_tx_valid[HOST]),
    .tx_start   (far_tx_start[HOST]),
    .tx_data    (far_tx_data[HOST]),
    .rx_valid   (far_rx_valid[HOST]),
    .rx_start   (far_rx_start[HOST]),
    .rx_data    (far_rx_data[HOST]),
    .rx_injected(far_rx_injected[HOST]),
    .rx_cut     (far_rx_cut[HOST])
  );

  rta_tb_far_end #(.NAME("optical"), .SIDE(OPT)) opt_far (
    .clk        (clk_core),
    .reset      (far_reset[OPT]),
    .init_hold  (init_hold[OPT]),
    .seed       (seed),
    .control    (far_control[OPT]),
    .status     (far_status[OPT]),
    .tx_valid   (far_tx_valid[OPT]),
    .tx_start   (far_tx_start[OPT]),
    .tx_data    (far_tx_data[OPT]),
    .rx_valid   (far_rx_valid[OPT]),
    .rx_start   (far_rx_start[OPT]),
    .rx_data    (far_rx_data[OPT]),
    .rx_injected(far_rx_injected[OPT]),
    .rx_cut     (far_rx_cut[OPT])
  );

  rta_tb_channel #(.NAME("host to adapter"), .DELAY(TO_ADAPTER)) host_to_dut (
    .clk         (clk_core),
    .flush       (flush[HOST]),
    .control     (to_dut_control[HOST]),
    .status      (to_dut_status[HOST]),
    .in_valid    (far_tx_valid[HOST]),
    .in_start    (far_tx_start[HOST]),
    .in_data     (far_tx_data[HOST]),
    .out_valid   (channel_valid[HOST]),
    .out_start   (channel_start[HOST]),
    .out_data    (channel_data[HOST]),
    .out_injected(),
    .out_cut     ()
  );

  rta_tb_channel #(.NAME("adapter to host"), .DELAY(FROM_ADAPTER)) dut_to_host (
    .clk         (clk_core),
    .flush       (flush[HOST]),
    .control     (from_dut_control[HOST]),
    .status      (from_dut_status[HOST]),
    .in_valid    (dut_host_tx_valid),
    .in_start    (dut_host_tx_start),
    .in_data     (dut_host_tx_data),
    .out_valid   (far_rx_valid[HOST]),
    .out_start   (far_rx_start[HOST]),
    .out_data    (far_rx_data[HOST]),
    .out_injected(far_rx_injected[HOST]),
    .out_cut     (far_rx_cut[HOST])
  );

  rta_tb_channel #(.NAME("optical to adapter"), .DELAY(TO_ADAPTER)) opt_to_dut (
    .clk         (clk_core),
    .flush       (flush[OPT]),
    .control     (to_dut_control[OPT]),
    .status      (to_dut_status[OPT]),
    .in_valid    (far_tx_valid[OPT]),
    .in_start    (far_tx_start[OPT]),
    .in_data     (far_tx_data[OPT]),
    .out_valid   (channel_valid[OPT]),
    .out_start   (channel_start[OPT]),
    .out_data    (channel_data[OPT]),
    .out_injected(),
    .out_cut     ()
  );

  rta_tb_channel #(.NAME("adapter to optical"), .DELAY(FROM_ADAPTER)) dut_to_opt (
    .clk         (clk_core),
    .flush       (flush[OPT]),
    .control     (from_dut_control[OPT]),
    .status      (from_dut_status[OPT]),
    .in_valid    (dut_opt_tx_valid),
    .in_start    (dut_opt_tx_start),
    .in_data     (dut_opt_tx_data),
    .out_valid   (far_rx_valid[OPT]),
    .out_start   (far_rx_start[OPT]),
    .out_data    (far_rx_data[OPT]),
    .out_injected(far_rx_injected[OPT]),
    .out_cut     (far_rx_cut[OPT])
  );

  rta_tb_link_manager #(.NAME("host")) host_manager (
    .clk_sb   (clk_sb),
    .rst_sb_n (rst_sb_n),
    .control  (manager_control[HOST]),
    .status   (manager_status[HOST]),
    .in_valid (sb_host_in_valid),
    .in_data  (sb_host_in_data),
    .in_ready (dut_sb_host_in_ready),
    .out_valid(dut_sb_host_out_valid),
    .out_data (dut_sb_host_out_data),
    .out_ready(sb_host_out_ready),
    .far_reset(far_reset[HOST]),
    .flush    (flush[HOST]),
    .init_hold(init_hold[HOST])
  );

  rta_tb_link_manager #(.NAME("optical")) opt_manager (
    .clk_sb   (clk_sb),
    .rst_sb_n (rst_sb_n),
    .control  (manager_control[OPT]),
    .status   (manager_status[OPT]),
    .in_valid (sb_opt_in_valid),
    .in_data  (sb_opt_in_data),
    .in_ready (dut_sb_opt_in_ready),
    .out_valid(dut_sb_opt_out_valid),
    .out_data (dut_sb_opt_out_data),
    .out_ready(sb_opt_out_ready),
    .far_reset(far_reset[OPT]),
    .flush    (flush[OPT]),
    .init_hold(init_hold[OPT])
  );

  rta_tb_axil_master axil (
    .clk    (clk_cfg),
    .awvalid(axil_awvalid),
    .awready(dut_axil_awready),
    .awaddr (axil_awaddr),
    .wvalid (axil_wvalid),
    .wready (dut_axil_wready),
    .wdata  (axil_wdata),
    .wstrb  (axil_wstrb),
    .bvalid (dut_axil_bvalid),
    .bready (axil_bready),
    .bresp  (dut_axil_bresp),
    .arvalid(axil_arvalid),
    .arready(dut_axil_arready),
    .araddr (axil_araddr),
    .rvalid (dut_axil_rvalid),
    .rready (axil_rready),
    .rdata  (dut_axil_rdata),
    .rresp  (dut_axil_rresp)
  );

  assign scan_en = 1'b0;
  assign scan_in = '0;

  // ==========================================================================
  // Port monitors
  // ==========================================================================
  logic         monitor_on;
  logic         tx_done    [2];
  flit_record_t tx_record  [2];
  longint       tx_last    [2];
  logic         rx_done    [2];
  flit_record_t rx_record  [2];
  longint       rx_last    [2];

  rta_tb_port_monitor #(.NAME("host_tx"), .CHECK(1)) host_tx_monitor (
    .clk(clk_core), .enable(monitor_on), .valid(dut_host_tx_valid), .start(dut_host_tx_start),
    .data(dut_host_tx_data), .done(tx_done[HOST]), .record(tx_record[HOST]), .last_valid(tx_last[HOST]));

  rta_tb_port_monitor #(.NAME("opt_tx"), .CHECK(1)) opt_tx_monitor (
    .clk(clk_core), .enable(monitor_on), .valid(dut_opt_tx_valid), .start(dut_opt_tx_start),
    .data(dut_opt_tx_data), .done(tx_done[OPT]), .record(tx_record[OPT]), .last_valid(tx_last[OPT]));

  rta_tb_port_monitor #(.NAME("host_rx")) host_rx_monitor (
    .clk(clk_core), .enable(monitor_on), .valid(host_rx_valid), .start(host_rx_start),
    .data(host_rx_data), .done(rx_done[HOST]), .record(rx_record[HOST]), .last_valid(rx_last[HOST]));

  rta_tb_port_monitor #(.NAME("opt_rx")) opt_rx_monitor (
    .clk(clk_core), .enable(monitor_on), .valid(opt_rx_valid), .start(opt_rx_start),
    .data(opt_rx_data), .done(rx_done[OPT]), .record(rx_record[OPT]), .last_valid(rx_last[OPT]));

  function automatic void print_record(string port, flit_record_t record);
    note($sformatf("%-8s %6d-%6d %s seq %3d tcount %3d ack %3d nak %0d limit %3d", port,
                   record.start, record.finish,
                   record.kind == TYPE_PAYLOAD ? "payload" : record.kind == TYPE_CREDIT ? "credit " : "other  ",
                   record.seq, record.tcount, record.ack, record.nak, record.limit));
  endfunction

  // the model's transmit ports, for tracing only
  logic         model_done   [2];
  flit_record_t model_record [2];

  rta_tb_port_monitor #(.NAME("model host_tx")) model_host_tx_monitor (
    .clk(clk_core), .enable(monitor_on), .valid(model_host_tx_valid), .start(model_host_tx_start),
    .data(model_host_tx_data), .done(model_done[HOST]), .record(model_record[HOST]), .last_valid());

  rta_tb_port_monitor #(.NAME("model opt_tx")) model_opt_tx_monitor (
    .clk(clk_core), .enable(monitor_on), .valid(model_opt_tx_valid), .start(model_opt_tx_start),
    .data(model_opt_tx_data), .done(model_done[OPT]), .record(model_record[OPT]), .last_valid());

  // flit records and the phase between the two directions
  flit_record_t tx_records [2][$];
  flit_record_t rx_records [2][$];
  bit           recording;
  logic [7:0]   tx_limit [2];
  longint       payload_start [2];
  bit           measuring;
  logic [7:0]   phase_mask;

  bit trace;

  always @(posedge clk_core) begin
    for (int side = 0; side < 2; side++) begin
      if (trace && tx_done[side]) print_record($sformatf("%s_tx", side ? "opt" : "host"), tx_record[side]);
      if (trace && rx_done[side]) print_record($sformatf("%s_rx", side ? "opt" : "host"), rx_record[side]);
      if (trace && model_done[side]) print_record($sformatf("%s_tx*", side ? "opt" : "host"), model_record[side]);
      if (tx_done[side] && recording) tx_records[side].push_back(tx_record[side]);
      if (tx_done[side]) tx_limit[side] = tx_record[side].limit;
      if (rx_done[side] && recording) rx_records[side].push_back(rx_record[side]);
      if (tx_done[side] && tx_record[side].kind == TYPE_PAYLOAD) begin
        payload_start[side] = tx_record[side].start;
        if (side == HOST && measuring) phase_mask[(payload_start[HOST] - payload_start[OPT]) & 7] = 1;
      end
    end
  end

  // ==========================================================================
  // Comparison with the reference model
  // ==========================================================================
  bit compare_core;
  bit compare_cfg;
  bit compare_sb;
  int mismatch_limit = 1;
  int mismatches;
  bit mismatch_seen;

  function automatic void compare(string name, logic [255:0] dut_value, logic [255:0] model_value,
                                  string clock, longint at);
    if (dut_value !== model_value) begin
      note($sformatf("MISMATCH %s in %s cycle %0d: adapter %h, model %h", name, clock, at,
                     dut_value, model_value));
      mismatch_seen = 1;
    end
  endfunction

  function automatic void mismatch_verdict();
    if (mismatch_seen) begin
      mismatch_seen = 0;
      mismatches++;
      if (mismatches >= mismatch_limit)
        fail($sformatf("adapter and model differ (core cycle %0d)", cycle));
    end
  endfunction

  // Data outputs of the sideband and register ports are compared while
  // their valid is high, and every other output in every cycle.
  always @(posedge clk_core) begin
    if (compare_core) begin
      compare("host_tx_valid", dut_host_tx_valid, model_host_tx_valid, "clk_core", cycle);
      compare("host_tx_start", dut_host_tx_start, model_host_tx_start, "clk_core", cycle);
      compare("host_tx_data",  dut_host_tx_data,  model_host_tx_data,  "clk_core", cycle);
      compare("opt_tx_valid",  dut_opt_tx_valid,  model_opt_tx_valid,  "clk_core", cycle);
      compare("opt_tx_start",  dut_opt_tx_start,  model_opt_tx_start,  "clk_core", cycle);
      compare("opt_tx_data",   dut_opt_tx_data,   model_opt_tx_data,   "clk_core", cycle);
      compare("scan_out",      dut_scan_out,      model_scan_out,      "clk_core", cycle);
      mismatch_verdict();
    end
  end

  always @(posedge clk_cfg) begin
    if (compare_cfg) begin
      compare("axil_awready", dut_axil_awready, model_axil_awready, "clk_cfg", cfg_cycle);
      compare("axil_wready",  dut_axil_wready,  model_axil_wready,  "clk_cfg", cfg_cycle);
      compare("axil_bvalid",  dut_axil_bvalid,  model_axil_bvalid,  "clk_cfg", cfg_cycle);
      compare("axil_arready", dut_axil_arready, model_axil_arready, "clk_cfg", cfg_cycle);
      compare("axil_rvalid",  dut_axil_rvalid,  model_axil_rvalid,  "clk_cfg", cfg_cycle);
      if (dut_axil_bvalid)
        compare("axil_bresp", dut_axil_bresp, model_axil_bresp, "clk_cfg", cfg_cycle);
      if (dut_axil_rvalid) begin
        compare("axil_rdata", dut_axil_rdata, model_axil_rdata, "clk_cfg", cfg_cycle);
        compare("axil_rresp", dut_axil_rresp, model_axil_rresp, "clk_cfg", cfg_cycle);
      end
      mismatch_verdict();
    end
  end

  always @(posedge clk_sb) begin
    if (compare_sb) begin
      compare("sb_host_in_ready",  dut_sb_host_in_ready,  model_sb_host_in_ready,  "clk_sb", sb_cycle);
      compare("sb_host_out_valid", dut_sb_host_out_valid, model_sb_host_out_valid, "clk_sb", sb_cycle);
      compare("sb_opt_in_ready",   dut_sb_opt_in_ready,   model_sb_opt_in_ready,   "clk_sb", sb_cycle);
      compare("sb_opt_out_valid",  dut_sb_opt_out_valid,  model_sb_opt_out_valid,  "clk_sb", sb_cycle);
      if (dut_sb_host_out_valid)
        compare("sb_host_out_data", dut_sb_host_out_data, model_sb_host_out_data, "clk_sb", sb_cycle);
      if (dut_sb_opt_out_valid)
        compare("sb_opt_out_data", dut_sb_opt_out_data, model_sb_opt_out_data, "clk_sb", sb_cycle);
      mismatch_verdict();
    end
  end

  // ==========================================================================
  // Common steps
  // ==========================================================================
  task automatic core_cycles(int count);
    repeat (count) @(posedge clk_core);
  endtask

  // Stimulus from a task is driven just after a rising edge, because the
  // simulator may let assignments made at an edge reach the logic clocked
  // by that edge.
  localparam real SKEW_NS = 0.1;

  task automatic cfg_edge();
    @(posedge clk_cfg);
    #(SKEW_NS);
  endtask

  task automatic core_edge();
    @(posedge clk_core);
    #(SKEW_NS);
  endtask

  task automatic sb_edge();
    @(posedge clk_sb);
    #(SKEW_NS);
  endtask

  function automatic string side_name(int side);
    return side == HOST ? "host" : "optical";
  endfunction

  function automatic void sources(bit host_on, bit opt_on);
    far_control[HOST].source_on = host_on;
    far_control[OPT].source_on  = opt_on;
  endfunction

  // Let a far end send count more flits, then stop.
  function automatic void send_more(int side, int count);
    far_control[side].source_limit = far_status[side].source_index + count;
    far_control[side].source_on    = 1;
  endfunction

  function automatic void send_unlimited();
    for (int side = 0; side < 2; side++) begin
      far_control[side].source_limit = 32'hFFFF_FFFF;
      far_control[side].source_on    = 1;
    end
  endfunction

  function automatic void stop_sources();
    for (int side = 0; side < 2; side++) begin
      far_control[side].source_limit = far_status[side].source_index;
      far_control[side].source_on    = 0;
    end
  endfunction

  function automatic void release_all(int side);
    far_control[side].released = far_control[side].released + far_status[side].held;
    far_control[side].drain_on = 1;
  endfunction

  // Both hops up: both link managers have answered and let their far ends go.
  task automatic wait_link_up(int limit = 20000);
    int waited;
    waited = 0;
    while (init_hold[HOST] || init_hold[OPT] || far_reset[HOST] || far_reset[OPT]) begin
      @(posedge clk_core);
      if (++waited > limit) fail("link initialization did not finish");
    end
  endtask

  function automatic bit quiet();
    for (int side = 0; side < 2; side++) begin
      if (far_status[side].unacked != 0 || far_status[side].replay_active || far_status[side].busy
          || far_status[side].held != 0)
        return 0;
      if (!to_dut_status[side].empty || !from_dut_status[side].empty) return 0;
      if (tx_last[side] + 2 >= cycle || rx_last[side] + 2 >= cycle) return 0;
    end
    return 1;
  endfunction

  // Wait until nothing is outstanding on either hop for 64 cycles.
  task automatic wait_quiet(int limit = 30000);
    int calm;
    calm = 0;
    for (int i = 0; i < limit && calm < 64; i++) begin
      @(posedge clk_core);
      calm = quiet() ? calm + 1 : 0;
    end
    if (calm < 64) fail("the link did not go quiet");
  endtask

  // Every flit that a far end made has reached the other far end, and the
  // adapter holds nothing.
  task automatic check_delivery();
    logic [31:0] value;
    for (int side = 0; side < 2; side++) begin
      if (far_status[1 - side].sink_index != far_status[side].source_index)
        fail($sformatf("%s far end sent %0d flits, the other end received up to %0d",
                       side_name(side), far_status[side].source_index, far_status[1 - side].sink_index));
    end
    cfg_edge();
    axil.read(REG_STATUS, value);
    if (value[25:4] != 0) fail($sformatf("STATUS %h shows flits held after the traffic", value));
  endtask

  task automatic check_hops(logic [1:0] host_state, logic [1:0] opt_state);
    logic [31:0] value;
    cfg_edge();
    axil.read(REG_STATUS, value);
    if (value[1:0] != host_state || value[3:2] != opt_state)
      fail($sformatf("STATUS %h, hop states %0d and %0d expected", value, host_state, opt_state));
  endtask

  task automatic read_counter(int index, output logic [31:0] value);
    cfg_edge();
    axil.read(REG_COUNTER0 + 12'(4 * index), value);
  endtask

  task automatic expect_counter(int index, logic [31:0] expected, string what);
    logic [31:0] value;
    read_counter(index, value);
    if (value != expected)
      fail($sformatf("COUNTER%0d (%s) reads %0d, %0d expected", index, what, value, expected));
  endtask

  task automatic clear_counters();
    cfg_edge();
    axil.write(REG_COUNT_CLEAR, 32'h0000_FFFF);
  endtask

  task automatic set_timeout(logic [7:0] timeout);
    cfg_edge();
    axil.write(REG_CTRL, {24'h0, timeout});
    far_control[HOST].timeout = timeout;
    far_control[OPT].timeout  = timeout;
  endtask

  // Counters after clean traffic: every kept flit forwarded, no error event.
  task automatic check_clean_counters(logic [31:0] host_kept, logic [31:0] opt_kept);
    expect_counter(0,  host_kept, "host flits kept");
    expect_counter(7,  opt_kept,  "host flits sent");
    expect_counter(8,  opt_kept,  "optical flits kept");
    expect_counter(15, host_kept, "optical flits sent");
    for (int side = 0; side < 2; side++)
      for (int index = 1; index < 7; index++)
        expect_counter(8 * side + index, 0, "error event");
  endtask

  // ==========================================================================
  // Start of every run
  // ==========================================================================
  task automatic start();
    for (int side = 0; side < 2; side++) begin
      far_control[side]      = '0;
      far_control[side].drain_on = 1;
      far_control[side].timeout  = 8'd31;
      to_dut_control[side]   = '0;
      from_dut_control[side] = '0;
      manager_control[side]  = '0;
      force_beat[side]       = 0;
    end
    rst_core_n = 0;
    rst_cfg_n  = 0;
    rst_sb_n   = 0;

    // judge outputs only once every reset has acted
    fork
      begin repeat (8) @(posedge clk_core); compare_core = 1; monitor_on = 1; end
      begin repeat (8) @(posedge clk_cfg);  compare_cfg  = 1; end
      begin repeat (6) @(posedge clk_sb);   compare_sb   = 1; end
    join
    fork
      begin repeat (4) core_edge(); rst_core_n = 1; end
      begin repeat (2) cfg_edge();  rst_cfg_n  = 1; end
      begin repeat (2) sb_edge();   rst_sb_n   = 1; end
    join
    manager_control[HOST].enable = 1;
    manager_control[OPT].enable  = 1;
    wait_link_up();
    check_hops(2'd1, 2'd1);
  endtask

  task automatic finish_run();
    core_cycles(20);
    if (mismatches != 0) fail($sformatf("adapter and model differ in %0d cycles", mismatches));
    note($sformatf("run ends at core cycle %0d: host sent %0d, optical sent %0d, %0d register accesses",
                   cycle, far_status[HOST].source_index, far_status[OPT].source_index,
                   axil.reads + axil.writes));
    if (!failed) $display("BENCH PASS");
    $finish;
  endtask

  // ==========================================================================
  // Test: sustained workload with the phase swept
  // ==========================================================================
  localparam int SETTLE_CYCLES  = 256;
  localparam int MEASURE_CYCLES = 200;

  task automatic measure(output real h2o, output real o2h, output int phase, output bit steady);
    logic [31:0] kept_h2o;
    logic [31:0] kept_o2h;
    longint      first_h2o;
    longint      first_o2h;
    kept_h2o   = far_status[OPT].kept;
    first_h2o  = far_status[OPT].kept_cycle;
    kept_o2h   = far_status[HOST].kept;
    first_o2h  = far_status[HOST].kept_cycle;
    phase_mask = 0;
    measuring  = 1;
    core_cycles(MEASURE_CYCLES);
    measuring  = 0;
    h2o = real'(far_status[OPT].kept_cycle - first_h2o) / real'(far_status[OPT].kept - kept_h2o);
    o2h = real'(far_status[HOST].kept_cycle - first_o2h) / real'(far_status[HOST].kept - kept_o2h);
    steady = $countones(phase_mask) == 1;
    phase = 0;
    for (int i = 0; i < 8; i++) if (phase_mask[i]) phase = i;
  endtask

  // Under full traffic both ways the adapter's transmitters never idle, so
  // the phase between the directions keeps whatever value it took. Holding
  // the host far end's transmitter for one cycle makes each host flit one
  // cycle later at the adapter. Once the flits wait no longer in the
  // adapter's buffer, its transmitter toward the optical side idles for
  // that cycle, and the phase moves by one.
  task automatic test_workload();
    real        worst;
    logic [7:0] covered;
    worst   = 0.0;
    covered = 0;
    send_unlimited();
    core_cycles(SETTLE_CYCLES);
    for (int step = 0; step < 48 && covered != 8'hFF; step++) begin
      real h2o;
      real o2h;
      int  phase;
      bit  steady;
      measure(h2o, o2h, phase, steady);
      if (trace) note($sformatf("step %0d: phase %0d, phases seen %b", step, phase, phase_mask));
      if (steady) begin
        if (!covered[phase])
          note($sformatf("phase %0d: %.3f cycles per flit host to optical, %.3f optical to host",
                         phase, h2o, o2h));
        covered[phase] = 1;
        if (h2o > worst) worst = h2o;
        if (o2h > worst) worst = o2h;
      end
      far_control[step < 24 ? HOST : OPT].hold = 1;
      core_edge();
      far_control[HOST].hold = 0;
      far_control[OPT].hold  = 0;
      core_cycles(SETTLE_CYCLES);
    end
    if (covered != 8'hFF) fail($sformatf("phase sweep reached only phases %b", covered));
    note($sformatf("FIGURE cycles_per_flit %.3f", worst));
    if (worst > 8.0) fail($sformatf("%.3f cycles per flit is over 8.0", worst));

    stop_sources();
    wait_quiet();
    check_delivery();
    check_clean_counters(far_status[HOST].source_index, far_status[OPT].source_index);
  endtask

  // ==========================================================================
  // Test: fixed latencies with idle transmitters
  // ==========================================================================
  // Forward latency: from a flit's last beat at one receive port to its first
  // beat at the other side's transmit port.
  task automatic forward_latency(int side);
    int latency;
    tx_records[1 - side].delete();
    rx_records[side].delete();
    recording = 1;
    send_more(side, 1);
    for (int i = 0; i < 400 && tx_records[1 - side].size() == 0; i++) @(posedge clk_core);
    while (tx_records[1 - side].size() != 0 && tx_records[1 - side][0].kind != TYPE_PAYLOAD)
      void'(tx_records[1 - side].pop_front());
    if (tx_records[1 - side].size() == 0 || rx_records[side].size() == 0)
      fail("forwarded flit not seen");
    latency = int'(tx_records[1 - side][0].start - rx_records[side][0].finish);
    note($sformatf("%s to %s: first beat out %0d cycles after the last beat in",
                   side_name(side), side_name(1 - side), latency));
    if (latency != 7) fail("forward latency is not 7 cycles");
    recording = 0;
    wait_quiet();
  endtask

  // Credit return: the far end behind the adapter's transmitter holds its
  // buffer, so flits wait in the adapter; releasing one far-end slot lets
  // one flit out and frees its slot in the adapter's buffer, whose credit
  // goes back on the transmitter toward the sending far end.
  task automatic credit_return(int side, ref int worst, ref int measured);
    int other;
    other = 1 - side;
    far_control[other].drain_on = 0;
    send_more(side, 28);
    for (int i = 0; i < 4000 && far_status[other].held < 16; i++) @(posedge clk_core);
    core_cycles(300);
    if (far_status[other].held != 16) fail("far end buffer did not fill");
    recording = 1;

    for (int step = 0; step < 8; step++) begin
      longint     read_cycle;
      longint     return_cycle;
      longint     busy_until;
      logic [7:0] limit;
      bit         found;
      limit = tx_limit[side];
      tx_records[side].delete();
      tx_records[other].delete();
      far_control[other].released = far_control[other].released + 1;
      core_cycles(250);

      found = 0;
      foreach (tx_records[other][i])
        if (!found && tx_records[other][i].kind == TYPE_PAYLOAD) begin
          read_cycle = tx_records[other][i].start - 2 + 7 - STAGING_ENTRIES;
          found = 1;
        end
      if (!found) fail("no flit left the adapter after a credit was returned to it");

      found      = 0;
      busy_until = 0;
      foreach (tx_records[side][i]) begin
        if (!found && tx_records[side][i].start > read_cycle && tx_records[side][i].limit != limit) begin
          return_cycle = tx_records[side][i].start;
          found = 1;
        end
        if (!found) begin
          busy_until = tx_records[side][i].finish;
          limit      = tx_records[side][i].limit;
        end
      end
      if (!found) fail("the freed credit did not come back");

      // Only returns with the transmitter idle from the read on count.
      if (busy_until < read_cycle) begin
        int latency;
        latency = int'(return_cycle - read_cycle);
        note($sformatf("credit of the %s buffer back %0d cycles after the read", side_name(side), latency));
        if (latency > worst) worst = latency;
        measured++;
      end
    end
    recording = 0;

    release_all(other);
    wait_quiet();
  endtask

  task automatic test_latency();
    int worst;
    int measured;
    forward_latency(HOST);
    forward_latency(OPT);
    worst    = 0;
    measured = 0;
    credit_return(HOST, worst, measured);
    credit_return(OPT, worst, measured);
    if (measured < 8) fail($sformatf("only %0d idle credit returns measured", measured));
    note($sformatf("FIGURE credit_return_cycles %0d", worst));
    if (worst > 6) fail($sformatf("credit return takes %0d cycles", worst));
    check_delivery();
  endtask

  // ==========================================================================
  // Test selection
  // ==========================================================================
  string test = "workload";
  int    watchdog = 400000;

  initial begin
    int seed_value;
    seed_value = 1;
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed_value));
    void'($value$plusargs("mismatches=%d", mismatch_limit));
    void'($value$plusargs("watchdog=%d", watchdog));
    trace = $test$plusargs("trace");
    seed = mix(seed_value);
    start();
    case (test)
      "workload": test_workload();
      "latency":  test_latency();
      default:    fail($sformatf("unknown test %s", test));
    endcase
    finish_run();
  end

  initial begin
    #1;
    repeat (watchdog) @(posedge clk_core);
    fail($sformatf("watchdog: test %s still running after %0d core cycles", test, watchdog));
  end

endmodule
