// ============================================================================
// rta_regs_counter.sv : 32-bit event counter with clear
// ============================================================================

module rta_regs_counter (
  input  logic        clk,
  input  logic        rst,
  input  logic        clear,
  input  logic        event_strobe,
  output logic [31:0] count
);

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      count <= '0;
    end else if (event_strobe) begin
      count <= count + 32'd1;
    end
  end

endmodule
