// ============================================================================
// rta_tx_replay.sv : sequence numbers, acks and replay control
// ============================================================================

module rta_tx_replay
  import rta_pkg::*;
(
  input  logic       clk,
  input  logic       rst,

  input  logic [7:0] timeout,
  input  logic       hold,
  input  logic       replay_all,
  input  logic       far_valid,
  input  logic [7:0] far_ack,
  input  logic       far_nak,

  input  logic       grant_new,
  input  logic       grant_replay,

  output logic       replay_active,
  output logic       window_open,
  output logic [7:0] new_seq,
  output logic [7:0] replay_seq,
  output logic [5:0] unacked,
  output logic       ev_replay,
  output logic       ev_timeout
);

  // ==========================================================================
  // Acknowledgement
  // ==========================================================================

  // ack_left is new_seq - 1 - ack, the flits that an ack would leave
  // unacknowledged. It lies below unacked exactly when the ack falls between
  // the last one taken and the newest flit sent and moves forward, and it
  // needs only one adder on the path from the receiver.
  logic [7:0] oldest;
  logic [7:0] ack_left;
  logic [5:0] ack_left_granted;
  logic       ack_advance;
  logic [5:0] unacked_acked;

  assign ack_left         = new_seq + ~far_ack;
  assign ack_left_granted = new_seq[5:0] - far_ack[5:0];
  assign ack_advance      = far_valid & (ack_left < {2'd0, unacked});
  assign unacked_acked    = ack_advance ? ack_left[5:0] : unacked;

  always_ff @(posedge clk) begin
    if (rst) begin
      oldest <= 8'd0;
    end else if (ack_advance) begin
      oldest <= far_ack + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      unacked <= 6'd0;
    end else if (grant_new & ack_advance) begin
      unacked <= ack_left_granted;
    end else if (grant_new) begin
      unacked <= unacked + 6'd1;
    end else begin
      unacked <= unacked_acked;
    end
  end

  // seq_after runs one ahead of new_seq, so no carry follows the grant
  logic [7:0] seq_after;

  always_ff @(posedge clk) begin
    if (rst) begin
      new_seq   <= 8'd0;
      seq_after <= 8'd1;
    end else if (grant_new) begin
      new_seq   <= seq_after;
      seq_after <= seq_after + 8'd1;
    end
  end

  assign window_open = ~unacked[5];

  // ==========================================================================
  // Replay timer
  // ==========================================================================

  // The timer expires in the cycle in which it shows (TIMEOUT + 1) x 16 or
  // more, so a lowered timeout takes effect at once. The compare needs no
  // adder, because the low four bits of the limit are zero.
  logic [12:0] timer;
  logic        nak_start;
  logic        timer_counts;
  logic        timer_restart;
  logic        timer_expired;
  logic        replay_start;

  assign nak_start     = far_valid & far_nak;
  assign timer_expired = timer[12:4] > {1'b0, timeout};
  assign replay_start  = nak_start | replay_all | timer_expired;
  assign timer_counts  = ~hold & ~replay_active;
  assign timer_restart = ack_advance | replay_start | (unacked == 6'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      timer <= 13'd0;
    end else if (timer_restart) begin
      timer <= 13'd0;
    end else if (timer_counts) begin
      timer <= timer + 13'd1;
    end
  end

  assign ev_replay  = replay_start;
  assign ev_timeout = timer_expired;

  // ==========================================================================
  // Replay pointer
  // ==========================================================================

  // A flit acknowledged while the replay runs is skipped. The replay pointer
  // lies within 33 of the ack, so the sign of their difference tells whether
  // the ack has passed it, formed apart for each grant outcome.
  logic signed [7:0] replay_gap;
  logic signed [7:0] replay_gap_granted;
  logic              replay_passed;
  logic        [7:0] oldest_next;
  logic              more_if_idle;
  logic              more_if_granted;
  logic              more_after_ack;

  assign replay_gap         = replay_seq + ~far_ack;
  assign replay_gap_granted = replay_seq - far_ack;
  assign replay_passed      = ack_advance & (grant_replay ? replay_gap_granted < 0 : replay_gap < 0);
  assign oldest_next        = ack_advance ? far_ack + 8'd1 : oldest;

  assign more_if_idle       = replay_seq != new_seq;
  assign more_if_granted    = replay_seq + 8'd1 != new_seq;
  assign more_after_ack     = unacked_acked != 6'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      replay_seq <= 8'd0;
    end else if (replay_start | replay_passed) begin
      replay_seq <= oldest_next;
    end else if (grant_replay) begin
      replay_seq <= replay_seq + 8'd1;
    end
  end

  // New flits wait while a replay is active, so new_seq is steady then.
  always_ff @(posedge clk) begin
    if (rst) begin
      replay_active <= 1'b0;
    end else if (replay_start) begin
      replay_active <= more_after_ack | grant_new;
    end else if (replay_passed) begin
      replay_active <= replay_active & more_after_ack;
    end else if (grant_replay) begin
      replay_active <= replay_active & more_if_granted;
    end else begin
      replay_active <= replay_active & more_if_idle;
    end
  end

endmodule
