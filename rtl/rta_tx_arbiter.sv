// ============================================================================
// rta_tx_arbiter.sv : far-side credits, arbiter and grant register
// ============================================================================

module rta_tx_arbiter
  import rta_pkg::*;
(
  input  logic       clk,
  input  logic       rst,

  input  logic       far_valid,
  input  logic [7:0] far_limit_in,
  input  logic       hold,
  input  logic       replay_active,
  input  logic       window_open,
  input  logic       flit_waiting,
  input  logic       dirty,
  input  logic [7:0] new_seq,
  input  logic [7:0] replay_seq,

  output logic       grant_new,
  output logic       grant_replay,
  output logic       grant_credit,

  output logic       granted_new,
  output logic       granted_any,
  output logic [1:0] header_type,
  output logic [7:0] header_seq,
  output logic [7:0] header_tcount
);

  // ==========================================================================
  // Far-side credits
  // ==========================================================================

  // Credits are the far limit minus the spent count, and outstanding credits
  // never exceed 16, so one credit or more means the two differ.
  logic [7:0] far_limit;
  logic [7:0] limit_now;
  logic [7:0] spent;
  logic [7:0] spent_next;
  logic       credit_ok;

  assign limit_now = far_valid ? far_limit_in : far_limit;
  assign credit_ok = limit_now != spent;

  always_ff @(posedge clk) begin
    if (rst) begin
      far_limit <= 8'(BUF_SLOTS);
    end else begin
      far_limit <= limit_now;
    end
  end

  // ==========================================================================
  // Arbiter
  // ==========================================================================

  logic ready;
  logic may_start;
  logic replay_ok;
  logic new_ok;
  logic credit_only_ok;

  assign may_start      = ready & ~hold;
  assign replay_ok      = replay_active & credit_ok;
  assign new_ok         = ~replay_active & credit_ok & window_open & flit_waiting;
  assign credit_only_ok = dirty;

  assign grant_replay = may_start & replay_ok;
  assign grant_new    = may_start & new_ok;
  assign grant_credit = may_start & ~replay_ok & ~new_ok & credit_only_ok;

  // ==========================================================================
  // Grant register
  // ==========================================================================

  logic       granted_replay;
  logic       granted_credit;
  logic [2:0] wait_cycles;

  always_ff @(posedge clk) begin
    if (rst) begin
      granted_new    <= 1'b0;
      granted_replay <= 1'b0;
      granted_credit <= 1'b0;
    end else begin
      granted_new    <= grant_new;
      granted_replay <= grant_replay;
      granted_credit <= grant_credit;
    end
  end

  assign granted_any = granted_new | granted_replay | granted_credit;

  // spent_next runs one ahead of spent, so a grant only selects it and no
  // carry follows the grant
  always_ff @(posedge clk) begin
    if (rst) begin
      spent      <= 8'd0;
      spent_next <= 8'd1;
    end else if (grant_new | grant_replay) begin
      spent      <= spent_next;
      spent_next <= spent_next + 8'd1;
    end
  end

  // The next decision falls in the cycle in which beat 7 passes the mux,
  // one cycle later for a replayed flit.
  always_ff @(posedge clk) begin
    if (rst) begin
      ready       <= 1'b1;
      wait_cycles <= 3'd0;
    end else if (grant_replay) begin
      ready       <= 1'b0;
      wait_cycles <= 3'd7;
    end else if (grant_new | grant_credit) begin
      ready       <= 1'b0;
      wait_cycles <= 3'd6;
    end else if (~ready) begin
      ready       <= wait_cycles == 3'd0;
      wait_cycles <= wait_cycles - 3'd1;
    end
  end

  // ==========================================================================
  // Header
  // ==========================================================================

  // tcount is the number of sequenced grants before this one, for a
  // credit-only flit too
  always_ff @(posedge clk) begin
    if (grant_new | grant_replay) begin
      header_type   <= FLIT_PAYLOAD;
      header_seq    <= grant_replay ? replay_seq : new_seq;
      header_tcount <= spent;
    end else if (grant_credit) begin
      header_type   <= FLIT_CREDIT;
      header_seq    <= 8'd0;
      header_tcount <= spent;
    end
  end

endmodule
