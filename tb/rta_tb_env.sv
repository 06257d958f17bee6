// ============================================================================
// rta_tb_env.sv : testbench body, stimulus, comparison and tests
// ============================================================================

module rta_tb_env
  import rta_tb_pkg::*;
#(
  parameter int STAGING_ENTRIES = 6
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
  // A test may stop the clock, which then stays low from its next falling
  // edge and starts again with a full low phase.
  localparam real SB_PERIOD_NS = 5.0;

  real sb_rises [$];
  bit  sb_stopped = 0;

  initial begin
    real base_ns;
    real edge_ns;
    real phase_ns;
    clk_sb  = 0;
    base_ns = 1.3;
    forever begin
      if (!clk_sb && sb_stopped) begin
        wait (!sb_stopped);
        base_ns = $realtime + SB_PERIOD_NS / 2.0;
      end
      edge_ns = base_ns;
      if (!clk_sb) begin
        phase_ns = edge_ns - period_ns * $floor(edge_ns / period_ns);
        if (phase_ns < 0.02 || period_ns - phase_ns < 0.02) edge_ns += 0.04;
      end
      #(edge_ns - $realtime);
      clk_sb  = ~clk_sb;
      if (clk_sb) begin
        sb_rises.push_back($realtime);
        if (sb_rises.size() > 8) void'(sb_rises.pop_front());
      end
      base_ns += SB_PERIOD_NS / 2.0;
    end
  end

  longint cycle     = 0;
  longint cfg_cycle = 0;
  longint sb_cycle  = 0;

  always @(posedge clk_core) cycle++;
  always @(posedge clk_cfg)  cfg_cycle++;
  always @(posedge clk_sb)   sb_cycle++;

  // ==========================================================================
  // Far ends, channels and link managers
  // ==========================================================================
  logic [31:0]      seed = '0;
  far_control_t     far_control     [2];
  far_status_t      far_status      [2];
  channel_control_t to_dut_control  [2];
  channel_status_t  to_dut_status   [2];
  channel_control_t from_dut_control[2];
  channel_status_t  from_dut_status [2];
  manager_control_t manager_control [2];
  manager_status_t  manager_status  [2];

  logic             far_reset [2];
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
  logic             force_beat [2] = '{default: '0};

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
  logic         monitor_on = '0;
  logic         tx_done    [2];
  flit_record_t tx_record  [2];
  longint       tx_last    [2];
  logic         rx_done    [2];
  int           rx_flits   [2] = '{default: 0};   // whole flits, not a cut one that a stray beat completes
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
    note($sformatf("%-8s %6d-%6d %s seq %3d tcount %3d limits %3d %3d ack %3d nak %0d", port,
                   record.start, record.finish,
                   record.kind == TYPE_PAYLOAD ? "payload" : record.kind == TYPE_CREDIT ? "credit " : "other  ",
                   record.seq, record.tcount, record.header_limit, record.limit, record.ack, record.nak));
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
  bit           recording         = 0;
  logic [7:0]   tx_limit [2]      = '{default: '0};
  logic [7:0]   tx_seq   [2]      = '{default: '0};
  int           tx_jumps [2]      = '{default: '0};
  int           tx_payloads [2]   = '{default: '0};
  int           tx_credits [2]    = '{default: '0};
  longint       payload_start [2] = '{default: '0};
  bit           measuring         = 0;
  logic [7:0]   phase_mask        = '0;

  bit trace = 0;

  always @(posedge clk_core) begin
    for (int side = 0; side < 2; side++) begin
      if (trace && tx_done[side]) print_record($sformatf("%s_tx", side ? "opt" : "host"), tx_record[side]);
      if (trace && rx_done[side]) print_record($sformatf("%s_rx", side ? "opt" : "host"), rx_record[side]);
      if (trace && model_done[side]) print_record($sformatf("%s_tx*", side ? "opt" : "host"), model_record[side]);
      if (tx_done[side] && recording) tx_records[side].push_back(tx_record[side]);
      if (tx_done[side]) tx_limit[side] = tx_record[side].limit;
      if (tx_done[side] && tx_record[side].kind == TYPE_CREDIT) tx_credits[side]++;
      if (tx_done[side] && tx_record[side].kind == TYPE_PAYLOAD) begin
        if (tx_record[side].seq != tx_seq[side] + 8'd1) tx_jumps[side]++;
        tx_payloads[side]++;
        tx_seq[side]        = tx_record[side].seq;
        payload_start[side] = tx_record[side].start;
        if (side == HOST && measuring) phase_mask[(payload_start[HOST] - payload_start[OPT]) & 7] = 1;
      end
      if (rx_done[side] && recording) rx_records[side].push_back(rx_record[side]);
      if (rx_done[side] && rx_record[side].finish - rx_record[side].start <= 8) rx_flits[side]++;
    end
  end

  // ==========================================================================
  // Comparison with the reference model
  // ==========================================================================
  bit compare_core   = 0;
  bit compare_cfg    = 0;
  bit compare_sb     = 0;

  // The model's synchronizers always take two cycles. With +sync_late the
  // adapter's may take three, so its ports can run a cycle apart from the
  // model's, and only the bench's own checks apply.
  bit sync_late      = 0;
  int mismatch_limit = 1;
  int mismatches     = 0;
  bit mismatch_seen  = 0;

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

  // Every output in every cycle of its own clock, once reset has acted.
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
      compare("axil_bresp",   dut_axil_bresp,   model_axil_bresp,   "clk_cfg", cfg_cycle);
      compare("axil_arready", dut_axil_arready, model_axil_arready, "clk_cfg", cfg_cycle);
      compare("axil_rvalid",  dut_axil_rvalid,  model_axil_rvalid,  "clk_cfg", cfg_cycle);
      compare("axil_rdata",   dut_axil_rdata,   model_axil_rdata,   "clk_cfg", cfg_cycle);
      compare("axil_rresp",   dut_axil_rresp,   model_axil_rresp,   "clk_cfg", cfg_cycle);
      mismatch_verdict();
    end
  end

  always @(posedge clk_sb) begin
    if (compare_sb) begin
      compare("sb_host_in_ready",  dut_sb_host_in_ready,  model_sb_host_in_ready,  "clk_sb", sb_cycle);
      compare("sb_host_out_valid", dut_sb_host_out_valid, model_sb_host_out_valid, "clk_sb", sb_cycle);
      compare("sb_host_out_data",  dut_sb_host_out_data,  model_sb_host_out_data,  "clk_sb", sb_cycle);
      compare("sb_opt_in_ready",   dut_sb_opt_in_ready,   model_sb_opt_in_ready,   "clk_sb", sb_cycle);
      compare("sb_opt_out_valid",  dut_sb_opt_out_valid,  model_sb_opt_out_valid,  "clk_sb", sb_cycle);
      compare("sb_opt_out_data",   dut_sb_opt_out_data,   model_sb_opt_out_data,   "clk_sb", sb_cycle);
      mismatch_verdict();
    end
  end

  // ==========================================================================
  // PEER_STATE against the other hop's reports
  // ==========================================================================
  // A PEER_STATE shows the retrain state that the other link manager has
  // reported now, or has reported within the last PEER_WINDOW clk_sb cycles.
  // A core reset puts both hops in init, and messages that waited in a
  // stalled FIFO may be older, so either opens the window again.
  localparam int PEER_WINDOW = 100;

  longint report_changed [2] = '{default: 0};
  longint stalled_at     [2] = '{default: 0};
  bit     report_before  [2] = '{default: 0};
  int     peers_before   [2] = '{default: 0};

  always @(posedge clk_sb) begin
    #(0.1);
    for (int side = 0; side < 2; side++) begin
      if (manager_status[side].reported != report_before[side] || !rst_core_n) report_changed[side] = sb_cycle;
      report_before[side] = manager_status[side].reported;
      if (manager_control[side].out_stall) stalled_at[side] = sb_cycle;
    end
    for (int side = 0; side < 2; side++) begin
      if (manager_status[side].peer_messages != peers_before[side]
          && manager_status[side].peer_state != manager_status[1 - side].reported
          && sb_cycle - report_changed[1 - side] > PEER_WINDOW && sb_cycle - stalled_at[side] > PEER_WINDOW)
        fail($sformatf("PEER_STATE %0d on the %s side at clk_sb cycle %0d, the %s link manager has reported %0d since cycle %0d",
                       manager_status[side].peer_state, side_name(side), sb_cycle, side_name(1 - side),
                       manager_status[1 - side].reported, report_changed[1 - side]));
      peers_before[side] = manager_status[side].peer_messages;
    end
  end

  // ==========================================================================
  // No transfer into a core domain in reset
  // ==========================================================================
  // With rst_core_n sampled low at edge e0, the core domain is in reset at
  // edges e<CORE_RESET_EDGES> to f<CORE_RESET_EDGES - 1>, where f0 samples
  // the pin high. The reset request rises at e<REQUEST_EDGE>, and the
  // sideband side sees it at the second clk_sb edge after that, the last at
  // which an inbound port can take a message, so every inbound port is
  // closed from the third edge (the fourth with late synchronizers). It
  // stays closed until the request drops, at least 31 cycles after the core
  // domain runs again, and the output registers are empty from the edge
  // after it closes. A message taken so late that the coordinator cannot
  // read it before the reset, three clk_core edges after the transfer or
  // four, is lost, which the first check below names apart.
  //
  // An AXI4-Lite transfer touches the core domain at the two clk_core edges
  // after the one that accepts it, so no channel may take a request at
  // e<CORE_RESET_EDGES - 2> or later, until the core domain runs again.
  localparam int CORE_RESET_EDGES = 32;
  localparam int REQUEST_EDGE     = 1;
  localparam int SB_LAST_EDGE     = 2;
  localparam int SB_CLOSED_AFTER  = 30;

  longint pin_rose_cycle  = -1;
  int     closed_checks   = 0;
  bit     sb_phase_seen [32];

  always @(posedge rst_core_n) pin_rose_cycle = cycle;

  task automatic wait_core_cycle(longint target);
    while (cycle < target) begin
      @(posedge clk_core);
      #(0.01);
    end
  endtask

  function automatic string handshake_name(bit ar, bit aw, bit w);
    string name;
    name = "";
    if (ar) name = "read address";
    if (aw) name = {name, name == "" ? "" : ", ", "write address"};
    if (w)  name = {name, name == "" ? "" : ", ", "write data"};
    return name;
  endfunction

  task automatic check_closed();
    longint fell;
    longint rose;
    real    e0_at;
    fell = cycle;
    rose = -1;
    wait_core_cycle(fell + 1);
    e0_at = $realtime - 0.01;
    fork
      begin
        int  edges;
        int  closed;
        real request_at;
        bit  host_taken;
        bit  opt_taken;
        wait_core_cycle(fell + 1 + REQUEST_EDGE);
        request_at = $realtime - 0.01;
        closed     = SB_LAST_EDGE + 1 + (sync_late ? 1 : 0);
        edges      = 0;
        forever begin
          @(posedge clk_sb);
          edges++;
          if (edges == 1) sb_phase_seen[int'($floor(($realtime - request_at) / period_ns * 4.0)) % 32] = 1;
          host_taken = sb_host_in_valid && dut_sb_host_in_ready;
          opt_taken  = sb_opt_in_valid && dut_sb_opt_in_ready;
          if ((host_taken || opt_taken)
              && $realtime - e0_at > (CORE_RESET_EDGES - (sync_late ? 4 : 3)) * period_ns)
            fail($sformatf("sideband port took a message %.2f ns after e0 of the core reset of cycle %0d, too late to be read before the core domain enters reset at e%0d (host %b, optical %b)",
                           $realtime - e0_at, fell, CORE_RESET_EDGES, host_taken, opt_taken));
          if (edges >= closed && (dut_sb_host_in_ready || dut_sb_opt_in_ready))
            fail($sformatf("sideband ports ready at the %0d. clk_sb edge after the reset request of the core reset of cycle %0d rose: %b and %b",
                           edges, fell, dut_sb_host_in_ready, dut_sb_opt_in_ready));
          if (edges == closed + 1 && (dut_sb_host_out_valid || dut_sb_opt_out_valid))
            fail($sformatf("sideband ports valid at the %0d. clk_sb edge after the reset request of the core reset of cycle %0d rose: %b and %b",
                           edges, fell, dut_sb_host_out_valid, dut_sb_opt_out_valid));
        end
      end
      forever begin
        bit  ar;
        bit  aw;
        bit  w;
        real edge_index;
        @(posedge clk_cfg);
        ar = axil_arvalid && dut_axil_arready;
        aw = axil_awvalid && dut_axil_awready;
        w  = axil_wvalid && dut_axil_wready;
        edge_index = ($realtime - e0_at) / period_ns;
        if ((ar || aw || w) && edge_index > CORE_RESET_EDGES - 2.5
            && (rose < 0 || edge_index < rose + CORE_RESET_EDGES - 0.5))
          fail($sformatf("AXI4-Lite port took a %s request at e%0d of the core reset of cycle %0d, which enters reset at e%0d",
                         handshake_name(ar, aw, w), int'(edge_index), fell, CORE_RESET_EDGES));
      end
      begin
        wait (rst_core_n === 1'b1);
        #(0.005);
        rose = pin_rose_cycle - fell;
        wait_core_cycle(pin_rose_cycle + 1 + CORE_RESET_EDGES + SB_CLOSED_AFTER);
      end
    join_any
    disable fork;
    closed_checks++;
  endtask

  always @(negedge rst_core_n)
    if (manager_control[HOST].enable) fork check_closed(); join_none

  function automatic int count_phases();
    int count;
    count = 0;
    foreach (sb_phase_seen[i]) if (sb_phase_seen[i]) count++;
    return count;
  endfunction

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
    if (calm < 64)
      fail($sformatf("the link did not go quiet: unacked %0d and %0d, replaying %0d%0d, held %0d and %0d, last beats out %0d and %0d",
                     far_status[HOST].unacked, far_status[OPT].unacked, far_status[HOST].replay_active,
                     far_status[OPT].replay_active, far_status[HOST].held, far_status[OPT].held,
                     tx_last[HOST], tx_last[OPT]));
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
    int drain;

    // A link manager answers once the far end's last beat before its reset
    // can have crossed the channel and both port registers.
    drain = int'($ceil((TO_ADAPTER + 3) * period_ns / SB_PERIOD_NS));
    for (int side = 0; side < 2; side++) begin
      far_control[side]      = '0;
      far_control[side].drain_on = 1;
      far_control[side].timeout  = 8'd31;
      to_dut_control[side]   = '0;
      from_dut_control[side] = '0;
      manager_control[side]  = '0;
      manager_control[side].drain_cycles = 16'(drain);
      force_beat[side]       = 0;
    end
    rst_core_n = 0;
    rst_cfg_n  = 0;
    rst_sb_n   = 0;

    // judge outputs only once every reset has acted
    fork
      begin repeat (8) @(posedge clk_core); compare_core = !sync_late; monitor_on = 1; end
      begin repeat (8) @(posedge clk_cfg);  compare_cfg  = !sync_late; end
      begin repeat (6) @(posedge clk_sb);   compare_sb   = !sync_late; end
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
    note($sformatf("run ends at core cycle %0d, %0d register accesses", cycle, axil.reads + axil.writes));
    for (int side = 0; side < 2; side++) begin
      note($sformatf("%-7s far end: %0d flits sent, %0d received, %0d replayed, %0d credit-only, %0d naks",
                     side_name(side), far_status[side].source_index, far_status[side].kept,
                     far_status[side].sent_replayed, far_status[side].sent_credit, far_status[side].naks_sent));
      note($sformatf("%-7s far end: %0d failed (%0d damaged on the way), %0d discarded, %0d duplicates, %0d replays, %0d timeouts, %0d lost to resets",
                     side_name(side), far_status[side].failed_flits, far_status[side].injected_flits,
                     far_status[side].discards, far_status[side].duplicates, far_status[side].replays,
                     far_status[side].timeouts, far_status[side].lost_to_reset + far_status[side].lost_skipped));
      note($sformatf("%-7s channels: %0d and %0d flits, %0d and %0d dropped, %0d and %0d damaged; sideband: %0d messages in, %0d PEER_STATE out",
                     side_name(side), to_dut_status[side].flits, from_dut_status[side].flits,
                     to_dut_status[side].dropped, from_dut_status[side].dropped,
                     to_dut_status[side].damaged, from_dut_status[side].damaged,
                     manager_status[side].messages_sent, manager_status[side].peer_messages));
    end
    if (!failed) $display("BENCH PASS");
    $finish;
  endtask

  // ==========================================================================
  // Test: sustained workload with the phase swept
  // ==========================================================================
  localparam int SETTLE_CYCLES  = 200;
  localparam int MEASURE_CYCLES = 160;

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
  // the phase between the directions keeps whatever value it took. A far
  // end's transmitter held for a few cycles moves its stream, and the
  // adapter's transmitter that forwards it may then idle and take a new
  // phase. Steps with random lengths on random sides go on until every
  // phase has been measured.
  task automatic test_workload();
    real        worst;
    logic [7:0] covered;
    worst   = 0.0;
    covered = 0;
    send_unlimited();
    core_cycles(SETTLE_CYCLES);
    for (int step = 0; step < 96 && covered != 8'hFF; step++) begin
      real h2o;
      real o2h;
      int  phase;
      bit  steady;
      int  side;
      int  length;
      measure(h2o, o2h, phase, steady);

      // A hold can leave a gap circling a credit loop for a while, so a
      // rate over 8 is measured again before it counts.
      for (int again = 0; again < 3 && steady && (h2o > 8.0 || o2h > 8.0); again++) begin
        int first_phase;
        first_phase = phase;
        core_cycles(SETTLE_CYCLES);
        measure(h2o, o2h, phase, steady);
        steady = steady && phase == first_phase;
      end
      if (trace)
        note($sformatf("step %0d: phase %0d, phases seen %b, %.3f and %.3f cycles per flit",
                       step, phase, phase_mask, h2o, o2h));
      if (steady) begin
        if (!covered[phase])
          note($sformatf("phase %0d: %.3f cycles per flit host to optical, %.3f optical to host",
                         phase, h2o, o2h));
        covered[phase] = 1;
        if (h2o > worst) worst = h2o;
        if (o2h > worst) worst = o2h;
      end
      side   = $urandom_range(1);
      length = $urandom_range(8, 1);
      far_control[side].hold = 1;
      core_cycles(length);
      far_control[side].hold = 0;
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
      longint     return_start;
      longint     busy_until;
      logic [7:0] target;
      bit         found;
      target = tx_limit[side] + 8'd1;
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

      // The freed slot raises the limit by one. Its credit is back with the
      // first header or trailer at the port that carries the raised limit.
      found      = 0;
      busy_until = 0;
      foreach (tx_records[side][i]) begin
        flit_record_t record;
        record = tx_records[side][i];
        if (!found && record.start > read_cycle && 8'(record.header_limit - target) < 8'd128) begin
          return_cycle = record.start;
          return_start = record.start;
          found = 1;
        end
        if (!found && record.finish > read_cycle && 8'(record.limit - target) < 8'd128) begin
          return_cycle = record.finish;
          return_start = record.start;
          found = 1;
        end
        if (!found) busy_until = record.finish;
      end
      if (!found) fail("the freed credit did not come back");

      // Only returns with the transmitter idle count: no flit at the mux
      // from the read to the returning flit's grant, two cycles ahead of
      // the port.
      if (busy_until - 2 < read_cycle && return_start - 2 >= read_cycle) begin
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
  // Test: damaged flits at zero credits, both directions
  // ==========================================================================
  task automatic wait_damaged_to_dut(int side, logic [31:0] count);
    for (int i = 0; i < 3000 && to_dut_status[side].damaged < count; i++) @(posedge clk_core);
    if (to_dut_status[side].damaged < count) fail("the channel toward the adapter damaged no flit");
  endtask

  task automatic wait_damaged_from_dut(int side, logic [31:0] count);
    for (int i = 0; i < 3000 && from_dut_status[side].damaged < count; i++) @(posedge clk_core);
    if (from_dut_status[side].damaged < count) fail("the channel from the adapter damaged no flit");
  endtask

  // The far end on this side spends its last credit on a flit that fails,
  // then sends a damaged credit-only flit, one of a bad type and a cut one,
  // all while the adapter's buffer from this side is full.
  task automatic errors_into_adapter(int side);
    int          other;
    logic [31:0] damaged;
    other = 1 - side;
    far_control[other].drain_on = 0;
    send_more(side, 31);
    for (int i = 0; i < 4000 && far_status[side].credits != 1; i++) @(posedge clk_core);
    core_cycles(200);
    if (far_status[side].credits != 1 || far_status[other].held != 16)
      fail($sformatf("%s far end has %0d credits, 1 expected", side_name(side), far_status[side].credits));

    damaged = to_dut_status[side].damaged;
    to_dut_control[side].corrupt_payload++;
    to_dut_control[side].gaps++;
    send_more(side, 1);
    wait_damaged_to_dut(side, damaged + 1);
    core_cycles(300);
    if (far_status[side].credits != 0) fail("the failed flit gave a credit back");

    far_control[side].bad_types++;
    send_more(other, 3);
    for (int i = 0; i < 3000 && far_status[side].bad_types != far_control[side].bad_types; i++)
      @(posedge clk_core);
    core_cycles(20);
    to_dut_control[side].corrupt_credit++;
    to_dut_control[side].cuts++;
    to_dut_control[side].strays++;
    send_more(other, 3);
    wait_damaged_to_dut(side, damaged + 3);
    core_cycles(300);
    if (far_status[side].credits != 0) fail("a failed credit-only flit gave a credit back");

    release_all(other);
    wait_quiet();
  endtask

  // The adapter spends its last credit toward the far end on this side on a
  // flit that fails there, and one of its credit-only flits fails too.
  task automatic errors_from_adapter(int side);
    int          other;
    logic [31:0] damaged;
    other = 1 - side;
    far_control[side].drain_on = 0;
    send_more(other, 15);
    for (int i = 0; i < 4000 && far_status[side].held != 15; i++) @(posedge clk_core);
    core_cycles(200);

    damaged = from_dut_status[side].damaged;
    from_dut_control[side].corrupt_payload++;
    send_more(other, 2);
    wait_damaged_from_dut(side, damaged + 1);
    core_cycles(300);

    from_dut_control[side].corrupt_credit++;
    from_dut_control[side].cuts++;
    send_more(side, 3);
    wait_damaged_from_dut(side, damaged + 3);
    core_cycles(300);

    release_all(side);
    wait_quiet();
  endtask

  // With the buffer from this side full, the channel turns the type of a
  // credit-only flit into payload, so the flit fails its CRC and must leave
  // every held flit as it was. The far end then sends one flit past its
  // credits, which the adapter discards and frees, so that flit is lost and
  // the sink sees the gap when the next flit arrives.
  task automatic overrun_into_adapter(int side);
    int          other;
    logic [31:0] damaged;
    logic [31:0] value;
    other = 1 - side;
    far_control[other].drain_on = 0;
    send_more(side, 32);
    for (int i = 0; i < 4000 && far_status[side].credits != 0; i++) @(posedge clk_core);
    core_cycles(200);
    cfg_edge();
    axil.read(REG_STATUS, value);
    if (far_status[side].credits != 0 || far_status[other].held != 16 || (side == HOST ? value[8:4] : value[13:9]) != 16)
      fail($sformatf("the adapter's buffer did not fill, STATUS %h", value));

    damaged = to_dut_status[side].damaged;
    to_dut_control[side].retype_credit++;
    send_more(other, 3);
    wait_damaged_to_dut(side, damaged + 1);
    core_cycles(300);
    if (far_status[side].credits != 0) fail("the credit-only flit turned into payload gave a credit back");

    far_control[side].overruns++;
    if (trace) note($sformatf("overrun from the %s far end at %0d", side_name(side), cycle));
    far_control[other].lost_allowed++;
    send_more(side, 2);
    core_cycles(300);
    release_all(other);
    wait_quiet();
    if (far_status[other].lost_skipped != far_control[other].lost_allowed)
      fail("the flit sent past the credits was not lost");
  endtask

  // A credit-only flit from the far end on side fails on an idle hop. Its
  // nak goes out, and the far end answers it with a good credit-only flit,
  // which shows no transmission-count gap, so only credit-only flits failed.
  // A payload flit that fails next must raise a nak of its own. With the
  // transmitter idle, the nak leaves in the trailer of a credit-only flit
  // whose last beat is at the transmit port NAK_CYCLES after the failed
  // flit's last beat at the receive port: nak_pending in c3, grant in c4,
  // beat 7 at the mux in c11 and at the port in c13. The far end replays on
  // that nak, and the replayed flit's last beat is at the receive port
  // RECOVERY_CYCLES after the failed one's: the nak's trailer crosses the
  // channel, the far end takes 12 cycles from its last beat to the replayed
  // flit's last beat at its own port, and that flit crosses the other
  // channel. The far end's replay timeout, which recovers the flit when no
  // nak comes, is (31 + 1) x 16 = 512 cycles.
  localparam int NAK_CYCLES      = 13;
  localparam int RECOVERY_CYCLES = NAK_CYCLES + FROM_ADAPTER + 12 + TO_ADAPTER;

  task automatic failed_credit_then_payload(int side, ref longint worst_nak, ref longint worst_recovery);
    int          other;
    logic [31:0] damaged;
    logic [31:0] naks;
    other = 1 - side;
    stop_sources();
    wait_quiet();

    // the far end's credit-only flit that acks a flit from the other side
    damaged = to_dut_status[side].damaged;
    naks    = far_status[side].naks_received;
    to_dut_control[side].corrupt_credit++;
    send_more(other, 1);
    wait_damaged_to_dut(side, damaged + 1);
    wait_quiet();
    if (far_status[side].naks_received == naks)
      fail($sformatf("no nak toward the %s far end after its credit-only flit failed", side_name(side)));

    failed_payload_nak(side, "a credit-only flit", 1, worst_nak, worst_recovery);
  endtask

  // The far end on side sends two flits whose acks are lost, so its replay
  // timeout sends both again. The first of these duplicates fails and the
  // second arrives good and is discarded, and the nak for the failed one
  // names the newest kept flit, so the far end has nothing to replay. A new
  // payload flit that fails next must raise a nak of its own as above, and
  // not wait for the far end's replay timeout.
  task automatic failed_duplicate_then_payload(int side, ref longint worst_nak, ref longint worst_recovery);
    int          other;
    logic [31:0] damaged;
    logic [31:0] naks;
    logic [31:0] sink;
    logic [31:0] replayed;
    logic [31:0] discards;
    logic [31:0] value;
    other = 1 - side;
    stop_sources();
    wait_quiet();

    read_counter(8 * side + 2, discards);
    damaged  = to_dut_status[side].damaged;
    naks     = far_status[side].naks_received;
    sink     = far_status[other].sink_index;
    replayed = far_status[side].sent_replayed;
    core_edge();
    lose_all(side, 0, 1);
    send_more(side, 2);
    for (int i = 0; i < 2000 && far_status[other].sink_index != sink + 2; i++) @(posedge clk_core);
    if (far_status[other].sink_index != sink + 2)
      fail($sformatf("the two flits from the %s far end were not forwarded", side_name(side)));
    to_dut_control[side].corrupt_payload++;
    for (int i = 0; i < 3000 && far_status[side].sent_replayed < replayed + 2; i++) @(posedge clk_core);
    lose_all(side, 0, 0);
    if (far_status[side].sent_replayed < replayed + 2)
      fail($sformatf("the %s far end did not replay its two flits after their acks were lost", side_name(side)));
    wait_damaged_to_dut(side, damaged + 1);
    wait_quiet();
    if (far_status[side].naks_received == naks)
      fail($sformatf("no nak toward the %s far end after its replayed flit failed", side_name(side)));
    read_counter(8 * side + 2, value);
    if (value != discards + 1)
      fail($sformatf("the adapter discarded %0d flits from the %s far end's replay, 1 expected", value - discards,
                     side_name(side)));

    failed_payload_nak(side, "a failed duplicate", 0, worst_nak, worst_recovery);
  endtask

  // A payload flit from the far end on side fails on an idle hop, after
  // the case named by after. With exact clear, a flit that the transmitter
  // has already started, such as an idle refresh, may carry the nak sooner,
  // so the nak and the replay must come no later than the idle figures.
  task automatic failed_payload_nak(int side, string after, bit exact, ref longint worst_nak,
                                    ref longint worst_recovery);
    logic [31:0] damaged;
    longint      failed_at;
    longint      nak_at;
    longint      replay_at;
    damaged = to_dut_status[side].damaged;
    tx_records[side].delete();
    rx_records[side].delete();
    recording = 1;
    to_dut_control[side].corrupt_payload++;
    send_more(side, 1);
    wait_damaged_to_dut(side, damaged + 1);
    wait_quiet();
    recording = 0;

    failed_at = -1;
    replay_at = -1;
    foreach (rx_records[side][i])
      if (rx_records[side][i].kind == TYPE_PAYLOAD) begin
        if (failed_at < 0) failed_at = rx_records[side][i].finish;
        else if (replay_at < 0) replay_at = rx_records[side][i].finish;
      end
    nak_at = -1;
    foreach (tx_records[side][i])
      if (nak_at < 0 && tx_records[side][i].nak && tx_records[side][i].finish > failed_at)
        nak_at = tx_records[side][i].finish;
    if (failed_at < 0 || replay_at < 0) fail($sformatf("the failed flit from the %s far end was not sent again", side_name(side)));
    note($sformatf("payload flit from the %s far end failed after %s: nak at the port %0d cycles later, replayed flit in %0d",
                   side_name(side), after, nak_at < 0 ? -1 : nak_at - failed_at, replay_at - failed_at));
    if (nak_at < 0 || nak_at - failed_at > NAK_CYCLES || (exact && nak_at - failed_at != NAK_CYCLES))
      fail($sformatf("nak for a payload flit failed after %s on the %s side at the port %0d cycles later, %s%0d expected",
                     after, side_name(side), nak_at < 0 ? -1 : nak_at - failed_at, exact ? "" : "at most ", NAK_CYCLES));
    if (replay_at - failed_at > RECOVERY_CYCLES || (exact && replay_at - failed_at != RECOVERY_CYCLES))
      fail($sformatf("flit from the %s far end sent again %0d cycles after it failed, %s%0d expected", side_name(side),
                     replay_at - failed_at, exact ? "" : "at most ", RECOVERY_CYCLES));
    if (nak_at - failed_at > worst_nak) worst_nak = nak_at - failed_at;
    if (replay_at - failed_at > worst_recovery) worst_recovery = replay_at - failed_at;
  endtask

  task automatic test_crc();
    logic [31:0] source [2];
    longint      worst_nak;
    longint      worst_recovery;
    clear_counters();
    for (int side = 0; side < 2; side++) source[side] = far_status[side].source_index;

    errors_into_adapter(HOST);
    errors_into_adapter(OPT);
    errors_from_adapter(HOST);
    errors_from_adapter(OPT);
    overrun_into_adapter(HOST);
    overrun_into_adapter(OPT);

    // damaged flits of both kinds in all four channels under full traffic
    send_unlimited();
    for (int round = 0; round < 3; round++) begin
      core_cycles(400);
      for (int side = 0; side < 2; side++) begin
        to_dut_control[side].corrupt_payload++;
        to_dut_control[side].corrupt_credit++;
        from_dut_control[side].corrupt_payload++;
        from_dut_control[side].corrupt_credit++;
      end
    end
    core_cycles(800);
    stop_sources();
    wait_quiet();
    check_delivery();

    // a failed payload flit after a failed credit-only flit, on idle hops
    worst_nak      = 0;
    worst_recovery = 0;
    failed_credit_then_payload(HOST, worst_nak, worst_recovery);
    failed_credit_then_payload(OPT, worst_nak, worst_recovery);
    note($sformatf("FIGURE nak_after_credit_failure_cycles %0d", worst_nak));
    note($sformatf("FIGURE recovery_after_credit_failure_cycles %0d", worst_recovery));
    check_delivery();

    // a failed payload flit after a failed duplicate, on idle hops
    worst_nak      = 0;
    worst_recovery = 0;
    failed_duplicate_then_payload(HOST, worst_nak, worst_recovery);
    failed_duplicate_then_payload(OPT, worst_nak, worst_recovery);
    note($sformatf("FIGURE nak_after_duplicate_failure_cycles %0d", worst_nak));
    note($sformatf("FIGURE recovery_after_duplicate_failure_cycles %0d", worst_recovery));
    check_delivery();

    // every failed flit is counted once, on the side that received it, and
    // a flit past the credits counts as kept
    for (int side = 0; side < 2; side++) begin
      expect_counter(8 * side + 1, to_dut_status[side].damaged + far_status[side].bad_types, "errors");
      expect_counter(8 * side, far_status[side].source_index - source[side], "flits kept");
      expect_counter(8 * side + 7, far_status[1 - side].source_index - source[1 - side] - 1, "flits sent");
    end
  endtask

  // ==========================================================================
  // Test: lost nak and lost acks with the longest replay timeout
  // ==========================================================================
  localparam int LONGEST_TIMEOUT = 256 * 16;

  task automatic test_lost();
    logic [31:0] value;
    int          replays [2];
    set_timeout(8'd255);
    clear_counters();

    // Both far ends nak a damaged flit and the nak is lost, so each of the
    // adapter's transmitters sends new flits until 32 are unacknowledged and
    // then waits for its replay timeout.
    send_unlimited();
    core_cycles(200);
    for (int side = 0; side < 2; side++) begin
      from_dut_control[side].corrupt_payload++;
      to_dut_control[side].drop_nak++;
    end
    core_cycles(LONGEST_TIMEOUT + 1500);
    for (int side = 0; side < 2; side++) begin
      read_counter(8 * side + 6, value);
      if (value == 0) fail($sformatf("no replay timeout toward the %s side after a lost nak", side_name(side)));
      if (far_status[side].furthest_ahead != 31)
        fail($sformatf("the adapter sent %0d flits past a lost nak toward the %s side, 31 expected",
                       far_status[side].furthest_ahead, side_name(side)));
    end

    // The adapter naks a damaged flit from each far end and the nak is lost,
    // so the far ends time out.
    for (int side = 0; side < 2; side++) begin
      replays[side] = far_status[side].timeouts;
      to_dut_control[side].corrupt_payload++;
      from_dut_control[side].drop_nak++;
    end
    core_cycles(LONGEST_TIMEOUT + 1500);
    for (int side = 0; side < 2; side++)
      if (far_status[side].timeouts == replays[side])
        fail($sformatf("%s far end did not time out after its nak was lost", side_name(side)));
    stop_sources();
    wait_quiet();
    check_delivery();

    // Acks lost: the far end behind the adapter loses every flit toward the
    // adapter, and the adapter loses every flit toward the sending far end,
    // until both senders have replayed on their timeouts.
    for (int side = 0; side < 2; side++) begin
      int other;
      int jumps;
      other = 1 - side;
      replays[side] = far_status[side].timeouts;
      jumps = tx_jumps[other];
      to_dut_control[other].drop_all   = 1;
      from_dut_control[side].drop_all  = 1;
      send_more(side, 8);
      for (int i = 0; i < 3 * LONGEST_TIMEOUT
                      && (tx_jumps[other] == jumps || far_status[side].timeouts == replays[side]); i++) begin
        @(posedge clk_core);
        if (tx_jumps[other] != jumps) to_dut_control[other].drop_all = 0;
        if (far_status[side].timeouts != replays[side]) from_dut_control[side].drop_all = 0;
      end
      to_dut_control[other].drop_all  = 0;
      from_dut_control[side].drop_all = 0;
      if (tx_jumps[other] == jumps) fail("the adapter did not replay after its acks were lost");
      if (far_status[side].timeouts == replays[side]) fail("far end did not replay after its acks were lost");
      wait_quiet();
      check_delivery();
    end

    // Outages longer than the credit window, in both directions of each hop
    set_timeout(8'd31);
    send_unlimited();
    for (int side = 0; side < 2; side++) begin
      outage(side, 0);
      core_cycles(300);
      outage(side, 1);
      core_cycles(300);
    end
    stop_sources();
    wait_quiet();
    check_delivery();

    // credit returns lost with the receiver idle, then a retrain
    lost_credit_returns(HOST);
    lost_credit_returns(OPT);
    send_unlimited();
    core_cycles(500);
    stop_sources();
    wait_quiet();
    check_delivery();
  endtask

  // The far end on this side spends its 16 credits and the adapter keeps
  // and forwards every flit. Every credit-only flit that the adapter sends
  // back in the next LOSS_WINDOW cycles is lost, the first one and the idle
  // refreshes, so the far end waits with no credit and nothing acked. The
  // hop then retrains, and the refresh that the retrain end requests must
  // bring back the credits and the acks within CREDIT_BACK_CYCLES of the
  // report, which counts three cycles until the core side reads it, eleven
  // to beat 7 of the credit-only flit at the port, the channel, and two for
  // the far end's input and verdict.
  localparam int LOSS_WINDOW        = 700;
  localparam int CREDIT_BACK_CYCLES = 3 + 11 + FROM_ADAPTER + 2;

  task automatic lost_credit_returns(int side);
    int          other;
    int          credit_flits;
    logic [31:0] kept;
    logic [31:0] dropped;
    int          taken;
    longint      report;
    other = 1 - side;
    credit_flits = tx_credits[side];
    kept         = far_status[other].kept;
    dropped      = from_dut_status[side].dropped;

    core_edge();
    lose_all(side, 0, 1);
    send_more(side, 24);
    for (int i = 0; i < 4000 && far_status[other].kept != kept + 16; i++) @(posedge clk_core);
    core_cycles(LOSS_WINDOW);
    if (far_status[other].kept != kept + 16 || far_status[side].credits != 0 || far_status[side].unacked != 16)
      fail($sformatf("%s far end: %0d credits and %0d unacknowledged after the lost returns, 0 and 16 expected",
                     side_name(side), far_status[side].credits, far_status[side].unacked));
    if (tx_credits[side] - credit_flits < 3 || from_dut_status[side].dropped - dropped != tx_credits[side] - credit_flits)
      fail($sformatf("%0d credit-only flits toward the %s side, %0d of them lost, 3 or more expected and all lost",
                     tx_credits[side] - credit_flits, side_name(side), from_dut_status[side].dropped - dropped));

    // retrain of the failing hop
    to_dut_control[side].down   = 1;
    from_dut_control[side].down = 1;
    lose_all(side, 0, 0);
    far_control[side].hold      = 1;
    manager_control[side].retraining = 1;
    wait_peer(other, 1);
    core_cycles(100);
    to_dut_control[side].down   = 0;
    from_dut_control[side].down = 0;
    taken = manager_status[side].messages_sent;
    manager_control[side].retraining = 0;
    for (int i = 0; i < 1000 && manager_status[side].messages_sent == taken; i++) @(posedge clk_core);
    report = cycle;
    for (int i = 0; i < 1000 && (far_status[side].credits != 16 || far_status[side].unacked != 0); i++)
      @(posedge clk_core);
    note($sformatf("credits and acks back at the %s far end %0d cycles after the retrain end was reported",
                   side_name(side), cycle - report));
    if (far_status[side].credits != 16 || far_status[side].unacked != 0 || cycle - report > CREDIT_BACK_CYCLES)
      fail($sformatf("%s far end: %0d credits and %0d unacknowledged %0d cycles after the retrain end, 16 and 0 within %0d expected",
                     side_name(side), far_status[side].credits, far_status[side].unacked, cycle - report,
                     CREDIT_BACK_CYCLES));
    far_control[side].hold = 0;
    far_control[side].retrain_ends++;
    wait_peer(other, 0);
    wait_quiet();
    check_delivery();
  endtask

  // ==========================================================================
  // Outage that takes every credit of a hop
  // ==========================================================================
  localparam int OUTAGE_CYCLES = 1200;

  // Every flit that the sender starts toward side is lost until its 16
  // credits are spent, so no sequenced flit is left to show the gap. The
  // outage outlasts the replay timeout and the idle refresh, and the first
  // credit-only flit that gets through afterwards frees the lost credits.
  function automatic void lose_all(int side, bit toward_adapter, bit on);
    if (toward_adapter) to_dut_control[side].drop_all = on;
    else from_dut_control[side].drop_all = on;
  endfunction

  // The sender must have stopped for want of credits: the adapter has sent
  // no payload flit toward side for a while, or the far end has no credit.
  task automatic check_stalled(int side, bit toward_adapter);
    if (toward_adapter) begin
      if (far_status[side].credits != 0 || far_status[side].unacked == 0)
        fail($sformatf("%s far end kept %0d credits through the outage", side_name(side),
                       far_status[side].credits));
    end else if (payload_start[side] > cycle - 400) begin
      fail($sformatf("the adapter still sent payload toward the %s side in the outage", side_name(side)));
    end
  endtask

  task automatic outage(int side, bit toward_adapter);
    logic [31:0] dropped;
    dropped = toward_adapter ? to_dut_status[side].dropped : from_dut_status[side].dropped;
    core_edge();
    lose_all(side, toward_adapter, 1);
    core_cycles(OUTAGE_CYCLES);
    check_stalled(side, toward_adapter);
    lose_all(side, toward_adapter, 0);
    if ((toward_adapter ? to_dut_status[side].dropped : from_dut_status[side].dropped) < dropped + 16)
      fail("fewer than 16 flits lost in the outage");
    if (trace) note($sformatf("outage toward the %s %s ends at %0d", side_name(side),
                              toward_adapter ? "far end's receiver" : "side", cycle));
  endtask

  // ==========================================================================
  // Test: retrains
  // ==========================================================================
  localparam int RETRAIN_CYCLES = 300;

  task automatic wait_peer(int side, bit state);
    for (int i = 0; i < 3000 && manager_status[side].peer_state != state; i++) @(posedge clk_core);
    if (manager_status[side].peer_state != state)
      fail($sformatf("no PEER_STATE %0d on the %s side", state, side_name(side)));
  endtask

  // Retrain the hops in mask. With flit_first the far end's first flit
  // after the retrain reaches the adapter before the report of its end,
  // otherwise well after it.
  task automatic retrain(logic [1:0] mask, bit flit_first);
    longint held_from;
    int     taken   [2];
    int     arrived [2];
    for (int hop = 0; hop < 2; hop++) if (mask[hop]) begin
      to_dut_control[hop].down   = 1;
      from_dut_control[hop].down = 1;
      far_control[hop].hold      = 1;
      manager_control[hop].retraining = 1;
    end
    for (int hop = 0; hop < 2; hop++) if (mask[hop]) wait_peer(1 - hop, 1);
    check_hops(mask[HOST] ? 2'd2 : 2'd1, mask[OPT] ? 2'd2 : 2'd1);
    held_from = cycle + 16;
    core_cycles(RETRAIN_CYCLES);

    // no flit starts toward a retraining hop once its hold is in place
    for (int hop = 0; hop < 2; hop++)
      if (mask[hop] && tx_last[hop] > held_from)
        fail($sformatf("the adapter sent toward the retraining %s hop", side_name(hop)));

    for (int hop = 0; hop < 2; hop++) if (mask[hop]) begin
      to_dut_control[hop].down   = 0;
      from_dut_control[hop].down = 0;
      taken[hop]   = manager_status[hop].messages_sent;
      arrived[hop] = rx_flits[hop];
    end
    if (flit_first) begin
      for (int hop = 0; hop < 2; hop++) if (mask[hop]) begin
        far_control[hop].hold = 0;
        far_control[hop].retrain_ends++;
      end
      core_cycles(150);
      for (int hop = 0; hop < 2; hop++)
        if (mask[hop] && rx_flits[hop] == arrived[hop]) fail("no far-end flit ahead of the retrain report");
      for (int hop = 0; hop < 2; hop++) if (mask[hop]) manager_control[hop].retraining = 0;
    end else begin
      for (int hop = 0; hop < 2; hop++) if (mask[hop]) manager_control[hop].retraining = 0;
      for (int hop = 0; hop < 2; hop++) if (mask[hop])
        for (int i = 0; i < 1000 && manager_status[hop].messages_sent == taken[hop]; i++) @(posedge clk_core);
      core_cycles(150);
      for (int hop = 0; hop < 2; hop++) if (mask[hop]) begin
        if (rx_flits[hop] != arrived[hop]) fail($sformatf("a far-end flit came ahead of the retrain report on the %s hop at %0d", side_name(hop), cycle));
        far_control[hop].hold = 0;
        far_control[hop].retrain_ends++;
      end
    end
    for (int hop = 0; hop < 2; hop++) if (mask[hop]) wait_peer(1 - hop, 0);
  endtask

  // Retrain a hop while the adapter's transmitter toward it replays.
  task automatic retrain_in_replay(int hop, bit flit_first);
    int jumps;
    jumps = tx_jumps[hop];
    from_dut_control[hop].corrupt_payload++;
    for (int i = 0; i < 2000 && tx_jumps[hop] == jumps; i++) @(posedge clk_core);
    if (tx_jumps[hop] == jumps) fail("the adapter did not replay after a damaged flit");
    retrain(hop == HOST ? 2'b01 : 2'b10, flit_first);
  endtask

  // The hop fails some time before its manager reports the retrain, and
  // every flit sent on it in that time is lost, all 16 credits of the
  // sender. The retrain's replay has no credit until the refresh that the
  // retrain end requests reaches the receiver.
  task automatic retrain_after_loss(int hop, bit toward_adapter, bit flit_first);
    core_edge();
    lose_all(hop, toward_adapter, 1);
    core_cycles(800);
    check_stalled(hop, toward_adapter);
    lose_all(hop, toward_adapter, 0);
    retrain(hop == HOST ? 2'b01 : 2'b10, flit_first);
  endtask

  // The hop is idle and the transmitter toward it holds all 16 credits.
  // Every flit toward the hop is lost until those credits are spent, and the
  // buffer that feeds the transmitter fills behind them, so the other far end
  // has no credit either. After the retrain the lost flits and the buffered
  // ones must reach the far end once each and in order.
  task automatic retrain_after_idle_loss(int hop, bit flit_first);
    int          other;
    int          sent;
    logic [31:0] sink;
    logic [31:0] duplicates;
    logic [31:0] value;
    other = 1 - hop;
    stop_sources();
    wait_quiet();
    sent       = tx_payloads[hop];
    sink       = far_status[hop].sink_index;
    duplicates = far_status[hop].duplicates;

    core_edge();
    lose_all(hop, 0, 1);
    send_more(other, 32);
    for (int i = 0; i < 4000 && far_status[other].credits != 0; i++) @(posedge clk_core);
    core_cycles(300);
    cfg_edge();
    axil.read(REG_STATUS, value);
    if (tx_payloads[hop] - sent != 16)
      fail($sformatf("%0d flits left toward the %s hop in the loss, 16 expected", tx_payloads[hop] - sent,
                     side_name(hop)));
    if (far_status[other].credits != 0 || (other == HOST ? value[8:4] : value[13:9]) != 16)
      fail($sformatf("the %s far end kept %0d credits, STATUS %h", side_name(other), far_status[other].credits, value));
    lose_all(hop, 0, 0);

    retrain(hop == HOST ? 2'b01 : 2'b10, flit_first);
    for (int i = 0; i < 4000 && far_status[hop].sink_index != sink + 32; i++) @(posedge clk_core);
    if (far_status[hop].sink_index != sink + 32)
      fail($sformatf("the %s far end received %0d of the 32 flits after the retrain", side_name(hop),
                     far_status[hop].sink_index - sink));
    if (far_status[hop].duplicates != duplicates)
      fail($sformatf("a flit reached the %s far end twice after the retrain", side_name(hop)));
  endtask

  task automatic test_retrain();
    send_unlimited();
    core_cycles(300);
    retrain(2'b01, 1);
    core_cycles(300);
    retrain(2'b01, 0);
    core_cycles(300);
    retrain(2'b10, 1);
    core_cycles(300);
    retrain(2'b10, 0);
    core_cycles(300);
    retrain(2'b11, 1);
    core_cycles(300);
    retrain(2'b11, 0);
    core_cycles(300);
    retrain_in_replay(HOST, 0);
    core_cycles(300);
    retrain_in_replay(OPT, 1);
    core_cycles(300);
    for (int hop = 0; hop < 2; hop++) begin
      retrain_after_loss(hop, 0, hop == HOST);
      core_cycles(300);
      retrain_after_loss(hop, 1, hop != HOST);
      core_cycles(300);
    end
    retrain_after_idle_loss(OPT, 0);
    retrain_after_idle_loss(HOST, 1);
    send_unlimited();
    core_cycles(500);
    stop_sources();
    wait_quiet();
    check_delivery();
    check_hops(2'd1, 2'd1);
  endtask

  // ==========================================================================
  // Test: each reset alone in mid-traffic
  // ==========================================================================
  // A long core reset lasts five clk_sb periods. The short ones last three
  // clk_core cycles, and start one more clk_core cycle after a clk_sb rising
  // edge each time, so that some of them fall between two clk_sb edges. Two
  // more last one cycle, the shortest that the pin may be low.
  localparam int CORE_RESET_CYCLES  = 27;
  localparam int SHORT_RESET_CYCLES = 3;
  localparam int SHORT_RESET_PHASES = 6;

  // Second core resets, in clk_core cycles after the sideband ports are held
  // by the first. The core domain enters reset about 18 cycles after that,
  // and the request drops 32 cycles after it runs again, so the sideband side
  // is let go at about 66 cycles, and the answer is seen at the core side
  // until about 75.
  localparam int DOUBLE_RESET_FIRST = 4;
  localparam int DOUBLE_RESET_LAST  = 100;
  localparam int DOUBLE_RESET_STEP  = 4;

  // Beats forced onto both receive ports from the first cycle after the pin
  // rises, on into the cycles in which the hops are in init.
  localparam int INIT_BEATS = CORE_RESET_EDGES + 9;

  // After a core reset the adapter sends LINK_INIT_REQ and then PEER_STATE
  // once on each side, because the core reset also resets the sideband
  // FIFOs. With held set the link managers hold back their answer, and both
  // hops must stay in init until it is let go. in_flight tells whether a far
  // end's flits were still in the channel when its link manager reset it,
  // so that they reach the adapter in init and only the drain keeps them out
  // of the new link.
  task automatic link_init_after_reset(int requests [2], int peers [2], bit held, output bit in_flight,
                                       input int resets = 1);
    bit seen [2];
    seen      = '{0, 0};
    in_flight = 0;
    for (int i = 0; i < 20000 && !(seen[HOST] && seen[OPT]); i++) begin
      @(posedge clk_core);
      for (int side = 0; side < 2; side++)
        if (!seen[side] && manager_status[side].init_requests != requests[side]) begin
          seen[side] = 1;
          if (!to_dut_status[side].empty) in_flight = 1;
        end
    end
    for (int side = 0; side < 2; side++)
      if (!seen[side]) fail($sformatf("no LINK_INIT_REQ on the %s side after the core reset", side_name(side)));
    monitor_on = 1;

    // PEER_STATE follows within a few clk_sb cycles, well ahead of the
    // earliest answer after the drain, and reports the other hop in init.
    core_cycles(30);
    if (held) begin
      core_cycles(70);
      check_hops(2'd0, 2'd0);
    end
    for (int side = 0; side < 2; side++) begin
      int new_requests;
      int new_peers;
      new_requests = manager_status[side].init_requests - requests[side];
      new_peers    = manager_status[side].peer_messages - peers[side];
      if (new_requests < 1 || new_requests > resets)
        fail($sformatf("%0d LINK_INIT_REQ on the %s side after %0d core resets, 1 to %0d expected",
                       new_requests, side_name(side), resets, resets));
      if (new_peers < 1 || new_peers > resets || manager_status[side].peer_state != 0)
        fail($sformatf("%0d PEER_STATE on the %s side after %0d core resets, last %0d, 1 to %0d showing no retrain expected",
                       new_peers, side_name(side), resets, manager_status[side].peer_state, resets));
      manager_control[side].hold_answer = 0;
    end
    wait_link_up();
  endtask

  // A core reset loses what the adapter holds, so each sink accepts one gap
  // in its flit numbers until the link is up again.
  task automatic core_reset(bit write_access, output bit in_flight);
    int          requests [2];
    int          peers    [2];
    logic [31:0] value;
    for (int side = 0; side < 2; side++) begin
      requests[side] = manager_status[side].init_requests;
      peers[side]    = manager_status[side].peer_messages;
      far_control[side].allow_gap = 1;
      manager_control[side].fillers  += 3;
    end
    core_edge();
    monitor_on = 0;
    rst_core_n = 0;
    core_cycles(CORE_RESET_CYCLES);

    // Register, sideband and link accesses in the first cycle after the pin
    // rises. The link managers' messages wait on their ports through the reset.
    cfg_edge();
    rst_core_n = 1;
    force_beat[HOST] = 1;
    force_beat[OPT]  = 1;
    fork
      begin
        if (write_access) axil.write(REG_CTRL, 32'h0000_0033, 4'hF, 0, 1);
        else axil.read(REG_CTRL, value, 1);
      end
      begin
        core_cycles(INIT_BEATS);
        core_edge();
        force_beat[HOST] = 0;
        force_beat[OPT]  = 0;
      end
    join

    link_init_after_reset(requests, peers, 0, in_flight);
    if (!write_access && value != 32'h0000_0055)
      fail($sformatf("CTRL reads %h after the core reset, 00000055 expected", value));
    for (int side = 0; side < 2; side++) far_control[side].allow_gap = 0;
  endtask

  // The phase counts clk_core cycles from a clk_sb rising edge to the cycle
  // in which the pin falls. The core domain is in reset CORE_RESET_EDGES
  // edges after the pin register, for as many cycles as the pin was low.
  task automatic short_core_reset(int phase, int length, ref int between);
    int          requests [2];
    int          peers    [2];
    logic [31:0] kept     [2];
    real         reset_from;
    int          rises;
    bit          in_flight;
    for (int side = 0; side < 2; side++) begin
      requests[side] = manager_status[side].init_requests;
      peers[side]    = manager_status[side].peer_messages;
      far_control[side].allow_gap = 1;
      manager_control[side].hold_answer = 1;
    end
    sb_edge();
    repeat (phase) core_edge();
    monitor_on = 0;
    rst_core_n = 0;
    reset_from = $realtime - SKEW_NS + CORE_RESET_EDGES * period_ns;
    repeat (length) core_edge();
    rst_core_n = 1;
    core_cycles(CORE_RESET_EDGES + length);

    rises = 0;
    foreach (sb_rises[i])
      if (sb_rises[i] > reset_from && sb_rises[i] < reset_from + length * period_ns) rises++;
    if (rises == 0) between++;
    if (trace) note($sformatf("core reset of %0d cycles at phase %0d: %0d clk_sb rising edges inside", length, phase, rises));

    link_init_after_reset(requests, peers, 1, in_flight);
    if (!in_flight)
      fail($sformatf("no flit in flight toward the adapter at the core reset of %0d cycles at phase %0d", length, phase));
    for (int side = 0; side < 2; side++) begin
      far_control[side].allow_gap = 0;
      kept[side] = far_status[side].kept;
    end
    core_cycles(600);
    for (int side = 0; side < 2; side++)
      if (far_status[side].kept == kept[side])
        fail($sformatf("no flit reached the %s far end after the core reset of %0d cycles at phase %0d",
                       side_name(side), length, phase));
  endtask

  // ==========================================================================
  // Core resets that meet an earlier reset or an initialization
  // ==========================================================================
  function automatic bit sb_ports_held();
    return !dut_sb_host_in_ready && !dut_sb_opt_in_ready;
  endfunction

  task automatic wait_sb_held();
    for (int i = 0; i < 100 && !sb_ports_held(); i++) sb_edge();
    if (!sb_ports_held()) fail("the sideband ports stayed ready through a core reset");
  endtask

  task automatic wait_requests(int requests [2], int count);
    for (int i = 0; i < 20000 && (manager_status[HOST].init_requests < requests[HOST] + count
                                  || manager_status[OPT].init_requests < requests[OPT] + count); i++)
      @(posedge clk_core);
    for (int side = 0; side < 2; side++)
      if (manager_status[side].init_requests < requests[side] + count)
        fail($sformatf("%0d LINK_INIT_REQ on the %s side, %0d expected", manager_status[side].init_requests - requests[side],
                       side_name(side), count));
  endtask

  task automatic pulse_core_reset(int length);
    monitor_on = 0;
    rst_core_n = 0;
    repeat (length) core_edge();
    rst_core_n = 1;
  endtask

  // A second core reset of one cycle comes delay cycles after the first has
  // held the sideband ports, which sweeps it over the time in which the
  // sideband side's answer to the first can still be seen at the core side.
  // Each link manager puts a LINK_INIT_DONE for the request it answered
  // last on its port as soon as the ports are held, so the port takes it as
  // soon as the sideband side is let go. Every core reset must reset the
  // sideband side again, so that message is lost, and both hops wait in init
  // for the answers to the new requests.
  // Per side, the clk_sb edge at which the port took the first LINK_INIT_DONE
  // since answer_taken was cleared, and that of the last fall of its ready.
  longint answer_taken [2] = '{default: -1};
  longint ready_fell   [2] = '{default: -1};
  bit     ready_before [2] = '{default: 0};

  always @(posedge clk_sb) begin
    #(SKEW_NS);
    for (int side = 0; side < 2; side++) begin
      logic        valid;
      logic        ready;
      logic [31:0] data;
      valid = side == HOST ? sb_host_in_valid : sb_opt_in_valid;
      ready = side == HOST ? dut_sb_host_in_ready : dut_sb_opt_in_ready;
      data  = side == HOST ? sb_host_in_data : sb_opt_in_data;
      if (valid && ready && data[31:24] == OP_INIT_DONE && answer_taken[side] < 0) answer_taken[side] = sb_cycle + 1;
      if (ready_before[side] && !ready) ready_fell[side] = sb_cycle;
      ready_before[side] = ready;
    end
  end

  task automatic double_core_reset(int delay, ref int between);
    int     requests [2];
    int     peers    [2];
    bit     in_flight;
    longint second;
    for (int side = 0; side < 2; side++) begin
      requests[side] = manager_status[side].init_requests;
      peers[side]    = manager_status[side].peer_messages;
      far_control[side].allow_gap = 1;
      manager_control[side].hold_answer = 1;
    end
    core_edge();
    pulse_core_reset(SHORT_RESET_CYCLES);
    wait_sb_held();
    for (int side = 0; side < 2; side++) begin
      answer_taken[side] = -1;
      manager_control[side].answers++;
    end
    repeat (delay) core_edge();
    second = sb_cycle;
    pulse_core_reset(1);
    link_init_after_reset(requests, peers, 1, in_flight, 2);
    for (int side = 0; side < 2; side++) begin
      far_control[side].allow_gap = 0;
      if (answer_taken[side] > second && ready_fell[side] >= answer_taken[side]) between++;
      if (trace) note($sformatf("second core reset at clk_sb %0d, %0d after the first: %s port took LINK_INIT_DONE at %0d, ready fell at %0d",
                                second, delay, side_name(side), answer_taken[side], ready_fell[side]));
    end
  endtask

  // A core reset during an initialization. The link managers hold their
  // answers to the requests of the first core reset, and a second core reset
  // comes while they wait. Without after, each link manager then ends its
  // initialization at once and answers the old request, and the answer waits
  // on the port until the sideband side is let go, ahead of the new request.
  // With after, the answer to the old request is sent when the new request
  // arrives. Either answer must be discarded, and both hops wait in init for
  // the answers to the new requests.
  task automatic reset_during_init(bit after);
    int requests [2];
    int peers    [2];
    int taken    [2];
    int stale    [2];
    bit in_flight;
    for (int side = 0; side < 2; side++) begin
      requests[side] = manager_status[side].init_requests;
      peers[side]    = manager_status[side].peer_messages;
      stale[side]    = manager_status[side].stale_sent;
      far_control[side].allow_gap = 1;
      manager_control[side].hold_answer   = 1;
      manager_control[side].stale_answers = after;
    end
    core_edge();
    pulse_core_reset(SHORT_RESET_CYCLES);
    wait_requests(requests, 1);
    core_cycles(40);

    for (int side = 0; side < 2; side++) begin
      requests[side] = manager_status[side].init_requests;
      peers[side]    = manager_status[side].peer_messages;
      taken[side]    = manager_status[side].messages_sent;
    end
    core_edge();
    pulse_core_reset(SHORT_RESET_CYCLES);
    if (!after) begin
      wait_sb_held();
      for (int side = 0; side < 2; side++) manager_control[side].answers++;
    end
    wait_requests(requests, 1);
    for (int side = 0; side < 2; side++) begin
      if (!after && manager_status[side].messages_sent == taken[side])
        fail($sformatf("the old answer on the %s side did not leave ahead of the new request", side_name(side)));
      if (after && manager_status[side].stale_sent == stale[side])
        fail($sformatf("no old answer on the %s side after the new request", side_name(side)));
    end
    link_init_after_reset(requests, peers, 1, in_flight);
    for (int side = 0; side < 2; side++) begin
      far_control[side].allow_gap = 0;
      manager_control[side].stale_answers = 0;
    end
  endtask

  // ==========================================================================
  // Core reset with clk_sb stopped
  // ==========================================================================
  // clk_sb stops with a LINK_INIT_DONE for the last request waiting on each
  // inbound port, and a core reset comes and goes while it is stopped. The
  // core domain enters and leaves reset on time, but the core side of each
  // sideband FIFO stays in reset until its request drops, which takes the
  // answer from the sideband side. When the clock runs again the port takes
  // the waiting message at the first edge, before the sideband side has seen
  // the request, so the message is lost in the FIFO reset. Each side must then
  // send LINK_INIT_REQ with the next number and PEER_STATE, once each and in
  // that order, and both hops wait in init for the answers to them. The
  // outbound ports are empty as the clock stops.
  //
  // With in_init the hops are in init for a core reset just before, and the
  // waiting message is the link manager's first answer to its request.
  // Otherwise the hops are up under traffic and it repeats the last answer.
  localparam int SB_STOP_LEAD  = 10;
  localparam int SB_STOP_AFTER = 200;

  task automatic core_reset_sb_stopped(bit in_init);
    int          requests [2];
    int          peers    [2];
    int          sent     [2];
    logic [31:0] answers  [2];
    logic [31:0] kept     [2];
    logic [31:0] value;
    longint      stopped_at;
    longint      fell;
    bit          seen     [2];
    bit          in_flight;
    for (int side = 0; side < 2; side++) begin
      far_control[side].allow_gap = 1;
      manager_control[side].hold_answer = 1;
    end

    // hops in init with the requests unanswered
    if (in_init) begin
      for (int side = 0; side < 2; side++) requests[side] = manager_status[side].init_requests;
      core_edge();
      pulse_core_reset(SHORT_RESET_CYCLES);
      wait_requests(requests, 1);
      monitor_on = 1;
      core_cycles(40);
    end else begin
      read_counter(0, value);
      if (value == 0) fail("COUNTER0 is zero before the core reset with clk_sb stopped");
    end

    // stop with the answers on the ports
    for (int side = 0; side < 2; side++) begin
      requests[side] = manager_status[side].init_requests;
      peers[side]    = manager_status[side].peer_messages;
      sent[side]     = manager_status[side].messages_sent;
      answers[side]  = {OP_INIT_DONE, 16'h0, manager_status[side].last_request};
      manager_control[side].answers++;
    end
    sb_edge();
    if (!sb_host_in_valid || sb_host_in_data != answers[HOST] || !sb_opt_in_valid || sb_opt_in_data != answers[OPT])
      fail($sformatf("LINK_INIT_DONE not waiting on the ports as clk_sb stops: %b %h and %b %h", sb_host_in_valid,
                     sb_host_in_data, sb_opt_in_valid, sb_opt_in_data));
    if (dut_sb_host_out_valid || dut_sb_opt_out_valid)
      fail($sformatf("messages on the outbound ports as clk_sb stops: %h and %h", dut_sb_host_out_data,
                     dut_sb_opt_out_data));
    sb_stopped = 1;
    @(negedge clk_sb);
    stopped_at = sb_cycle;

    // Core reset. A read issued once the core domain is in reset is taken
    // when it runs again, while the clock is still stopped.
    core_cycles(SB_STOP_LEAD);
    core_edge();
    fell = cycle;
    monitor_on = 0;
    rst_core_n = 0;
    repeat (SHORT_RESET_CYCLES) core_edge();
    rst_core_n = 1;
    wait_core_cycle(fell + 1 + CORE_RESET_EDGES);
    axil.read(REG_COUNTER0, value);
    if (value != 0) fail($sformatf("COUNTER0 reads %h after a core reset with clk_sb stopped", value));
    check_hops(2'd0, 2'd0);
    wait_core_cycle(pin_rose_cycle + 1 + CORE_RESET_EDGES + SB_STOP_AFTER);
    if (sb_cycle != stopped_at) fail("clk_sb ran while it was stopped");

    // The port takes the answer at the first edge and closes by the third
    // (the fourth with late synchronizers).
    sb_stopped = 0;
    sb_edge();
    for (int side = 0; side < 2; side++)
      if (manager_status[side].messages_sent != sent[side] + 1)
        fail($sformatf("the %s port did not take LINK_INIT_DONE at the first clk_sb edge after the stop",
                       side_name(side)));
    repeat (SB_LAST_EDGE - 1 + (sync_late ? 1 : 0)) sb_edge();
    if (dut_sb_host_in_ready || dut_sb_opt_in_ready)
      fail($sformatf("sideband ports ready at the %0d. clk_sb edge after the stop: %b and %b",
                     SB_LAST_EDGE + 1 + (sync_late ? 1 : 0), dut_sb_host_in_ready, dut_sb_opt_in_ready));

    // LINK_INIT_REQ ahead of PEER_STATE on each side
    seen = '{0, 0};
    for (int i = 0; i < 20000 && !(seen[HOST] && seen[OPT]); i++) begin
      @(posedge clk_core);
      for (int side = 0; side < 2; side++) begin
        if (!seen[side] && manager_status[side].peer_messages != peers[side])
          fail($sformatf("PEER_STATE ahead of LINK_INIT_REQ on the %s side after a core reset with clk_sb stopped",
                         side_name(side)));
        if (manager_status[side].init_requests != requests[side]) seen[side] = 1;
      end
    end
    link_init_after_reset(requests, peers, 1, in_flight);

    for (int side = 0; side < 2; side++) begin
      far_control[side].allow_gap = 0;
      kept[side] = far_status[side].kept;
    end
    core_cycles(600);
    for (int side = 0; side < 2; side++)
      if (far_status[side].kept == kept[side])
        fail($sformatf("no flit reached the %s far end after the core reset with clk_sb stopped", side_name(side)));
  endtask

  // Before the first long core reset every event counter but the timeouts is
  // made non-zero, and each must read zero after it while the link carries
  // clean traffic.
  task automatic test_reset_core();
    logic [31:0] value;
    int          between;
    bit          in_flight;
    set_timeout(8'h55);
    send_unlimited();
    for (int side = 0; side < 2; side++) manager_control[side].stream = 1;
    core_cycles(300);

    // short core resets against every phase of clk_sb
    between = 0;
    for (int phase = 0; phase < SHORT_RESET_PHASES; phase++) begin
      short_core_reset(phase, SHORT_RESET_CYCLES, between);
      core_cycles(200);
    end
    note($sformatf("%0d of %0d short core resets fell between two clk_sb rising edges", between, SHORT_RESET_PHASES));
    if (between == 0) fail("no short core reset fell between two clk_sb rising edges");
    short_core_reset(0, 1, between);
    core_cycles(200);
    short_core_reset(3, 1, between);
    core_cycles(200);

    // second core resets against the first one's answer, and core resets
    // during an initialization with an answer to the old request
    between = 0;
    for (int delay = DOUBLE_RESET_FIRST; delay <= DOUBLE_RESET_LAST; delay += DOUBLE_RESET_STEP) begin
      double_core_reset(delay, between);
      core_cycles(100);
    end
    note($sformatf("%0d LINK_INIT_DONE taken between two core resets", between));
    if (between == 0) fail("no LINK_INIT_DONE was taken between two core resets");
    reset_during_init(0);
    core_cycles(200);
    reset_during_init(1);
    core_cycles(300);

    // core resets with clk_sb stopped, in init and under traffic
    core_reset_sb_stopped(1);
    core_cycles(200);
    core_reset_sb_stopped(0);
    core_cycles(300);

    // long core resets with every error counter non-zero
    for (int side = 0; side < 2; side++) begin
      to_dut_control[side].corrupt_payload++;
      from_dut_control[side].corrupt_payload++;
    end
    core_cycles(300);
    for (int index = 0; index < 16; index++) begin
      read_counter(index, value);
      if (value == 0 && index % 8 != 6)
        fail($sformatf("COUNTER%0d is zero before the core reset", index));
    end
    core_reset(0, in_flight);
    if (!in_flight) fail("no flit in flight toward the adapter at the core reset");
    core_cycles(1000);
    for (int index = 0; index < 16; index++)
      if (index % 8 != 0 && index % 8 != 7) expect_counter(index, 0, "error event after the core reset");

    // again during a retrain of the optical hop, which the link manager
    // reports again once the hop is initialized
    to_dut_control[OPT].down   = 1;
    from_dut_control[OPT].down = 1;
    far_control[OPT].hold      = 1;
    manager_control[OPT].retraining = 1;
    wait_peer(HOST, 1);
    core_cycles(100);
    core_reset(1, in_flight);
    wait_peer(HOST, 1);
    check_hops(2'd1, 2'd2);
    core_cycles(200);
    to_dut_control[OPT].down   = 0;
    from_dut_control[OPT].down = 0;
    far_control[OPT].hold      = 0;
    far_control[OPT].retrain_ends++;
    core_cycles(100);
    manager_control[OPT].retraining = 0;
    wait_peer(HOST, 0);
    core_cycles(1000);
    stop_sources();
    wait_quiet();
    check_delivery();
    for (int side = 0; side < 2; side++) manager_control[side].stream = 0;
    note($sformatf("%0d core resets with messages held on the sideband ports, first clk_sb edge in %0d of 22 quarter-cycle steps after the reset request",
                   closed_checks, count_phases()));
    if (closed_checks < 30) fail($sformatf("only %0d core resets checked for closed ports", closed_checks));
  endtask

  task automatic cfg_reset(bit write_access, logic [31:0] expected);
    logic [31:0] value;
    cfg_edge();
    rst_cfg_n = 0;
    repeat (5) cfg_edge();
    rst_cfg_n = 1;
    if (write_access) axil.write(REG_CTRL, expected, 4'hF, 0, 1);
    else axil.read(REG_CTRL, value, 1);
    if (write_access) axil.read(REG_CTRL, value);
    if (value != expected) fail($sformatf("CTRL reads %h after the register reset, %h expected", value, expected));
  endtask

  task automatic test_reset_cfg();
    logic [31:0] kept_before;
    logic [31:0] kept_after;
    set_timeout(8'h40);
    send_unlimited();
    core_cycles(500);
    read_counter(0, kept_before);
    cfg_reset(0, CTRL_RESET);
    far_control[HOST].timeout = 8'd31;
    far_control[OPT].timeout  = 8'd31;
    core_cycles(300);
    cfg_reset(1, 32'h0000_0022);
    read_counter(0, kept_after);
    if (kept_after < kept_before) fail("a register reset changed the counters");
    core_cycles(500);
    stop_sources();
    wait_quiet();
    check_delivery();
  endtask

  task automatic sb_reset();
    sb_edge();
    rst_sb_n = 0;
    repeat (4) sb_edge();
    rst_sb_n = 1;
  endtask

  // ==========================================================================
  // Sideband reset during an initialization, and power-on
  // ==========================================================================
  // Core resets bring a request numbered 2 or more, and a sideband reset
  // comes while the link managers hold their answers to it. They drop that
  // initialization, as they must, and each sends the answer to it all the
  // same. The adapter sends LINK_INIT_REQ again, numbered 1, and must
  // discard the old answer, whose number differs.
  task automatic sb_reset_during_init();
    int requests [2];
    int stale    [2];
    bit in_flight;
    for (int round = 0; round < 3 && manager_status[HOST].last_request < 2; round++) begin
      for (int side = 0; side < 2; side++) begin
        requests[side] = manager_status[side].init_requests;
        far_control[side].allow_gap = 1;
        manager_control[side].hold_answer = 1;
      end
      core_edge();
      pulse_core_reset(SHORT_RESET_CYCLES);
      wait_requests(requests, 1);
      monitor_on = 1;
      if (manager_status[HOST].last_request < 2) begin
        for (int side = 0; side < 2; side++) manager_control[side].hold_answer = 0;
        wait_link_up();
        core_cycles(200);
      end
    end
    for (int side = 0; side < 2; side++)
      if (manager_status[side].last_request < 2)
        fail($sformatf("request number %0d on the %s side, 2 or more needed", manager_status[side].last_request,
                       side_name(side)));
    core_cycles(40);

    for (int side = 0; side < 2; side++) begin
      requests[side] = manager_status[side].init_requests;
      stale[side]    = manager_status[side].stale_sent;
    end
    sb_reset();
    for (int side = 0; side < 2; side++) manager_control[side].answers++;
    wait_requests(requests, 1);
    for (int side = 0; side < 2; side++)
      if (manager_status[side].stale_sent == stale[side])
        fail($sformatf("no old answer on the %s side after the sideband reset", side_name(side)));
    core_cycles(100);
    check_hops(2'd0, 2'd0);
    for (int side = 0; side < 2; side++) manager_control[side].hold_answer = 0;
    wait_link_up();
    for (int side = 0; side < 2; side++) far_control[side].allow_gap = 0;
  endtask

  // All three resets, as at power-on, with the core and register pins
  // rising skew_ns after the sideband pin, or ahead of it when negative. A
  // pin that rises within 30 ps of a clock edge is moved to the next
  // clk_sb cycle, so that no edge meets it in one time step.
  function automatic bit near_edge(real at, real period);
    real phase;
    phase = at - period * $floor(at / period);
    return phase < 0.03 || period - phase < 0.03;
  endfunction

  task automatic power_on(real skew_ns);
    int     requests [2];
    int     peers    [2];
    logic [31:0] kept [2];
    real    sb_delay;
    real    core_delay;
    bit     in_flight;
    for (int side = 0; side < 2; side++) begin
      requests[side] = manager_status[side].init_requests;
      peers[side]    = manager_status[side].peer_messages;
      far_control[side].allow_gap = 1;
    end
    sb_edge();
    monitor_on = 0;
    rst_core_n = 0;
    rst_cfg_n  = 0;
    rst_sb_n   = 0;
    repeat (6) sb_edge();

    sb_delay   = skew_ns < 0 ? -skew_ns : 0.0;
    core_delay = skew_ns > 0 ? skew_ns : 0.0;
    while (near_edge($realtime + core_delay, period_ns / 2.0)
           || near_edge($realtime + sb_delay - 1.3, SB_PERIOD_NS / 2.0))
      sb_edge();
    fork
      begin #(sb_delay); rst_sb_n = 1; end
      begin #(core_delay); rst_core_n = 1; rst_cfg_n = 1; end
    join

    link_init_after_reset(requests, peers, 0, in_flight);
    for (int side = 0; side < 2; side++) begin
      if (manager_status[side].last_request != 1)
        fail($sformatf("LINK_INIT_REQ number %0d on the %s side after power-on, 1 expected",
                       manager_status[side].last_request, side_name(side)));
      far_control[side].allow_gap = 0;
      kept[side] = far_status[side].kept;
    end
    core_cycles(500);
    for (int side = 0; side < 2; side++)
      if (far_status[side].kept == kept[side])
        fail($sformatf("no flit reached the %s far end after power-on with the core pin %.1f ns after the sideband pin",
                       side_name(side), skew_ns));
  endtask

  localparam int  POWER_ON_RUNS = 10;
  localparam real POWER_ON_SKEW [POWER_ON_RUNS] = '{0.0, -1.0, 1.0, -2.0, 2.0, -5.0, 5.0, -10.0, 10.0, 15.0};

  task automatic test_reset_sb();
    int messages [2];
    send_unlimited();
    core_cycles(300);

    // during sideband traffic and a retrain of the optical hop
    to_dut_control[OPT].down   = 1;
    from_dut_control[OPT].down = 1;
    far_control[OPT].hold      = 1;
    manager_control[OPT].retraining = 1;
    wait_peer(HOST, 1);
    for (int side = 0; side < 2; side++) begin
      manager_control[side].fillers += 6;
      messages[side] = manager_status[side].peer_messages;
    end
    core_cycles(20);
    sb_reset();

    // the adapter sends each side's state message again
    for (int i = 0; i < 3000 && (manager_status[HOST].peer_messages == messages[HOST]
                                 || manager_status[OPT].peer_messages == messages[OPT]); i++)
      @(posedge clk_core);
    for (int side = 0; side < 2; side++)
      if (manager_status[side].peer_messages == messages[side])
        fail($sformatf("no PEER_STATE on the %s side after the sideband reset", side_name(side)));
    if (manager_status[HOST].peer_state != 1 || manager_status[OPT].peer_state != 0)
      fail("PEER_STATE after the sideband reset does not match the hop states");
    check_hops(2'd1, 2'd2);

    to_dut_control[OPT].down   = 0;
    from_dut_control[OPT].down = 0;
    manager_control[OPT].retraining = 0;
    core_cycles(150);
    far_control[OPT].hold = 0;
    far_control[OPT].retrain_ends++;
    wait_peer(HOST, 0);
    core_cycles(300);

    // With the sideband idle, three times. Two retrains of both hops ahead
    // of each reset leave a retrain start in every other entry of each
    // inbound FIFO, and in the entry that the next message will take. A side
    // that reads that entry again after the pointer reset starts a retrain
    // that no report asked for.
    for (int round = 0; round < 3; round++) begin
      retrain(2'b11, 0);
      core_cycles(100);
      retrain(2'b11, 1);
      core_cycles(600);
      sb_reset();
      core_cycles(600);
      check_hops(2'd1, 2'd1);
    end

    // a sideband reset during an initialization, then power-on with the
    // core and sideband pins rising together and at skews either way
    sb_reset_during_init();
    core_cycles(300);
    foreach (POWER_ON_SKEW[i]) begin
      power_on(POWER_ON_SKEW[i]);
      core_cycles(100);
    end
    stop_sources();
    wait_quiet();
    check_delivery();
  endtask

  // ==========================================================================
  // Core resets with requests held on every AXI4-Lite channel
  // ==========================================================================
  // A read of COUNTER0 and a write of COUNT_CLEAR are held on the port
  // across the start of a core reset, and over six offsets the edge that
  // samples the pin meets both phases of clk_cfg and every point of the
  // held requests' three-cycle rhythm. The standing check above fails on a
  // handshake once the core domain is in reset. After the reset, each
  // channel must take its request at the end of the first clk_cfg cycle
  // that starts after a clk_core cycle out of reset, and the read must
  // return zero, as the counters were reset and the hops are in init.
  localparam int HELD_RESET_CYCLES  = 4;
  localparam int HELD_RESET_OFFSETS = 6;

  task automatic core_reset_held_requests(int offset);
    int     requests [2];
    int     peers    [2];
    bit     in_flight;
    bit     held_done;
    real    left_at;
    real    expected;
    real    taken [3];
    for (int side = 0; side < 2; side++) begin
      requests[side] = manager_status[side].init_requests;
      peers[side]    = manager_status[side].peer_messages;
      far_control[side].allow_gap = 1;
    end
    cfg_edge();
    held_done = 0;
    fork
      begin
        axil.hold_requests(REG_COUNTER0, REG_COUNT_CLEAR, 32'h0);
        held_done = 1;
      end
    join_none
    repeat (12 + offset) core_edge();
    monitor_on = 0;
    rst_core_n = 0;
    repeat (HELD_RESET_CYCLES) core_edge();
    rst_core_n = 1;

    // The core domain runs again from the edge CORE_RESET_EDGES after the
    // one that samples the pin high, and the port takes the held requests
    // at the first clk_cfg edge from then on.
    repeat (CORE_RESET_EDGES) @(posedge clk_core);
    left_at = $realtime + period_ns;
    #(SKEW_NS);
    expected = left_at + (clk_cfg ? period_ns : 0.0);
    taken    = '{-1.0, -1.0, -1.0};
    for (int i = 0; i < 20 && (taken[0] < 0 || taken[1] < 0 || taken[2] < 0); i++) begin
      @(posedge clk_cfg);
      if (taken[0] < 0 && axil_arvalid && dut_axil_arready) taken[0] = $realtime;
      if (taken[1] < 0 && axil_awvalid && dut_axil_awready) taken[1] = $realtime;
      if (taken[2] < 0 && axil_wvalid && dut_axil_wready)   taken[2] = $realtime;
      #(SKEW_NS);
      if (taken[0] >= 0) axil.holding = 0;
    end
    axil.holding = 0;
    wait (held_done);
    if (trace)
      note($sformatf("held requests at offset %0d: taken %.2f, %.2f and %.2f ns after the core domain left reset, %.2f expected",
                     offset, taken[0] - left_at, taken[1] - left_at, taken[2] - left_at, expected - left_at));
    foreach (taken[i])
      if (taken[i] < 0 || taken[i] - expected > 0.01 || expected - taken[i] > 0.01)
        fail($sformatf("held %s request taken %.2f ns after the core domain left reset, %.2f ns expected (offset %0d)",
                       i == 0 ? "read address" : i == 1 ? "write address" : "write data",
                       taken[i] - left_at, expected - left_at, offset));
    if (axil.read_values[$] != 0)
      fail($sformatf("COUNTER0 reads %h in the first read after a core reset", axil.read_values[$]));
    axil.read_values.delete();

    link_init_after_reset(requests, peers, 0, in_flight);
    for (int side = 0; side < 2; side++) far_control[side].allow_gap = 0;
  endtask

  // ==========================================================================
  // Test: registers and access collisions
  // ==========================================================================
  task automatic test_registers();
    logic [31:0] value;
    logic [31:0] source [2];
    logic [31:0] sent   [2];
    logic [11:0] unmapped [6] = '{12'h010, 12'h014, 12'h03C, 12'h080, 12'h400, 12'hFFC};

    // every register after reset
    axil.read_expect(REG_ID, ID_VALUE, "ID");
    axil.read_expect(REG_CTRL, CTRL_RESET, "CTRL");
    axil.read_expect(REG_STATUS, 32'h0000_0005, "STATUS");
    axil.read(REG_COUNT_CLEAR, value);
    for (int index = 0; index < 16; index++)
      axil.read_expect(REG_COUNTER0 + 12'(4 * index), 0, "counter");
    foreach (unmapped[i]) axil.read_expect(unmapped[i], 0, "unmapped");
    axil.read_expect(12'h003, ID_VALUE, "ID at a byte address");
    axil.read_expect(12'h006, CTRL_RESET, "CTRL at a byte address");

    // CTRL fields, strobes and the order of address and data
    axil.write(REG_CTRL, 32'hFFFF_FFFF);
    axil.read_expect(REG_CTRL, 32'h0000_00FF, "CTRL after all ones");
    axil.write(REG_CTRL, 32'h1234_5678, 4'b0001);
    axil.read_expect(REG_CTRL, 32'h0000_0078, "CTRL after a byte-0 write");
    axil.write(REG_CTRL, 32'h0000_0100, 4'b0010);
    axil.write(REG_CTRL, 32'h0000_0011, 4'b0000);
    axil.read_expect(REG_CTRL, 32'h0000_0078, "CTRL after writes without its field");
    axil.write(REG_CTRL, 32'h0000_0021, 4'hF, 3);
    axil.read_expect(REG_CTRL, 32'h0000_0021, "CTRL, address first");
    axil.write(REG_CTRL, 32'h0000_0022, 4'hF, -3);
    axil.read_expect(REG_CTRL, 32'h0000_0022, "CTRL, data first");
    axil.write(12'h005, 32'h0000_0023, 4'hF, 1);
    axil.read_expect(REG_CTRL, 32'h0000_0023, "CTRL at a byte address");

    // read-only and unmapped words ignore writes
    axil.write(REG_ID, 32'h0);
    axil.write(REG_STATUS, 32'hFFFF_FFFF);
    axil.write(REG_COUNTER0 + 12'h00C, 32'h1234_5678);
    foreach (unmapped[i]) axil.write(unmapped[i], 32'hA5A5_A5A5);
    axil.read_expect(REG_ID, ID_VALUE, "ID after a write");
    axil.read_expect(REG_STATUS, 32'h0000_0005, "STATUS after a write");
    axil.read_expect(REG_COUNTER0 + 12'h00C, 0, "COUNTER3 after a write");
    foreach (unmapped[i]) axil.read_expect(unmapped[i], 0, "unmapped after a write");

    // read and write of one register at one edge: the read sees the old value
    axil.write_and_read(REG_CTRL, 32'h0000_0044, value);
    if (value != 32'h0000_0023) fail($sformatf("read at the edge of a write returned %h", value));
    axil.read_expect(REG_CTRL, 32'h0000_0044, "CTRL after the collision");
    axil.write_and_read(REG_STATUS, 32'h0, value);
    axil.write_and_read(REG_COUNT_CLEAR, 32'h0000_FFFF, value);

    // responses held back by the master
    axil.bready_delay = 3;
    axil.rready_delay = 2;
    axil.write(REG_CTRL, 32'h0000_001F);
    axil.read_expect(REG_CTRL, CTRL_RESET, "CTRL with slow responses");
    axil.read_expect(REG_ID, ID_VALUE, "ID with slow responses");
    axil.bready_delay = 0;
    axil.rready_delay = 0;

    // counters against the far ends' own counts after traffic with errors
    clear_counters();
    for (int side = 0; side < 2; side++) source[side] = far_status[side].source_index;
    send_more(HOST, 60);
    send_more(OPT, 60);
    core_cycles(200);
    for (int side = 0; side < 2; side++) begin
      to_dut_control[side].corrupt_payload++;
      from_dut_control[side].corrupt_payload++;
    end
    core_cycles(1200);
    wait_quiet();
    check_delivery();
    for (int side = 0; side < 2; side++) begin
      logic [31:0] kept;
      logic [31:0] transmissions;
      if (far_status[side].naks_sent == 0)
        fail($sformatf("%s far end sent no nak for the damaged flit", side_name(side)));
      kept          = far_status[side].source_index - source[side];
      transmissions = kept + far_status[side].sent_replayed;
      sent[side]    = far_status[1 - side].source_index - source[1 - side];
      expect_counter(8 * side,     kept, "flits kept");
      expect_counter(8 * side + 1, to_dut_status[side].damaged, "errors");
      expect_counter(8 * side + 2, transmissions - kept - to_dut_status[side].damaged, "discards");
      expect_counter(8 * side + 3, far_status[side].naks_sent, "naks received");
      expect_counter(8 * side + 4, far_status[side].naks_received, "naks sent");
      expect_counter(8 * side + 7, sent[side], "flits sent");
    end

    // counter events against clears at changing offsets
    send_unlimited();
    core_cycles(100);
    for (int step = 0; step < 12; step++) begin
      axil.write(REG_COUNT_CLEAR, 32'h0000_8181);
      repeat (step % 5) cfg_edge();
      read_counter(step % 2 ? 15 : 0, value);
    end
    stop_sources();
    wait_quiet();
    clear_counters();
    for (int index = 0; index < 16; index++) expect_counter(index, 0, "counter after a clear");
    axil.write(REG_COUNT_CLEAR, 32'h0000_0002);
    axil.read(REG_STATUS, value);

    // core resets with requests held on every channel, and the link
    // managers' messages held on the sideband ports
    for (int side = 0; side < 2; side++) manager_control[side].stream = 1;
    for (int offset = 0; offset < HELD_RESET_OFFSETS; offset++) begin
      core_reset_held_requests(offset);
      core_cycles(100);
    end
    for (int side = 0; side < 2; side++) manager_control[side].stream = 0;
    axil.read_expect(REG_CTRL, CTRL_RESET, "CTRL after the core resets");
  endtask

  // ==========================================================================
  // Test: sideband traffic
  // ==========================================================================
  // From the clk_sb edge at which hop's port takes a retrain report to the
  // edge from which PEER_STATE with the new state is on the other side's
  // port, with the sideband idle: the inbound crossing, the coordinator and
  // the outbound crossing.
  function automatic bit report_taken(int hop, bit state);
    logic        valid;
    logic        ready;
    logic [31:0] data;
    valid = hop == HOST ? sb_host_in_valid : sb_opt_in_valid;
    ready = hop == HOST ? dut_sb_host_in_ready : dut_sb_opt_in_ready;
    data  = hop == HOST ? sb_host_in_data : sb_opt_in_data;
    return valid && ready && data == {OP_HOP_STATE, 23'h0, state};
  endfunction

  function automatic bit peer_shown(int side, bit state);
    logic        valid;
    logic [31:0] data;
    valid = side == HOST ? dut_sb_host_out_valid : dut_sb_opt_out_valid;
    data  = side == HOST ? dut_sb_host_out_data : dut_sb_opt_out_data;
    return valid && data == {OP_PEER_STATE, 23'h0, state};
  endfunction

  task automatic report_latency(int hop, bit state, output int edges);
    longint taken;
    manager_control[hop].retraining = state;
    for (int i = 0; i < 100 && !report_taken(hop, state); i++) sb_edge();
    if (!report_taken(hop, state)) fail("the retrain report was not taken");
    taken = sb_cycle + 1;
    for (int i = 0; i < 100 && !peer_shown(1 - hop, state); i++) sb_edge();
    if (!peer_shown(1 - hop, state)) fail("no PEER_STATE after a retrain report");
    edges = int'(sb_cycle - taken);
  endtask

  task automatic test_sideband();
    int messages [2];
    int shortest;
    int longest;
    send_unlimited();
    core_cycles(200);

    // report to PEER_STATE, four times on each hop
    shortest = 1000;
    longest  = 0;
    for (int round = 0; round < 8; round++) begin
      int edges;
      report_latency(round % 2, round / 2 % 2 == 0, edges);
      if (edges < shortest) shortest = edges;
      if (edges > longest) longest = edges;
      core_cycles(60);
    end
    note($sformatf("retrain report to PEER_STATE: %0d to %0d clk_sb edges", shortest, longest));
    note($sformatf("FIGURE sideband_report_edges %0d", longest));

    // Bursts into both inbound FIFOs at once. The core side reads faster
    // than the sideband writes, so an inbound FIFO fills only while the core
    // is in reset, which the core reset run covers.
    for (int side = 0; side < 2; side++) begin
      messages[side] = manager_status[side].messages_sent;
      manager_control[side].fillers += 12;
    end
    core_cycles(400);
    for (int side = 0; side < 2; side++)
      if (manager_status[side].messages_sent != messages[side] + 12)
        fail($sformatf("%s link manager's messages were not all taken", side_name(side)));

    // Both outbound FIFOs held full while each hop retrains three times.
    // The reports that wait for room carry the state when they are written.
    for (int side = 0; side < 2; side++) begin
      messages[side] = manager_status[side].peer_messages;
      manager_control[side].out_stall = 1;
    end
    for (int round = 0; round < 6; round++) begin
      int hop;
      hop = round % 2;
      to_dut_control[hop].down   = 1;
      from_dut_control[hop].down = 1;
      far_control[hop].hold      = 1;
      manager_control[hop].retraining = 1;
      core_cycles(150);
      to_dut_control[hop].down   = 0;
      from_dut_control[hop].down = 0;
      far_control[hop].hold      = 0;
      far_control[hop].retrain_ends++;
      core_cycles(100);
      manager_control[hop].retraining = 0;
      core_cycles(150);
    end
    for (int side = 0; side < 2; side++) manager_control[side].out_stall = 0;
    core_cycles(300);
    for (int side = 0; side < 2; side++) begin
      if (manager_status[side].peer_messages < messages[side] + 4)
        fail($sformatf("only %0d PEER_STATE messages on the %s side",
                       manager_status[side].peer_messages - messages[side], side_name(side)));
      if (manager_status[side].peer_state != 0)
        fail($sformatf("last PEER_STATE on the %s side shows a retrain", side_name(side)));
    end

    // both sides' retrain reports at once, with fillers and stalls around them
    for (int side = 0; side < 2; side++) manager_control[side].fillers += 5;
    retrain(2'b11, 1);
    core_cycles(300);
    stop_sources();
    wait_quiet();
    check_delivery();
    check_hops(2'd1, 2'd1);
  endtask

  // ==========================================================================
  // Test: random mix of the events above under full traffic
  // ==========================================================================
  task automatic random_event();
    int          side;
    int          kind;
    logic [31:0] value;
    side = $urandom_range(1);
    kind = $urandom_range(13);
    case (kind)
      0:  to_dut_control[side].corrupt_payload++;
      1:  to_dut_control[side].corrupt_credit++;
      2:  from_dut_control[side].corrupt_payload++;
      3:  from_dut_control[side].corrupt_credit++;
      4:  begin
            to_dut_control[side].drop_payload++;
            from_dut_control[1 - side].drop_credit++;
          end
      5:  begin
            to_dut_control[side].cuts++;
            to_dut_control[1 - side].gaps++;
          end
      6:  begin
            to_dut_control[side].strays++;
            far_control[1 - side].bad_types++;
          end
      7:  begin
            from_dut_control[side].corrupt_payload++;
            to_dut_control[side].drop_nak++;
          end
      8:  begin
            far_control[side].drain_on = 0;
            core_cycles($urandom_range(400, 100));
            release_all(side);
          end
      9:  retrain(side == HOST ? 2'b01 : 2'b10, $urandom_range(1));
      10: retrain(2'b11, $urandom_range(1));
      11: begin
            cfg_edge();
            axil.write(REG_COUNT_CLEAR, $urandom & 32'h0000_FFFF);
            axil.read(REG_STATUS, value);
            read_counter($urandom_range(15), value);
          end
      12: begin
            manager_control[side].fillers += $urandom_range(6, 1);
            manager_control[side].out_stall = 1;
            core_cycles($urandom_range(60, 10));
            manager_control[side].out_stall = 0;
          end
      // A loss window may outlast every credit of its sender.
      default: begin
            bit toward_adapter;
            toward_adapter = $urandom_range(1);
            lose_all(side, toward_adapter, 1);
            core_cycles($urandom_range(900, 10));
            lose_all(side, toward_adapter, 0);
          end
    endcase
  endtask

  task automatic test_mixed();
    logic [7:0] timeout;
    timeout = $urandom_range(1) ? 8'd8 : 8'd31;
    set_timeout(timeout);
    send_unlimited();
    for (int event_count = 0; event_count < 60; event_count++) begin
      core_cycles($urandom_range(500, 100));
      random_event();
    end
    core_cycles(2000);
    stop_sources();
    wait_quiet();
    check_delivery();
    check_hops(2'd1, 2'd1);
  endtask

  // ==========================================================================
  // Test selection
  // ==========================================================================
  string test     = "workload";
  int    watchdog = 400000;

  initial begin
    int seed_value;
    seed_value = 1;
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed_value));
    void'($value$plusargs("mismatches=%d", mismatch_limit));
    void'($value$plusargs("watchdog=%d", watchdog));
    trace = $test$plusargs("trace");
    sync_late = $test$plusargs("sync_late");
    if (sync_late) note("synchronizers resolve late at random, no comparison with the model");
    seed = mix(seed_value);
    void'($urandom(seed_value));
    start();
    case (test)
      "workload":   test_workload();
      "latency":    test_latency();
      "crc":        test_crc();
      "lost":       test_lost();
      "retrain":    test_retrain();
      "reset_core": test_reset_core();
      "reset_cfg":  test_reset_cfg();
      "reset_sb":   test_reset_sb();
      "registers":  test_registers();
      "sideband":   test_sideband();
      "mixed":      test_mixed();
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
