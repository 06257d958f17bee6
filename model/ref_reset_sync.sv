// ============================================================================
// ref_reset_sync.sv : reset pin register and two further stages
// ============================================================================
module ref_reset_sync (
  input  logic clock,
  input  logic reset_pin_n,
  output logic in_reset
);

  logic [2:0] stage = 3'b000;

  always @(posedge clock) stage <= {stage[1:0], reset_pin_n};

  assign in_reset = !stage[2];

endmodule
