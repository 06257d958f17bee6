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

  // Both FIFOs of the side are reset as one unit. Only the local resets
  // cross, because passing on a combined reset would hold it in a loop.
  logic sb_reset_at_core;
  logic core_reset_at_sb;
  logic core_side_reset;
  logic sb_side_reset;

  rta_sync u_sync_sb_reset (
    .clk (clk_core),
    .d   (rst_sb),
    .q   (sb_reset_at_core)
  );

  rta_sync u_sync_core_reset (
    .clk (clk_sb),
    .d   (rst_core),
    .q   (core_reset_at_sb)
  );

  assign core_side_reset = rst_core | sb_reset_at_core;
  assign sb_side_reset   = rst_sb | core_reset_at_sb;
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
    .wr_reset (sb_side_reset),
    .wr_valid (sb_in_valid),
    .wr_ready (sb_in_ready),
    .wr_data  (sb_in_data),
    .rd_clk   (clk_core),
    .rd_reset (core_side_reset),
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
    .wr_reset (core_side_reset),
    .wr_valid (out_write),
    .wr_ready (out_room),
    .wr_data  (out_message),
    .rd_clk   (clk_sb),
    .rd_reset (sb_side_reset),
    .rd_valid (sb_out_valid),
    .rd_ready (sb_out_ready),
    .rd_data  (sb_out_data)
  );

endmodule
