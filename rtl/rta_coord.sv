// ============================================================================
// rta_coord.sv : link-state coordinator for both hops
// ============================================================================

module rta_coord
  import rta_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  // ---------------------------------------------------------------- host sideband
  input  logic        host_sb_active,
  input  logic        host_hop_report,
  input  logic        host_hop_retrain,
  input  logic        host_init_done,
  input  logic        host_out_room,
  output logic        host_send_init_req,
  output logic        host_send_peer_state,
  output logic        host_peer_retrain,

  // ---------------------------------------------------------------- optical sideband
  input  logic        opt_sb_active,
  input  logic        opt_hop_report,
  input  logic        opt_hop_retrain,
  input  logic        opt_init_done,
  input  logic        opt_out_room,
  output logic        opt_send_init_req,
  output logic        opt_send_peer_state,
  output logic        opt_peer_retrain,

  // ---------------------------------------------------------------- hop states and transmitter control
  output hop_state_t  host_hop,
  output hop_state_t  opt_hop,
  output tx_control_t tx_host_control,
  output tx_control_t tx_opt_control
);

  // Index 0 is the host side and 1 the optical side. Each side's sideband
  // reports its own hop and carries the other hop's state out.
  localparam int SIDES = 2;

  logic        sb_active    [SIDES];
  logic        hop_report   [SIDES];
  logic        hop_retrain  [SIDES];
  logic        init_done    [SIDES];
  logic        out_room     [SIDES];
  logic        send_init    [SIDES];
  logic        send_peer    [SIDES];
  logic        peer_arg     [SIDES];

  hop_state_t  state        [SIDES];
  hop_state_t  state_next   [SIDES];
  logic        retrain_start[SIDES];
  logic        retrain_end  [SIDES];
  logic        peer_change  [SIDES];
  logic        peer_wanted  [SIDES];
  logic        init_pending [SIDES];
  logic        peer_pending [SIDES];
  tx_control_t control      [SIDES];

  // ==========================================================================
  // Port mapping
  // ==========================================================================

  assign sb_active[0]   = host_sb_active;
  assign hop_report[0]  = host_hop_report;
  assign hop_retrain[0] = host_hop_retrain;
  assign init_done[0]   = host_init_done;
  assign out_room[0]    = host_out_room;

  assign sb_active[1]   = opt_sb_active;
  assign hop_report[1]  = opt_hop_report;
  assign hop_retrain[1] = opt_hop_retrain;
  assign init_done[1]   = opt_init_done;
  assign out_room[1]    = opt_out_room;

  assign host_send_init_req   = send_init[0];
  assign host_send_peer_state = send_peer[0];
  assign host_peer_retrain    = peer_arg[0];
  assign opt_send_init_req    = send_init[1];
  assign opt_send_peer_state  = send_peer[1];
  assign opt_peer_retrain     = peer_arg[1];

  assign host_hop        = state[0];
  assign opt_hop         = state[1];
  assign tx_host_control = control[0];
  assign tx_opt_control  = control[1];

  // ==========================================================================
  // Hop states
  // ==========================================================================

  for (genvar side = 0; side < SIDES; side++) begin : g_hop

    assign retrain_start[side] = hop_report[side] & hop_retrain[side] & (state[side] == HOP_UP);
    assign retrain_end[side]   = hop_report[side] & ~hop_retrain[side] & (state[side] == HOP_RETRAIN);

    always_comb begin
      state_next[side] = state[side];
      if (init_done[side] && state[side] == HOP_INIT) begin
        state_next[side] = HOP_UP;
      end
      if (retrain_start[side]) begin
        state_next[side] = HOP_RETRAIN;
      end
      if (retrain_end[side]) begin
        state_next[side] = HOP_UP;
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        state[side] <= HOP_INIT;
      end else begin
        state[side] <= state_next[side];
      end
    end

    // Hold and freeze follow the state register. The retrain end is raised
    // in the cycle the report is read, like a received nak, so the replay is
    // decided in the first cycle after the hold is released.
    assign control[side].hold         = (state[side] != HOP_UP);
    assign control[side].freeze_limit = (state[1 - side] == HOP_RETRAIN);
    assign control[side].replay_all   = retrain_end[side];
    assign control[side].refresh      = retrain_end[side];

  end

  // ==========================================================================
  // Outbound messages
  // ==========================================================================

  // LINK_INIT_REQ is pending from the core reset, and again after a
  // sideband reset while the hop is in init. PEER_STATE is pending after a
  // sideband reset and after every retrain start or end of the other hop.
  // LINK_INIT_REQ goes first, and PEER_STATE carries the other hop's state
  // as it stands at the end of the cycle in which it is written.
  for (genvar side = 0; side < SIDES; side++) begin : g_message

    assign peer_change[side] = retrain_start[1 - side] | retrain_end[1 - side];
    assign peer_wanted[side] = peer_pending[side] | peer_change[side];
    assign send_init[side]   = out_room[side] & init_pending[side];
    assign send_peer[side]   = out_room[side] & ~init_pending[side] & peer_wanted[side];
    assign peer_arg[side]    = (state_next[1 - side] == HOP_RETRAIN);

    always_ff @(posedge clk) begin
      if (rst) begin
        init_pending[side] <= 1'b1;
        peer_pending[side] <= 1'b0;
      end else if (!sb_active[side]) begin
        init_pending[side] <= init_pending[side] | (state_next[side] == HOP_INIT);
        peer_pending[side] <= 1'b1;
      end else begin
        init_pending[side] <= init_pending[side] & ~send_init[side];
        peer_pending[side] <= peer_wanted[side] & ~send_peer[side];
      end
    end

  end

endmodule
