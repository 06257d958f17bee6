// ============================================================================
// rta_sb.sv : sideband FIFOs and message coding, one side
// ============================================================================

module rta_sb
  import rta_pkg::*;
(
  input  logic        clk_core,
  input  logic        clk_sb,
  input  logic        rst_core,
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
  // between two clk_sb edges, so the core side raises a request and holds
  // it until the sideband side answers from reset. The core side stays in
  // reset until that answer drops again, by which time the sideband side
  // has left reset with its pointers cleared. A sideband reset lasts a
  // clk_sb period at least, so clk_core always samples the answer it raises.
  //
  // A side clears its pointers only while the other side is known to be
  // held, so a cleared pointer never reaches a side that is still reading
  // or writing. The core side clears on the answer. The sideband side
  // clears one clk_sb cycle after it answers, by which time clk_core has
  // seen the answer.
  logic core_request;
  logic request_at_sb;
  logic sb_side_reset;
  logic sb_answer;
  logic sb_hold;
  logic answer_at_core;
  logic core_side_reset;

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      core_request <= 1'b1;
    end else if (answer_at_core) begin
      core_request <= 1'b0;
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
  assign core_side_reset = rst_core | core_request | answer_at_core;
  assign active          = ~core_side_reset;

  // ==========================================================================
  // Inbound: link manager to coordinator
  // ==========================================================================

  logic        in_valid;
  logic [31:0] in_data;

  rta_sb_fifo #(
    .WIDTH (SB_BITS)
  ) u_fifo_in (
    .wr_clk   (clk_sb),
    .wr_hold  (sb_hold),
    .wr_clear (sb_answer),
    .wr_valid (sb_in_valid),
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

  // message decode; argument bits above bit 0 are ignored
  assign hop_report      = in_valid & (in_data[31:24] == SB_HOP_STATE);
  assign hop_retrain     = in_data[0];
  assign init_done       = in_valid & (in_data[31:24] == SB_INIT_DONE);
  assign unused_argument = ^in_data[23:1];

  // ==========================================================================
  // Outbound: coordinator to link manager
  // ==========================================================================

  logic        out_write;
  logic [31:0] out_message;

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
    .rd_valid (sb_out_valid),
    .rd_ready (sb_out_ready),
    .rd_data  (sb_out_data)
  );

endmodule
