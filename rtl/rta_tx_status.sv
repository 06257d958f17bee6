// ============================================================================
// rta_tx_status.sv : trailer status, dirty flag and refresh
// ============================================================================

module rta_tx_status
  import rta_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  input  ack_state_t  ack_state,
  input  logic [7:0]  adv_limit,
  input  logic        nak_received,
  input  logic        hold,
  input  logic        freeze_limit,
  input  logic        refresh,

  input  logic        flit_started,
  input  logic        fill,

  output logic        dirty,
  output logic [7:0]  trailer_ack,
  output logic        trailer_nak,
  output logic [7:0]  status_limit,
  output logic        nak_sent
);

  // ==========================================================================
  // Limit freeze
  // ==========================================================================

  // held_limit follows the buffer until the freeze shows, so a frozen
  // trailer carries the limit of the last cycle before the freeze.
  logic [7:0] held_limit;

  always_ff @(posedge clk) begin
    if (rst) begin
      held_limit <= 8'(BUF_SLOTS);
    end else if (~freeze_limit) begin
      held_limit <= adv_limit;
    end
  end

  assign status_limit = freeze_limit ? held_limit : adv_limit;
  assign trailer_ack   = ack_state.ack;
  assign trailer_nak   = ack_state.nak_pending;

  // ==========================================================================
  // Idle refresh
  // ==========================================================================

  logic [7:0] idle_cycles;
  logic       idle_refresh;

  assign idle_refresh = (idle_cycles == 8'hFF) & ~flit_started & ~hold;

  always_ff @(posedge clk) begin
    if (rst) begin
      idle_cycles <= 8'd0;
    end else if (flit_started | hold) begin
      idle_cycles <= 8'd0;
    end else begin
      idle_cycles <= idle_cycles + 8'd1;
    end
  end

  // ==========================================================================
  // Sent status and dirty flag
  // ==========================================================================

  logic [7:0] sent_ack;
  logic [7:0] sent_limit;
  logic       refresh_wanted;
  logic       refresh_event;

  // A request raised in a fill cycle was not seen by that trailer, so it
  // survives the fill.
  assign refresh_event = nak_received
                       | ack_state.refresh
                       | refresh
                       | idle_refresh;

  always_ff @(posedge clk) begin
    if (rst) begin
      refresh_wanted <= 1'b0;
    end else begin
      refresh_wanted <= refresh_event | (refresh_wanted & ~fill);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sent_ack   <= 8'hFF;
      sent_limit <= 8'(BUF_SLOTS);
    end else if (fill) begin
      sent_ack   <= trailer_ack;
      sent_limit <= status_limit;
    end
  end

  assign dirty = ~fill & ((trailer_ack != sent_ack)
                        | (status_limit != sent_limit)
                        | trailer_nak
                        | refresh_wanted);

  assign nak_sent = fill & trailer_nak;

endmodule
