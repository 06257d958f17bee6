// ============================================================================
// rta_tb_pkg.sv : testbench flit format, CRC and payload generator
// ============================================================================

package rta_tb_pkg;

  // ---------------------------------------------------------------- flit layout
  typedef logic [255:0]  beat_t;
  typedef logic [2047:0] flit_t;

  localparam logic [1:0] TYPE_PAYLOAD = 2'b01;
  localparam logic [1:0] TYPE_CREDIT  = 2'b10;

  localparam logic [31:0] CRC_POLY = 32'h04C11DB7;

  // ---------------------------------------------------------------- sideband
  localparam logic [7:0] OP_HOP_STATE  = 8'h01;
  localparam logic [7:0] OP_INIT_DONE  = 8'h02;
  localparam logic [7:0] OP_PEER_STATE = 8'h81;
  localparam logic [7:0] OP_INIT_REQ   = 8'h82;

  // ---------------------------------------------------------------- registers
  localparam logic [11:0] REG_ID          = 12'h000;
  localparam logic [11:0] REG_CTRL        = 12'h004;
  localparam logic [11:0] REG_STATUS      = 12'h008;
  localparam logic [11:0] REG_COUNT_CLEAR = 12'h00C;
  localparam logic [11:0] REG_COUNTER0    = 12'h040;

  localparam logic [31:0] ID_VALUE   = 32'h52544131;
  localparam logic [31:0] CTRL_RESET = 32'h0000001F;

  // ---------------------------------------------------------------- far end controls and status
  // Counts in the controls are cumulative: the far end or channel acts once
  // for every step that the count is ahead of what it has done.
  typedef struct packed {
    logic        source_on;
    logic [31:0] source_limit;
    logic        drain_on;
    logic [31:0] released;
    logic [7:0]  timeout;
    logic        hold;
    logic [15:0] retrain_ends;
    logic [15:0] bad_types;
    logic [15:0] overruns;
    logic [15:0] lost_allowed;
    logic        allow_gap;
  } far_control_t;

  typedef struct packed {
    logic [31:0] kept;
    logic [63:0] kept_cycle;
    logic [31:0] source_index;
    logic [31:0] sink_index;
    logic [31:0] sent_replayed;
    logic [31:0] sent_credit;
    logic [31:0] failed_flits;
    logic [31:0] injected_flits;
    logic [31:0] discards;
    logic [31:0] duplicates;
    logic [31:0] naks_received;
    logic [31:0] naks_sent;
    logic [31:0] replays;
    logic [31:0] timeouts;
    logic [31:0] lost_to_reset;
    logic [31:0] lost_skipped;
    logic [31:0] bad_types;
    logic [7:0]  furthest_ahead;
    logic [31:0] held;
    logic [7:0]  credits;
    logic [7:0]  unacked;
    logic        replay_active;
    logic        busy;
  } far_status_t;

  typedef struct packed {
    logic        down;
    logic        drop_all;
    logic [15:0] drop_payload;
    logic [15:0] drop_credit;
    logic [15:0] drop_nak;
    logic [15:0] corrupt_payload;
    logic [15:0] corrupt_credit;
    logic [15:0] retype_credit;
    logic [15:0] cuts;
    logic [15:0] gaps;
    logic [15:0] strays;
  } channel_control_t;

  typedef struct packed {
    logic [31:0] flits;
    logic [31:0] dropped;
    logic [31:0] damaged;
    logic        empty;
  } channel_status_t;

  typedef struct packed {
    logic        enable;
    logic        out_stall;
    logic        retraining;
    logic        stale_answers;
    logic        hold_answer;
    logic        stream;
    logic [15:0] drain_cycles;
    logic [15:0] fillers;
    logic [15:0] answers;
  } manager_control_t;

  typedef struct packed {
    logic [31:0] init_requests;
    logic [31:0] peer_messages;
    logic        peer_state;
    logic [31:0] messages_sent;
    logic        reported;
    logic [7:0]  last_request;
    logic [31:0] stale_sent;
    logic [31:0] streamed;
  } manager_status_t;

  // ---------------------------------------------------------------- flit seen at a port
  typedef struct packed {
    logic [63:0] start;
    logic [63:0] finish;
    logic [1:0]  kind;
    logic [7:0]  seq;
    logic [7:0]  tcount;
    logic [7:0]  header_limit;
    logic [7:0]  ack;
    logic        nak;
    logic [7:0]  limit;
  } flit_record_t;

  // ---------------------------------------------------------------- run status
  bit failed;
  int errors;

  function automatic void note(string text);
    if (!failed) $display("%s", text);
  endfunction

  // Every check in the bench ends here, so that BENCH FAIL is printed once
  // and stays the last line of the run.
  function automatic void fail(string text);
    if (!failed) begin
      $display("ERROR %s", text);
      $display("BENCH FAIL");
      failed = 1;
      $finish;
    end
  endfunction

  // ---------------------------------------------------------------- field access
  function automatic beat_t get_beat(flit_t flit, int index);
    return flit[index*256 +: 256];
  endfunction

  function automatic logic [1:0] get_type(flit_t flit);
    return flit[1:0];
  endfunction

  function automatic logic [7:0] get_seq(flit_t flit);
    return flit[15:8];
  endfunction

  function automatic logic [7:0] get_tcount(flit_t flit);
    return flit[23:16];
  endfunction

  function automatic logic [7:0] get_header_limit(flit_t flit);
    return flit[31:24];
  endfunction

  function automatic logic [7:0] get_ack(flit_t flit);
    return flit[7*256 + 192 +: 8];
  endfunction

  function automatic logic get_nak(flit_t flit);
    return flit[7*256 + 200];
  endfunction

  function automatic logic [7:0] get_limit(flit_t flit);
    return flit[7*256 + 208 +: 8];
  endfunction

  function automatic logic [31:0] get_crc(flit_t flit);
    return flit[7*256 + 224 +: 32];
  endfunction

  function automatic flit_t set_header(flit_t flit, logic [1:0] kind, logic [7:0] seq, logic [7:0] tcount);
    flit[31:0] = {8'h00, tcount, seq, 6'h00, kind};
    return flit;
  endfunction

  function automatic flit_t set_trailer(flit_t flit, logic [7:0] ack, logic nak, logic [7:0] limit);
    flit[7*256 + 192 +: 64] = {32'h0, 8'h00, limit, 7'h00, nak, ack};
    return flit;
  endfunction

  // payload bits only: header, trailer and reserved fields cleared
  function automatic flit_t payload_bits(flit_t flit);
    flit[31:0] = '0;
    flit[7*256 + 192 +: 64] = '0;
    return flit;
  endfunction

  function automatic bit reserved_clear(flit_t flit);
    return flit[7:2] == 0 && flit[7*256 + 201 +: 7] == 0 && flit[7*256 + 216 +: 8] == 0;
  endfunction

  // ---------------------------------------------------------------- CRC-32
  logic [31:0] crc_table [256];
  bit          crc_table_ready;

  function automatic void crc_table_fill();
    for (int value = 0; value < 256; value++) begin
      logic [31:0] crc;
      crc = {value[7:0], 24'h0};
      for (int i = 0; i < 8; i++) crc = crc[31] ? {crc[30:0], 1'b0} ^ CRC_POLY : {crc[30:0], 1'b0};
      crc_table[value] = crc;
    end
    crc_table_ready = 1;
  endfunction

  // Bits go in most significant first, beat 0 to beat 7, and stop below the
  // CRC field, which is 252 bytes in all.
  function automatic logic [31:0] crc_of(flit_t flit);
    logic [31:0] crc;
    if (!crc_table_ready) crc_table_fill();
    crc = 32'hFFFFFFFF;
    for (int beat = 0; beat < 8; beat++) begin
      beat_t data;
      int    bytes;
      data  = flit[beat*256 +: 256];
      bytes = (beat == 7) ? 28 : 32;
      if (beat == 7) data = data << 32;
      for (int i = 0; i < bytes; i++) begin
        logic [7:0] value;
        value = data[255 - 8*i -: 8];
        crc   = {crc[23:0], 8'h00} ^ crc_table[crc[31:24] ^ value];
      end
    end
    return crc;
  endfunction

  function automatic flit_t seal(flit_t flit);
    flit[7*256 + 224 +: 32] = crc_of(flit);
    return flit;
  endfunction

  function automatic bit crc_good(flit_t flit);
    return crc_of(flit) == get_crc(flit);
  endfunction

  // ---------------------------------------------------------------- payload
  // Payload of flit number index from one side. Beat 0 bits 63:32 hold the
  // index and bits 95:64 the side and seed, and the rest is a hash stream, so
  // the sink can rebuild the whole flit from what it received.
  function automatic logic [31:0] mix(logic [31:0] value);
    value = value ^ (value >> 16);
    value = value * 32'h7FEB352D;
    value = value ^ (value >> 15);
    value = value * 32'h846CA68B;
    value = value ^ (value >> 16);
    return value;
  endfunction

  function automatic flit_t make_payload(logic [31:0] seed, int side, logic [31:0] index);
    flit_t       flit;
    logic [31:0] state;
    state = mix(seed ^ mix(index + 32'h9E3779B9 * (side + 1)));
    for (int word = 0; word < 64; word++) begin
      state = mix(state + 32'h6D2B79F5);
      flit[word*32 +: 32] = state;
    end
    flit[63:32] = index;
    flit[95:64] = {side[7:0], seed[23:0]};
    return payload_bits(flit);
  endfunction

  function automatic logic [31:0] payload_index(flit_t flit);
    return flit[63:32];
  endfunction

endpackage
