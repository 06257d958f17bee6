// ============================================================================
// rta_limit_pipe.sv : two credit-limit stages along the strip
// ============================================================================

module rta_limit_pipe (
  input  logic       clk,
  input  logic       rst,
  input  logic [7:0] in,
  output logic [7:0] out
);

  logic [7:0] middle;

  // both stages reset to the initial limit of 16
  always_ff @(posedge clk) begin
    if (rst) begin
      middle <= 8'd16;
      out    <= 8'd16;
    end else begin
      middle <= in;
      out    <= middle;
    end
  end

endmodule
