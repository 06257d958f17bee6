// ============================================================================
// rta_sync_late.sv : synchronizer model with late resolution
// ============================================================================

module rta_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] first_stage;
  logic [WIDTH-1:0] held_back = '0;

  // ---------------------------------------------------------------- mode and seed
  // With +sync_late a first stage that samples a changed bit may keep the
  // old value for one more cycle, as a flip-flop that resolves late does.
  // Each instance draws from its own generator, seeded from +seed and its
  // path, so the test's own random stream is the same in both modes.
  bit          late  = 0;
  logic [31:0] state = 32'h1;

  function automatic logic [31:0] next_draw(logic [31:0] value);
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  initial begin
    int    seed_value;
    string path;
    seed_value = 1;
    late = $test$plusargs("sync_late");
    void'($value$plusargs("seed=%d", seed_value));
    path  = $sformatf("%m");
    state = 32'h811C_9DC5 ^ seed_value;
    for (int i = 0; i < path.len(); i++) state = (state ^ path[i]) * 32'h0100_0193;
    if (state == 0) state = 32'h1;
  end

  // ---------------------------------------------------------------- stages
  always @(posedge clk) begin
    for (int i = 0; i < WIDTH; i++) begin
      if (late && d[i] != first_stage[i] && !held_back[i]) begin
        state = next_draw(state);
        held_back[i] <= state[16];
        first_stage[i] <= state[16] ? first_stage[i] : d[i];
      end else begin
        held_back[i] <= 1'b0;
        first_stage[i] <= d[i];
      end
    end
    q <= first_stage;
  end

endmodule
