// ============================================================================
// rta_xfer.sv : two beat stages along the strip
// ============================================================================

module rta_xfer
  import rta_pkg::*;
(
  input  logic  clk,
  input  logic  rst,
  input  logic  scan_en,
  input  xfer_t in,
  output xfer_t out
);

  // ==========================================================================
  // First stage
  // ==========================================================================

  logic                 first_clk;
  logic                 first_beat_valid;
  logic [2:0]           first_beat_index;
  logic [BEAT_BITS-1:0] first_data;
  logic                 first_verdict_valid;
  logic                 first_keep;
  logic [7:0]           first_free_now;

  rta_clock_gate u_gate_first (
    .clk       (clk),
    .enable    (in.beat_valid),
    .scan_en   (scan_en),
    .gated_clk (first_clk)
  );

  always_ff @(posedge first_clk) begin
    first_data <= in.data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      first_beat_valid    <= 1'b0;
      first_beat_index    <= 3'd0;
      first_verdict_valid <= 1'b0;
      first_keep          <= 1'b0;
      first_free_now      <= 8'd0;
    end else begin
      first_beat_valid    <= in.beat_valid;
      first_beat_index    <= in.beat_index;
      first_verdict_valid <= in.verdict_valid;
      first_keep          <= in.keep;
      first_free_now      <= in.free_now;
    end
  end

  // ==========================================================================
  // Second stage
  // ==========================================================================

  logic                 second_clk;
  logic                 second_beat_valid;
  logic [2:0]           second_beat_index;
  logic [BEAT_BITS-1:0] second_data;
  logic                 second_verdict_valid;
  logic                 second_keep;
  logic [7:0]           second_free_now;

  rta_clock_gate u_gate_second (
    .clk       (clk),
    .enable    (first_beat_valid),
    .scan_en   (scan_en),
    .gated_clk (second_clk)
  );

  always_ff @(posedge second_clk) begin
    second_data <= first_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      second_beat_valid    <= 1'b0;
      second_beat_index    <= 3'd0;
      second_verdict_valid <= 1'b0;
      second_keep          <= 1'b0;
      second_free_now      <= 8'd0;
    end else begin
      second_beat_valid    <= first_beat_valid;
      second_beat_index    <= first_beat_index;
      second_verdict_valid <= first_verdict_valid;
      second_keep          <= first_keep;
      second_free_now      <= first_free_now;
    end
  end

  assign out.beat_valid    = second_beat_valid;
  assign out.beat_index    = second_beat_index;
  assign out.data          = second_data;
  assign out.verdict_valid = second_verdict_valid;
  assign out.keep          = second_keep;
  assign out.free_now      = second_free_now;

endmodule
