// ============================================================================
// rta_sb.sv : sideband FIFOs and message coding, one side
// ============================================================================

module rta_sb
  import rta_pkg::*;
(
  input  logic        clk_core,
  input  logic        clk_sb,
  input  logic        rst_core,
  input  logic        core_reset_pending,
  input  logic        rst_sb,

  // ---------------------------------------------------------------- sideband port, clk_sb
  input  logic        sb_in_valid,
  output logic        sb_in_ready,
  input  logic [31:0] sb_in_data,
  output logic        sb_out_valid,
  input  logic        sb_out_ready,
  output logic [31:0] sb_out_data,

  // ---------------------------------------------------------------- coordinator, clk_core
  output logic        active,
  output logic        hop_report,
  output logic        hop_retrain,
  output logic        init_done,
  output logic        out_room,
  input  logic        send_init_req,
  input  logic        send_peer_state,
  input  logic        peer_retrain
);

  // ==========================================================================
  // FIFO resets
  // ==========================================================================

  // Both FIFOs of the side are reset as one unit. A core reset can end
  // between two clk_sb edges, so the core side raises a request and holds it
  // until the sideband side answers from reset. The core side stays in
  // reset until that answer drops again, by which time the sideband side
  // has left reset with its pointers cleared. A sideband reset lasts a
  // clk_sb period at least, so clk_core always samples the answer it raises.
  //
  // The request rises from the core reset pin register, 31 cycles before
  // the core domain enters reset, which covers the round trip. The inbound
  // port is therefore closed before the logic behind it is reset, and only
  // the answer holds the core side until then, so that it still reads what
  // the port took before it closed.
  //
  // A side clears its pointers only while the other side is known to be
  // held, so a cleared pointer never reaches a side that is still reading
  // or writing. The core side clears on the answer. The sideband side
  // clears one clk_sb cycle after it answers, by which time clk_core has
  // seen the answer.
  logic       core_request;
  logic       core_held;
  logic [4:0] request_age;
  logic       request_settled;
  logic       request_at_sb;
  logic       sb_side_reset;
  logic       sb_answer;
  logic       sb_hold;
  logic       answer_at_core;
  logic       core_side_reset;

  // The request is held for 32 cycles after the core reset, longer than the
  // round trip through both synchronizers, so a second reset that comes while
  // the old answer is still seen cannot drop it on that answer before the
  // sideband side has seen it. It never waits for the answer to fall, which
  // both resets ending together at power-on would hold high.
  assign request_settled = (request_age == 5'd31);

  always_ff @(posedge clk_core) begin
    if (core_reset_pending) begin
      request_age <= '0;
    end else if (!request_settled) begin
      request_age <= request_age + 5'd1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (core_reset_pending) begin
      core_request <= 1'b1;
    end else if (request_settled && answer_at_core) begin
      core_request <= 1'b0;
    end
  end

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      core_held <= 1'b1;
    end else if (request_settled && answer_at_core) begin
      core_held <= 1'b0;
    end
  end

  rta_sync u_sync_core_request (
    .clk (clk_sb),
    .d   (core_request),
    .q   (request_at_sb)
  );

  assign sb_side_reset = rst_sb | request_at_sb;

  always_ff @(posedge clk_sb) begin
    sb_answer <= sb_side_reset;
  end

  rta_sync u_sync_sb_answer (
    .clk (clk_core),
    .d   (sb_answer),
    .q   (answer_at_core)
  );

  assign sb_hold         = sb_side_reset | sb_answer;
  assign core_side_reset = rst_core | core_held | answer_at_core;
  assign active          = ~core_side_reset;

  // ==========================================================================
  // Request number
  // ==========================================================================

  // A core reset keeps the number, so that an answer to a request from
  // before it cannot match the next request. Only rst_sb restarts it.
  logic [7:0] request_number;
  logic [7:0] number_after_edge;
  logic       request_live;
  logic       request_leaving;

  assign request_leaving   = sb_out_valid & sb_out_ready & (sb_out_data[31:24] == SB_INIT_REQ);
  assign number_after_edge = request_leaving ? sb_out_data[7:0] : request_number;

  always_ff @(posedge clk_sb) begin
    if (rst_sb) begin
      request_number <= '0;
    end else if (request_leaving) begin
      request_number <= sb_out_data[7:0];
    end
  end

  always_ff @(posedge clk_sb) begin
    if (sb_hold) begin
      request_live <= 1'b0;
    end else if (request_leaving) begin
      request_live <= 1'b1;
    end
  end

  // ==========================================================================
  // Inbound: link manager to coordinator
  // ==========================================================================

  logic        in_valid;
  logic [31:0] in_data;
  logic        in_write;
  logic        answer_stale;

  // an answer to any but the live request is taken at the port and dropped
  assign answer_stale = (sb_in_data[31:24] == SB_INIT_DONE)
                      & ~(request_live & (sb_in_data[7:0] == request_number));
  assign in_write     = sb_in_valid & ~answer_stale;

  rta_sb_fifo #(
    .WIDTH (SB_BITS)
  ) u_fifo_in (
    .wr_clk   (clk_sb),
    .wr_hold  (sb_hold),
    .wr_clear (sb_answer),
    .wr_valid (in_write),
    .wr_ready (sb_in_ready),
    .wr_data  (sb_in_data),
    .rd_clk   (clk_core),
    .rd_hold  (core_side_reset),
    .rd_clear (answer_at_core),
    .rd_valid (in_valid),
    .rd_ready (1'b1),
    .rd_data  (in_data)
  );

  logic unused_argument;

  // message decode; the FIFO holds only answers that matched
  assign hop_report      = in_valid & (in_data[31:24] == SB_HOP_STATE);
  assign hop_retrain     = in_data[0];
  assign init_done       = in_valid & (in_data[31:24] == SB_INIT_DONE);
  assign unused_argument = ^in_data[23:1];

  // ==========================================================================
  // Outbound: coordinator to link manager
  // ==========================================================================

  logic        out_write;
  logic [31:0] out_message;
  logic        fifo_out_valid;
  logic [31:0] fifo_out_data;
  logic        out_load;
  logic [31:0] out_next;

  assign out_write   = send_init_req | send_peer_state;
  assign out_message = send_init_req ? {SB_INIT_REQ, 24'd0} : {SB_PEER_STATE, 23'd0, peer_retrain};

  rta_sb_fifo #(
    .WIDTH (SB_BITS)
  ) u_fifo_out (
    .wr_clk   (clk_core),
    .wr_hold  (core_side_reset),
    .wr_clear (answer_at_core),
    .wr_valid (out_write),
    .wr_ready (out_room),
    .wr_data  (out_message),
    .rd_clk   (clk_sb),
    .rd_hold  (sb_hold),
    .rd_clear (sb_answer),
    .rd_valid (fifo_out_valid),
    .rd_ready (out_load),
    .rd_data  (fifo_out_data)
  );

  // output register; the FIFO reads zero while it shows no message
  assign out_load = ~sb_out_valid | sb_out_ready;

  always_comb begin
    out_next = fifo_out_data;
    if (fifo_out_data[31:24] == SB_INIT_REQ) begin
      out_next[7:0] = number_after_edge + 8'd1;
    end
  end

  always_ff @(posedge clk_sb) begin
    if (sb_hold) begin
      sb_out_valid <= 1'b0;
      sb_out_data  <= '0;
    end else if (out_load) begin
      sb_out_valid <= fifo_out_valid;
      sb_out_data  <= out_next;
    end
  end

endmodule
