// ============================================================================
// ref_reset_sync.sv : reset pin register and further stages
// ============================================================================
module ref_reset_sync #(
  parameter int STAGES = 3
) (
  input  logic              clock,
  input  logic              reset_pin_n,
  output logic              in_reset,
  output logic [STAGES-1:0] stage_reset
);

  // Stage 0 is the pin register. The domain's logic takes its reset state
  // at every edge at which the last stage holds a reset.
  logic [STAGES-1:0] stage = '0;

  always @(posedge clock) stage <= {stage[STAGES-2:0], reset_pin_n};

  assign stage_reset = ~stage;
  assign in_reset    = !stage[STAGES-1];

endmodule
