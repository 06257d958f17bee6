// ============================================================================
// rta_reset.sv : reset pin register and distribution stages
// ============================================================================

module rta_reset #(
  parameter int STAGES = 3
) (
  input  logic              clk,
  input  logic              rst_n_pin,
  output logic [STAGES-2:0] ahead,
  output logic              rst
);

  // ahead[0] is the pin register and ahead[k] holds the pin sampled k edges
  // before it, so the internal reset follows the pin by STAGES rising edges
  // of its own clock and ahead shows each reset before it arrives.
  always_ff @(posedge clk) begin
    ahead <= {ahead[STAGES-3:0], ~rst_n_pin};
    rst   <= ahead[STAGES-2];
  end

endmodule
