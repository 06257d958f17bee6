// ============================================================================
// rta_ref.sv : cycle-exact reference model of the adapter
// ============================================================================
module rta_ref #(
  parameter int STAGING_ENTRIES = 6
) (
  // ---------------------------------------------------------------- clocks and resets
  input  logic         clk_core,
  input  logic         clk_cfg,
  input  logic         clk_sb,
  input  logic         rst_core_n,
  input  logic         rst_cfg_n,
  input  logic         rst_sb_n,

  // ---------------------------------------------------------------- host link, west
  input  logic         host_rx_valid,
  input  logic         host_rx_start,
  input  logic [255:0] host_rx_data,
  output logic         host_tx_valid,
  output logic         host_tx_start,
  output logic [255:0] host_tx_data,

  // ---------------------------------------------------------------- optical link, east
  input  logic         opt_rx_valid,
  input  logic         opt_rx_start,
  input  logic [255:0] opt_rx_data,
  output logic         opt_tx_valid,
  output logic         opt_tx_start,
  output logic [255:0] opt_tx_data,

  // ---------------------------------------------------------------- sideband, host side
  input  logic         sb_host_in_valid,
  output logic         sb_host_in_ready,
  input  logic [31:0]  sb_host_in_data,
  output logic         sb_host_out_valid,
  input  logic         sb_host_out_ready,
  output logic [31:0]  sb_host_out_data,

  // ---------------------------------------------------------------- sideband, optical side
  input  logic         sb_opt_in_valid,
  output logic         sb_opt_in_ready,
  input  logic [31:0]  sb_opt_in_data,
  output logic         sb_opt_out_valid,
  input  logic         sb_opt_out_ready,
  output logic [31:0]  sb_opt_out_data,

  // ---------------------------------------------------------------- AXI4-Lite
  input  logic         axil_awvalid,
  output logic         axil_awready,
  input  logic [11:0]  axil_awaddr,
  input  logic         axil_wvalid,
  output logic         axil_wready,
  input  logic [31:0]  axil_wdata,
  input  logic [3:0]   axil_wstrb,
  output logic         axil_bvalid,
  input  logic         axil_bready,
  output logic [1:0]   axil_bresp,
  input  logic         axil_arvalid,
  output logic         axil_arready,
  input  logic [11:0]  axil_araddr,
  output logic         axil_rvalid,
  input  logic         axil_rready,
  output logic [31:0]  axil_rdata,
  output logic [1:0]   axil_rresp,

  // ---------------------------------------------------------------- scan
  input  logic         scan_en,
  input  logic [11:0]  scan_in,
  output logic [11:0]  scan_out
);

  // ==========================================================================
  // Types and constants
  // ==========================================================================
  // Side 0 is the host side and side 1 the optical side. Buffer b is written by
  // the receiver of side b and read by the transmitter of the other side, and
  // the transmitter of side b carries the credit limit of buffer b.
  typedef logic [2047:0] flit_t;

  localparam logic [1:0] HOP_INIT     = 2'd0;
  localparam logic [1:0] HOP_UP       = 2'd1;
  localparam logic [1:0] HOP_RETRAIN  = 2'd2;

  localparam logic [1:0] TYPE_PAYLOAD = 2'b01;
  localparam logic [1:0] TYPE_CREDIT  = 2'b10;

  localparam int TRAILER = 7 * 256;

  typedef enum logic [2:0] {
    OUTCOME_NONE,
    OUTCOME_ERROR,
    OUTCOME_CREDIT,
    OUTCOME_KEPT,
    OUTCOME_AHEAD,
    OUTCOME_DUPLICATE
  } outcome_t;

  typedef enum logic [1:0] {
    GRANT_NONE,
    GRANT_REPLAY,
    GRANT_NEW,
    GRANT_CREDIT
  } grant_t;

  typedef struct packed {
    logic       valid;
    logic       sequenced;
    logic       keep;
    logic [7:0] tcount;
    flit_t      flit;
  } transfer_t;

  // ==========================================================================
  // Flit helpers
  // ==========================================================================
  function automatic logic [31:0] flit_crc(flit_t flit);
    logic [31:0] crc = 32'hFFFF_FFFF;
    for (int beat = 0; beat < 8; beat++) begin
      for (int bit_index = (beat == 7 ? 223 : 255); bit_index >= 0; bit_index--) begin
        logic feedback = crc[31] ^ flit[256 * beat + bit_index];
        crc = {crc[30:0], 1'b0} ^ (feedback ? 32'h04C1_1DB7 : 32'h0);
      end
    end
    return crc;
  endfunction

  function automatic flit_t with_header(flit_t flit, logic [1:0] kind, logic [7:0] seq, logic [7:0] tcount);
    flit[31:0] = {8'h00, tcount, seq, 6'h00, kind};
    return flit;
  endfunction

  function automatic flit_t with_trailer(flit_t flit, logic [7:0] ack, logic nak, logic [7:0] limit);
    flit[TRAILER + 192 +: 32] = {8'h00, limit, 7'h00, nak, ack};
    flit[TRAILER + 224 +: 32] = flit_crc(flit);
    return flit;
  endfunction

  // ==========================================================================
  // Resets
  // ==========================================================================
  // The core reset pin register is followed by 31 stages, so the core domain
  // is in reset at edges e32 to f31 when the pin register takes the low level
  // at e0 and the high level at f0. The FIFO reset request rises from the
  // pin register at e1, so the sideband sides close their ports and answer
  // before the core domain enters reset.
  localparam int CORE_STAGES = 32;

  logic                   core_reset;
  logic [CORE_STAGES-1:0] core_stage_reset;
  logic                   core_pipe_reset;
  logic                   core_reset_ahead;
  logic                   cfg_reset;
  logic                   sb_reset;
  logic                   core_request   = 1'b1;
  logic [4:0]             core_running   = '0;
  logic                   request_after  = 1'b1;
  logic [1:0]             request_at_sb  = 2'b11;
  logic                   sb_answer      = 1'b1;
  logic [1:0]             answer_at_core = 2'b11;
  logic                   sb_side_reset;
  logic                   sb_fifo_hold;
  logic                   core_fifo_hold;

  ref_reset_sync #(.STAGES(CORE_STAGES)) u_core_reset (
    .clock(clk_core), .reset_pin_n(rst_core_n), .in_reset(core_reset), .stage_reset(core_stage_reset));
  ref_reset_sync u_cfg_reset (.clock(clk_cfg), .reset_pin_n(rst_cfg_n), .in_reset(cfg_reset), .stage_reset());
  ref_reset_sync u_sb_reset  (.clock(clk_sb),  .reset_pin_n(rst_sb_n),  .in_reset(sb_reset),  .stage_reset());

  // Read at a clk_cfg edge, the last three stages tell whether the core
  // domain is in reset at that edge or at one of the two clk_core edges
  // after it, at which an access accepted at the edge touches it.
  assign core_pipe_reset  = |core_stage_reset;
  assign core_reset_ahead = |core_stage_reset[CORE_STAGES-1 -: 3];

  // FIFO reset request and answer. The request is raised while any stage
  // holds a reset and may drop from the 32nd cycle after the core domain's
  // reset, at the first answer seen, so that an answer from before it has
  // reached the core side.
  always @(posedge clk_core) begin
    if (core_pipe_reset) begin
      core_request <= 1'b1;
      core_running <= '0;
    end else begin
      if (core_running == 5'd31 && answer_at_core[1])
        core_request <= 1'b0;
      if (core_running != 5'd31)
        core_running <= core_running + 5'd1;
    end
    if (core_reset)
      request_after <= 1'b1;
    else if (!core_request)
      request_after <= 1'b0;
    answer_at_core <= {answer_at_core[0], sb_answer};
  end

  always @(posedge clk_sb) begin
    request_at_sb <= {request_at_sb[0], core_request};
    sb_answer     <= sb_side_reset;
  end

  // Each side clears its pointers while it knows the other side to be held:
  // the core side while it sees the answer, the sideband side while its
  // answer is up. The sideband side is held for that last answer cycle too,
  // so that no transfer meets the clear. Before the core domain enters
  // reset only the answer holds the core side, which therefore reads every
  // message taken before the sideband side closed its port.
  assign sb_side_reset  = sb_reset || request_at_sb[1];
  assign sb_fifo_hold   = sb_side_reset || sb_answer;
  assign core_fifo_hold = core_reset || answer_at_core[1] || (request_after && core_request);

  // ==========================================================================
  // Sideband
  // ==========================================================================
  logic [1:0]       inbound_valid;
  logic [1:0][31:0] inbound_data;
  logic [1:0]       outbound_valid;
  logic [1:0]       outbound_ready;
  logic [1:0][31:0] outbound_data;
  logic [1:0][1:0]  hop_state;
  logic [1:0]       retrain_end;

  logic [1:0]       inbound_keep;
  logic [1:0]       head_valid;
  logic [1:0]       head_take;
  logic [1:0][31:0] head_data;

  ref_sb_port u_host_port (
    .clock      (clk_sb),            .sb_reset   (sb_reset),          .side_reset (sb_side_reset),
    .in_valid   (sb_host_in_valid),  .in_data    (sb_host_in_data),   .in_keep    (inbound_keep[0]),
    .out_valid  (sb_host_out_valid), .out_ready  (sb_host_out_ready), .out_data   (sb_host_out_data),
    .head_valid (head_valid[0]),     .head_data  (head_data[0]),      .head_take  (head_take[0])
  );

  ref_sb_port u_opt_port (
    .clock      (clk_sb),            .sb_reset   (sb_reset),          .side_reset (sb_side_reset),
    .in_valid   (sb_opt_in_valid),   .in_data    (sb_opt_in_data),    .in_keep    (inbound_keep[1]),
    .out_valid  (sb_opt_out_valid),  .out_ready  (sb_opt_out_ready),  .out_data   (sb_opt_out_data),
    .head_valid (head_valid[1]),     .head_data  (head_data[1]),      .head_take  (head_take[1])
  );

  ref_sb_fifo u_host_in (
    .write_clock (clk_sb),           .write_hold  (sb_fifo_hold),      .write_clear (sb_answer),
    .write_valid (inbound_keep[0]),  .write_ready (sb_host_in_ready), .write_data (sb_host_in_data),
    .read_clock  (clk_core),         .read_hold   (core_fifo_hold),    .read_clear  (answer_at_core[1]),
    .read_valid  (inbound_valid[0]), .read_ready  (1'b1),             .read_data  (inbound_data[0])
  );

  ref_sb_fifo u_opt_in (
    .write_clock (clk_sb),           .write_hold  (sb_fifo_hold),      .write_clear (sb_answer),
    .write_valid (inbound_keep[1]),  .write_ready (sb_opt_in_ready),  .write_data (sb_opt_in_data),
    .read_clock  (clk_core),         .read_hold   (core_fifo_hold),    .read_clear  (answer_at_core[1]),
    .read_valid  (inbound_valid[1]), .read_ready  (1'b1),             .read_data  (inbound_data[1])
  );

  ref_sb_fifo u_host_out (
    .write_clock (clk_core),          .write_hold  (core_fifo_hold),    .write_clear (answer_at_core[1]),
    .write_valid (outbound_valid[0]), .write_ready (outbound_ready[0]), .write_data (outbound_data[0]),
    .read_clock  (clk_sb),            .read_hold   (sb_fifo_hold),      .read_clear  (sb_answer),
    .read_valid  (head_valid[0]),     .read_ready  (head_take[0]),      .read_data  (head_data[0])
  );

  ref_sb_fifo u_opt_out (
    .write_clock (clk_core),          .write_hold  (core_fifo_hold),    .write_clear (answer_at_core[1]),
    .write_valid (outbound_valid[1]), .write_ready (outbound_ready[1]), .write_data (outbound_data[1]),
    .read_clock  (clk_sb),            .read_hold   (sb_fifo_hold),      .read_clear  (sb_answer),
    .read_valid  (head_valid[1]),     .read_ready  (head_take[1]),      .read_data  (head_data[1])
  );

  ref_coord u_coord (
    .clock          (clk_core),
    .core_reset     (core_reset),
    .fifo_held      (core_fifo_hold),
    .inbound_valid  (inbound_valid),
    .inbound_data   (inbound_data),
    .outbound_ready (outbound_ready),
    .outbound_valid (outbound_valid),
    .outbound_data  (outbound_data),
    .hop_state      (hop_state),
    .retrain_end    (retrain_end)
  );

  // ==========================================================================
  // Registers
  // ==========================================================================
  logic [15:0][31:0] counter_view = '0;
  logic [1:0][4:0]   occupancy_view = '0;
  logic [1:0][5:0]   unacked_view = '0;
  logic [31:0]       status_view;
  logic [7:0]        timeout;
  logic [15:0]       count_clear;

  // The register block and the core process read each other's registers at
  // shared edges. clk_cfg must therefore rise in the same time step as clk_core,
  // ahead of that step's nonblocking updates, or the reads see the new values.
  assign status_view = {6'h00, unacked_view[1], unacked_view[0], occupancy_view[1], occupancy_view[0],
                        hop_state[1], hop_state[0]};

  ref_regs u_regs (
    .clock        (clk_cfg),
    .cfg_reset    (cfg_reset),
    .core_reset   (core_reset_ahead),
    .axil_awvalid (axil_awvalid), .axil_awready (axil_awready), .axil_awaddr (axil_awaddr),
    .axil_wvalid  (axil_wvalid),  .axil_wready  (axil_wready),  .axil_wdata  (axil_wdata),
    .axil_wstrb   (axil_wstrb),
    .axil_bvalid  (axil_bvalid),  .axil_bready  (axil_bready),  .axil_bresp  (axil_bresp),
    .axil_arvalid (axil_arvalid), .axil_arready (axil_arready), .axil_araddr (axil_araddr),
    .axil_rvalid  (axil_rvalid),  .axil_rready  (axil_rready),  .axil_rdata  (axil_rdata),
    .axil_rresp   (axil_rresp),
    .status       (status_view),
    .counter      (counter_view),
    .timeout      (timeout),
    .count_clear  (count_clear)
  );

  assign scan_out = 12'h000;

  // ==========================================================================
  // Link state
  // ==========================================================================
  // The link is modelled in one clk_core process. Its state below is private
  // to that process and is written with blocking assignments: each edge first
  // evaluates the cycle that ends there, then updates. Only the views above and
  // the transmit ports are seen by other processes.

  longint       cycle = 0;

  // receivers
  logic         input_valid   [2];
  logic         input_start   [2];
  logic [255:0] input_data    [2];
  int           frame_beats   [2];
  flit_t        frame_flit    [2];
  logic         verdict_valid [2];
  logic         verdict_cut   [2];
  flit_t        verdict_flit  [2];
  logic [7:0]   expected_seq  [2];
  logic         awaiting      [2];
  logic         unconfirmed   [2];
  logic         nak_pending   [2];

  // strip stages and buffers
  transfer_t    transfer        [2][2];
  logic [7:0]   expected_tcount [2];
  flit_t        slot_flit       [2][16];
  int           slot_head       [2];
  int           slot_waiting    [2];
  int           occupancy       [2];
  longint       release_cycle   [2];
  logic [7:0]   freed           [2];
  logic [7:0]   freed_strip     [2][2];

  // transmitters
  logic [7:0]   far_limit       [2];
  logic [7:0]   spent           [2];
  logic [7:0]   next_seq        [2];
  logic [7:0]   transmissions   [2];
  logic [7:0]   acked           [2];
  logic         replay_flag     [2];
  logic [7:0]   replay_seq      [2];
  flit_t        replay_flit     [2][32];
  int           replay_timer    [2];
  int           idle_cycles     [2];
  longint       decision_from   [2];
  logic         grant_holds     [2];
  logic         new_grant_holds [2];
  flit_t        mux_flit        [2];
  longint       mux_first       [2];
  logic         stage_valid     [2];
  logic         stage_start     [2];
  logic [255:0] stage_data      [2];
  logic [7:0]   sent_ack        [2];
  logic [7:0]   sent_limit      [2];
  logic         refresh         [2];
  logic [7:0]   frozen_limit    [2];

  logic [31:0]  counter         [16];

  // ==========================================================================
  // Values of the current cycle
  // ==========================================================================
  outcome_t     outcome       [2];
  logic         far_seen      [2];
  logic [7:0]   far_ack_now   [2];
  logic         far_nak_now   [2];
  logic [7:0]   far_limit_now [2];

  logic         commit_now    [2];
  logic         release_now   [2];
  logic [7:0]   frees_now     [2];

  logic [7:0]   live_limit    [2];
  logic         frozen        [2];
  logic [7:0]   status_ack    [2];
  logic         status_nak    [2];
  logic [7:0]   status_limit  [2];
  logic         fill          [2];
  logic         dirty         [2];
  logic         mux_valid     [2];
  logic         mux_start     [2];
  logic [255:0] mux_beat      [2];

  logic         hop_up        [2];
  logic [7:0]   credits       [2];
  logic [7:0]   unacked       [2];
  logic [7:0]   replay_from   [2];
  logic         replay_active [2];
  grant_t       grant_now     [2];
  logic [7:0]   acked_now     [2];
  logic         expire_now    [2];
  logic         replay_start  [2];
  logic         idle_fire     [2];
  logic         event_now     [16];

  // ==========================================================================
  // Reset
  // ==========================================================================
  task automatic reset_link();
    for (int side = 0; side < 2; side++) begin
      input_valid[side]     = 1'b0;
      input_start[side]     = 1'b0;
      input_data[side]      = '0;
      frame_beats[side]     = 0;
      verdict_valid[side]   = 1'b0;
      verdict_cut[side]     = 1'b0;
      expected_seq[side]    = 8'd0;
      awaiting[side]        = 1'b0;
      unconfirmed[side]     = 1'b0;
      nak_pending[side]     = 1'b0;

      transfer[side][0]     = '0;
      transfer[side][1]     = '0;
      expected_tcount[side] = 8'd0;
      slot_head[side]       = 0;
      slot_waiting[side]    = 0;
      occupancy[side]       = 0;
      release_cycle[side]   = -1;
      freed[side]           = 8'd0;
      freed_strip[side][0]  = 8'd0;
      freed_strip[side][1]  = 8'd0;

      far_limit[side]       = 8'd16;
      spent[side]           = 8'd0;
      next_seq[side]        = 8'd0;
      transmissions[side]   = 8'd0;
      acked[side]           = 8'd255;
      replay_flag[side]     = 1'b0;
      replay_seq[side]      = 8'd0;
      replay_timer[side]    = 0;
      idle_cycles[side]     = 0;
      decision_from[side]   = 0;
      grant_holds[side]     = 1'b0;
      new_grant_holds[side] = 1'b0;
      mux_first[side]       = -100;
      stage_valid[side]     = 1'b0;
      stage_start[side]     = 1'b0;
      stage_data[side]      = '0;
      sent_ack[side]        = 8'd255;
      sent_limit[side]      = 8'd16;
      refresh[side]         = 1'b0;
      frozen_limit[side]    = 8'd16;
    end
    for (int index = 0; index < 16; index++)
      counter[index] = 32'h0;
  endtask

  // ==========================================================================
  // Receive verdict (second cycle after the last beat)
  // ==========================================================================
  task automatic judge(int side);
    flit_t      flit     = verdict_flit[side];
    logic [7:0] distance = flit[15:8] - expected_seq[side];

    outcome[side]       = OUTCOME_NONE;
    far_seen[side]      = 1'b0;
    far_ack_now[side]   = flit[TRAILER + 192 +: 8];
    far_nak_now[side]   = flit[TRAILER + 200];
    far_limit_now[side] = flit[TRAILER + 208 +: 8];

    if (verdict_valid[side]) begin
      if (verdict_cut[side] || flit_crc(flit) != flit[TRAILER + 224 +: 32] ||
          (flit[1:0] != TYPE_PAYLOAD && flit[1:0] != TYPE_CREDIT)) begin
        outcome[side] = OUTCOME_ERROR;
      end else begin
        far_seen[side] = 1'b1;
        if (flit[1:0] == TYPE_CREDIT)
          outcome[side] = OUTCOME_CREDIT;
        else if (distance == 8'd0)
          outcome[side] = OUTCOME_KEPT;
        else if (distance < 8'd128)
          outcome[side] = OUTCOME_AHEAD;
        else
          outcome[side] = OUTCOME_DUPLICATE;
      end
    end
  endtask

  // ==========================================================================
  // Buffer stage (fourth cycle after the last beat)
  // ==========================================================================
  task automatic evaluate_buffer(int buffer);
    transfer_t arriving = transfer[buffer][1];

    release_now[buffer] = release_cycle[buffer] == cycle;
    commit_now[buffer]  = 1'b0;
    frees_now[buffer]   = release_now[buffer] ? 8'd1 : 8'd0;

    // A credit-only flit counts every transmission before it, so its whole
    // gap was lost in the channel.
    if (arriving.valid) begin
      frees_now[buffer] += arriving.tcount - expected_tcount[buffer];
      if (arriving.keep && occupancy[buffer] < 16)
        commit_now[buffer] = 1'b1;
      else if (arriving.sequenced)
        frees_now[buffer] += 8'd1;
    end
  endtask

  task automatic update_buffer(int buffer);
    transfer_t arriving = transfer[buffer][1];

    if (arriving.valid)
      expected_tcount[buffer] = arriving.tcount + (arriving.sequenced ? 8'd1 : 8'd0);
    if (commit_now[buffer] && occupancy[buffer] >= 16)
      $error("rta_ref: buffer %0d committed beyond 16 flits", buffer);
    if (commit_now[buffer]) begin
      slot_flit[buffer][(slot_head[buffer] + slot_waiting[buffer]) % 16] = arriving.flit;
      slot_waiting[buffer]++;
      occupancy[buffer]++;
    end
    if (release_now[buffer])
      occupancy[buffer]--;

    freed_strip[buffer][1] = freed_strip[buffer][0];
    freed_strip[buffer][0] = freed[buffer];
    freed[buffer]         += frees_now[buffer];
  endtask

  // ==========================================================================
  // Transmitter: status, beat mux and decision
  // ==========================================================================
  task automatic evaluate_transmit(int side);
    int         other = 1 - side;
    longint     beat  = cycle - mux_first[side];
    logic [7:0] limit_seen;
    logic       buffered;

    // status
    live_limit[side]   = 8'd16 + freed_strip[side][1];
    frozen[side]       = hop_state[other] == HOP_RETRAIN;
    status_ack[side]   = expected_seq[side] - 8'd1;
    status_nak[side]   = nak_pending[side];
    status_limit[side] = frozen[side] ? frozen_limit[side] : live_limit[side];

    // beat mux, header limit and trailer fill
    mux_valid[side] = beat >= 0 && beat <= 7;
    mux_start[side] = beat == 0;
    fill[side]      = beat == 7;
    if (mux_start[side])
      mux_flit[side][31:24] = status_limit[side];
    if (fill[side])
      mux_flit[side] = with_trailer(mux_flit[side], status_ack[side], status_nak[side], status_limit[side]);
    mux_beat[side] = mux_valid[side] ? mux_flit[side][256 * beat[2:0] +: 256] : 256'h0;

    dirty[side] = !fill[side] && (status_ack[side] != sent_ack[side] || status_limit[side] != sent_limit[side] ||
                                  status_nak[side] || refresh[side]);

    // credits, window and replay
    hop_up[side]        = hop_state[side] == HOP_UP;
    limit_seen          = far_seen[side] ? far_limit_now[side] : far_limit[side];
    credits[side]       = limit_seen - spent[side];
    unacked[side]       = next_seq[side] - 8'd1 - acked[side];
    replay_from[side]   = (replay_seq[side] - acked[side] - 8'd1) > unacked[side] ? acked[side] + 8'd1 : replay_seq[side];
    replay_active[side] = replay_flag[side] && replay_from[side] != next_seq[side];
    buffered            = slot_waiting[other] > 0 || commit_now[other];

    // decision
    grant_now[side] = GRANT_NONE;
    if (hop_up[side] && cycle >= decision_from[side]) begin
      if (replay_active[side] && credits[side] != 8'd0)
        grant_now[side] = GRANT_REPLAY;
      else if (!replay_active[side] && buffered && credits[side] != 8'd0 && unacked[side] < 8'd32)
        grant_now[side] = GRANT_NEW;
      else if (dirty[side])
        grant_now[side] = GRANT_CREDIT;
    end

    // received ack and replay starts
    acked_now[side] = acked[side];
    if (far_seen[side] && far_ack_now[side] - acked[side] <= unacked[side])
      acked_now[side] = far_ack_now[side];
    expire_now[side]   = replay_timer[side] >= (int'(timeout) + 1) * 16;
    replay_start[side] = (far_seen[side] && far_nak_now[side]) || expire_now[side] || retrain_end[side];
    idle_fire[side]    = hop_up[side] && !grant_holds[side] && idle_cycles[side] == 255;
  endtask

  task automatic update_transmit(int side);
    int         other = 1 - side;
    logic [7:0] seq;
    flit_t      flit;

    // trailer bookkeeping
    if (fill[side]) begin
      sent_ack[side]   = status_ack[side];
      sent_limit[side] = status_limit[side];
    end
    if ((far_seen[side] && far_nak_now[side]) || outcome[side] == OUTCOME_DUPLICATE || retrain_end[side] || idle_fire[side])
      refresh[side] = 1'b1;
    else if (fill[side])
      refresh[side] = 1'b0;
    if (!frozen[side])
      frozen_limit[side] = live_limit[side];

    // idle time and replay timer
    if (!hop_up[side] || grant_holds[side] || idle_fire[side])
      idle_cycles[side] = 0;
    else
      idle_cycles[side]++;

    if (acked_now[side] != acked[side] || replay_start[side] || unacked[side] == 8'd0)
      replay_timer[side] = 0;
    else if (hop_up[side] && !replay_active[side])
      replay_timer[side]++;

    // grant
    case (grant_now[side])
      GRANT_NEW: begin
        if (slot_waiting[other] == 0 || release_cycle[other] > cycle)
          $error("rta_ref: buffer %0d granted with no flit or with a read still pending", other);
        seq  = next_seq[side];
        flit = slot_flit[other][slot_head[other]];
        slot_head[other]     = (slot_head[other] + 1) % 16;
        slot_waiting[other]--;
        release_cycle[other] = cycle + 8 - longint'(STAGING_ENTRIES);
        replay_flit[side][seq[4:0]] = flit;
        mux_flit[side]       = with_header(flit, TYPE_PAYLOAD, seq, transmissions[side]);
        mux_first[side]      = cycle + 1;
        decision_from[side]  = cycle + 8;
        next_seq[side]++;
        spent[side]++;
        transmissions[side]++;
      end
      GRANT_REPLAY: begin
        seq  = replay_from[side];
        flit = replay_flit[side][seq[4:0]];
        mux_flit[side]      = with_header(flit, TYPE_PAYLOAD, seq, transmissions[side]);
        mux_first[side]     = cycle + 2;
        decision_from[side] = cycle + 9;
        replay_seq[side]    = seq + 8'd1;
        spent[side]++;
        transmissions[side]++;
      end
      GRANT_CREDIT: begin
        mux_flit[side]      = with_header('0, TYPE_CREDIT, 8'd0, transmissions[side]);
        mux_first[side]     = cycle + 1;
        decision_from[side] = cycle + 8;
      end
      default: ;
    endcase
    grant_holds[side]     = grant_now[side] != GRANT_NONE;
    new_grant_holds[side] = grant_now[side] == GRANT_NEW;

    // replay control and received ack
    if (replay_start[side]) begin
      replay_flag[side] = 1'b1;
      replay_seq[side]  = acked_now[side] + 8'd1;
    end else if (!replay_active[side]) begin
      replay_flag[side] = 1'b0;
    end
    acked[side] = acked_now[side];
    if (far_seen[side])
      far_limit[side] = far_limit_now[side];

    // output stage
    stage_valid[side] = mux_valid[side];
    stage_start[side] = mux_start[side];
    stage_data[side]  = mux_beat[side];
  endtask

  // ==========================================================================
  // Receiver: state, strip and framing
  // ==========================================================================
  task automatic update_receive(int side, logic pin_valid, logic pin_start, logic [255:0] pin_data);
    flit_t flit       = verdict_flit[side];
    logic  nak_raised = 1'b0;

    // A wait that a failed flit set may have been for a credit-only flit. The
    // next good flit settles it: without a transmission-count gap only
    // credit-only flits failed, and the wait ends before the flit is judged.
    if (outcome[side] inside {OUTCOME_CREDIT, OUTCOME_KEPT, OUTCOME_AHEAD, OUTCOME_DUPLICATE}) begin
      if (unconfirmed[side] && flit[23:16] == expected_tcount[side])
        awaiting[side] = 1'b0;
      unconfirmed[side] = 1'b0;
    end

    // receiver state
    case (outcome[side])
      OUTCOME_KEPT: begin
        expected_seq[side]++;
        awaiting[side] = 1'b0;
      end
      OUTCOME_DUPLICATE: begin
        awaiting[side] = 1'b0;
      end
      OUTCOME_ERROR, OUTCOME_AHEAD: begin
        if (!awaiting[side]) begin
          awaiting[side]    = 1'b1;
          unconfirmed[side] = outcome[side] == OUTCOME_ERROR;
          nak_raised        = 1'b1;
        end
      end
      default: ;
    endcase
    if (nak_raised)
      nak_pending[side] = 1'b1;
    else if (fill[side] && status_nak[side])
      nak_pending[side] = 1'b0;

    // strip toward the buffer
    transfer[side][1]           = transfer[side][0];
    transfer[side][0].valid     = outcome[side] inside {OUTCOME_CREDIT, OUTCOME_KEPT, OUTCOME_AHEAD, OUTCOME_DUPLICATE};
    transfer[side][0].sequenced = outcome[side] != OUTCOME_CREDIT;
    transfer[side][0].keep      = outcome[side] == OUTCOME_KEPT;
    transfer[side][0].tcount    = flit[23:16];
    transfer[side][0].flit      = flit;

    // framing on the input register
    verdict_valid[side] = 1'b0;
    verdict_cut[side]   = 1'b0;
    if (hop_state[side] == HOP_INIT) begin
      frame_beats[side] = 0;
    end else if (input_valid[side]) begin
      if (input_start[side]) begin
        if (frame_beats[side] != 0) begin
          verdict_valid[side] = 1'b1;
          verdict_cut[side]   = 1'b1;
        end
        frame_flit[side][255:0] = input_data[side];
        frame_beats[side]       = 1;
      end else if (frame_beats[side] != 0) begin
        frame_flit[side][256 * frame_beats[side] +: 256] = input_data[side];
        frame_beats[side]++;
        if (frame_beats[side] == 8) begin
          verdict_valid[side] = 1'b1;
          verdict_flit[side]  = frame_flit[side];
          frame_beats[side]   = 0;
        end
      end
    end

    // input register
    input_valid[side] = pin_valid;
    input_start[side] = pin_start;
    input_data[side]  = pin_data;
  endtask

  // ==========================================================================
  // Event counters
  // ==========================================================================
  task automatic evaluate_events(int side);
    int base = 8 * side;
    event_now[base + 0] = outcome[side] == OUTCOME_KEPT;
    event_now[base + 1] = outcome[side] == OUTCOME_ERROR;
    event_now[base + 2] = outcome[side] inside {OUTCOME_AHEAD, OUTCOME_DUPLICATE};
    event_now[base + 3] = far_seen[side] && far_nak_now[side];
    event_now[base + 4] = fill[side] && status_nak[side];
    event_now[base + 5] = replay_start[side];
    event_now[base + 6] = expire_now[side];
    event_now[base + 7] = new_grant_holds[side];
  endtask

  // ==========================================================================
  // Core clock
  // ==========================================================================
  initial begin
    reset_link();
    host_tx_valid = 1'b0;
    host_tx_start = 1'b0;
    host_tx_data  = '0;
    opt_tx_valid  = 1'b0;
    opt_tx_start  = 1'b0;
    opt_tx_data   = '0;
  end

  always @(posedge clk_core) begin
    // port registers take the output stage as it stands before this edge
    host_tx_valid <= !core_reset && stage_valid[0];
    host_tx_start <= !core_reset && stage_start[0];
    host_tx_data  <= core_reset ? 256'h0 : stage_data[0];
    opt_tx_valid  <= !core_reset && stage_valid[1];
    opt_tx_start  <= !core_reset && stage_start[1];
    opt_tx_data   <= core_reset ? 256'h0 : stage_data[1];

    if (core_reset) begin
      reset_link();
    end else begin
      for (int side = 0; side < 2; side++) judge(side);
      for (int side = 0; side < 2; side++) evaluate_buffer(side);
      for (int side = 0; side < 2; side++) evaluate_transmit(side);
      for (int side = 0; side < 2; side++) evaluate_events(side);

      for (int side = 0; side < 2; side++) update_buffer(side);
      for (int side = 0; side < 2; side++) update_transmit(side);
      update_receive(0, host_rx_valid, host_rx_start, host_rx_data);
      update_receive(1, opt_rx_valid, opt_rx_start, opt_rx_data);

      for (int index = 0; index < 16; index++) begin
        if (count_clear[index])
          counter[index] = 32'h0;
        else if (event_now[index])
          counter[index]++;
      end
    end

    // views for the register block
    for (int side = 0; side < 2; side++) begin
      occupancy_view[side] <= 5'(occupancy[side]);
      unacked_view[side]   <= 6'(next_seq[side] - 8'd1 - acked[side]);
    end
    for (int index = 0; index < 16; index++)
      counter_view[index] <= counter[index];

    cycle++;
  end

endmodule
