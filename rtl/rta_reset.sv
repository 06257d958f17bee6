// ============================================================================
// rta_reset.sv : reset pin register and distribution stages
// ============================================================================

module rta_reset (
  input  logic clk,
  input  logic rst_n_pin,
  output logic rst
);

  logic pin_sample;
  logic stage_one;

  // The pin is registered once and then pipelined, so the internal reset
  // follows the pin by three rising edges of its own clock.
  always_ff @(posedge clk) begin
    pin_sample <= ~rst_n_pin;
    stage_one  <= pin_sample;
    rst        <= stage_one;
  end

endmodule
