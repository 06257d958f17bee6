// ============================================================================
// rta_tx_crc.sv : CRC-32 of one transmitted beat
// ============================================================================

module rta_tx_crc
  import rta_pkg::*;
(
  input  logic [BEAT_BITS-1:0] beat,
  output logic [31:0]          beat_full,
  output logic [31:0]          beat_last,

  input  logic [31:0]          state,
  output logic [31:0]          state_full,
  output logic [31:0]          state_last
);

  // ==========================================================================
  // Parity tables
  // ==========================================================================

  // Row j lists the inputs whose parity gives CRC bit j. The rows come from
  // the package functions at elaboration, so each bit is one flat XOR.
  function automatic logic [31:0][TRL_CRC_LSB-1:0] low_rows();
    logic [31:0] column;
    low_rows = '0;
    for (int i = 0; i < TRL_CRC_LSB; i++) begin
      column = crc_last_beat(32'd0, BEAT_BITS'(1) << i);
      for (int j = 0; j < 32; j++) begin
        low_rows[j][i] = column[j];
      end
    end
  endfunction

  function automatic logic [31:0][31:0] state_rows(input logic whole_beat);
    logic [31:0] column;
    state_rows = '0;
    for (int k = 0; k < 32; k++) begin
      if (whole_beat) begin
        column = crc_full_beat(32'd1 << k, '0);
      end else begin
        column = crc_last_beat(32'd1 << k, '0);
      end
      for (int j = 0; j < 32; j++) begin
        state_rows[j][k] = column[j];
      end
    end
  endfunction

  localparam logic [31:0][TRL_CRC_LSB-1:0] LOW_ROWS  = low_rows();
  localparam logic [31:0][31:0]            FULL_ROWS = state_rows(1'b1);
  localparam logic [31:0][31:0]            LAST_ROWS = state_rows(1'b0);

  // ==========================================================================
  // Beat and state terms
  // ==========================================================================

  // The CRC is linear, so a beat's share and the running state's share are
  // formed apart and joined one cycle later. Bits 255:224 of a whole beat
  // enter the register first, like the state, and share its table.
  for (genvar j = 0; j < 32; j++) begin : g_bit
    assign beat_last[j]  = ^(beat[TRL_CRC_LSB-1:0] & LOW_ROWS[j]);
    assign beat_full[j]  = ^(beat[BEAT_BITS-1:TRL_CRC_LSB] & FULL_ROWS[j]) ^ beat_last[j];
    assign state_full[j] = ^(state & FULL_ROWS[j]);
    assign state_last[j] = ^(state & LAST_ROWS[j]);
  end

endmodule
