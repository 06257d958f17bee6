// ============================================================================
// rta_pkg.sv : flit format, unit bundles and CRC-32
// ============================================================================

package rta_pkg;

  // ---------------------------------------------------------------- sizes
  localparam int BEAT_BITS    = 256;
  localparam int FLIT_BEATS   = 8;
  localparam int BUF_SLOTS    = 16;
  localparam int REPLAY_FLITS = 32;
  localparam int SB_BITS      = 32;

  // ---------------------------------------------------------------- header, beat 0
  localparam int HDR_TYPE_LSB   = 0;
  localparam int HDR_SEQ_LSB    = 8;
  localparam int HDR_TCOUNT_LSB = 16;
  localparam int HDR_BITS       = 32;

  localparam logic [1:0] FLIT_PAYLOAD = 2'b01;
  localparam logic [1:0] FLIT_CREDIT  = 2'b10;

  // ---------------------------------------------------------------- trailer, beat 7
  localparam int TRL_ACK_LSB   = 192;
  localparam int TRL_NAK_BIT   = 200;
  localparam int TRL_LIMIT_LSB = 208;
  localparam int TRL_CRC_LSB   = 224;

  // payload bits of beat 7 lie below the trailer fields
  localparam int TRL_PAYLOAD_BITS = 192;

  // ---------------------------------------------------------------- sideband opcodes
  localparam logic [7:0] SB_HOP_STATE  = 8'h01;
  localparam logic [7:0] SB_INIT_DONE  = 8'h02;
  localparam logic [7:0] SB_PEER_STATE = 8'h81;
  localparam logic [7:0] SB_INIT_REQ   = 8'h82;

  // ---------------------------------------------------------------- hop states
  typedef enum logic [1:0] {
    HOP_INIT    = 2'd0,
    HOP_UP      = 2'd1,
    HOP_RETRAIN = 2'd2
  } hop_state_t;

  // ---------------------------------------------------------------- receiver to buffer
  // One beat and, separately, the verdict of the flit that owns the write slot.
  typedef struct packed {
    logic                 beat_valid;
    logic [2:0]           beat_index;
    logic [BEAT_BITS-1:0] data;
    logic                 verdict_valid;
    logic                 keep;
    logic [7:0]           free_now;
  } xfer_t;

  // ---------------------------------------------------------------- buffer to transmitter
  typedef struct packed {
    logic [4:0] count;
    logic [3:0] head;
    logic [3:0] wr_slot;
    logic [3:0] wr_beats;
    logic       verdict_keep;
    logic       verdict_drop;
  } buf_status_t;

  // ---------------------------------------------------------------- receiver to transmitter
  // Fields of a good flit's header and trailer from the far end.
  typedef struct packed {
    logic       valid;
    logic [7:0] ack;
    logic       nak;
    logic [7:0] limit;
  } far_info_t;

  // What the local receiver asks its own side's transmitter to send.
  typedef struct packed {
    logic [7:0] ack;
    logic       nak_pending;
    logic       refresh;
  } ack_state_t;

  // ---------------------------------------------------------------- coordinator to transmitter
  typedef struct packed {
    logic hold;
    logic freeze_limit;
    logic replay_all;
    logic refresh;
  } tx_control_t;

  // ---------------------------------------------------------------- event counter strobes
  typedef struct packed {
    logic flit_sent;
    logic replay_timeout;
    logic replay_started;
    logic nak_received;
    logic nak_sent;
    logic discarded;
    logic crc_error;
    logic flit_kept;
  } side_events_t;

  // ---------------------------------------------------------------- CRC-32
  // Polynomial 0x04C11DB7, no reflection, no final inversion. Bits enter
  // most significant first. The running value starts at all ones per flit.
  localparam logic [31:0] CRC_POLY = 32'h04C11DB7;
  localparam logic [31:0] CRC_INIT = 32'hFFFFFFFF;

  function automatic logic [31:0] crc_step(input logic [31:0] crc, input logic bit_in);
    logic feedback;
    feedback = crc[31] ^ bit_in;
    crc_step = {crc[30:0], 1'b0} ^ (feedback ? CRC_POLY : 32'h0);
  endfunction

  function automatic logic [31:0] crc_full_beat(input logic [31:0] crc, input logic [BEAT_BITS-1:0] data);
    logic [31:0] next;
    next = crc;
    for (int i = BEAT_BITS - 1; i >= 0; i--) begin
      next = crc_step(next, data[i]);
    end
    crc_full_beat = next;
  endfunction

  function automatic logic [31:0] crc_last_beat(input logic [31:0] crc, input logic [BEAT_BITS-1:0] data);
    logic [31:0] next;
    next = crc;
    for (int i = TRL_CRC_LSB - 1; i >= 0; i--) begin
      next = crc_step(next, data[i]);
    end
    crc_last_beat = next;
  endfunction

endpackage
