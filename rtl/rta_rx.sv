// ============================================================================
// rta_rx.sv : flit receiver, CRC check and sequence tracking
// ============================================================================

module rta_rx
  import rta_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 hop_init,

  input  logic                 rx_valid,
  input  logic                 rx_start,
  input  logic [BEAT_BITS-1:0] rx_data,

  output xfer_t                to_buf,
  output far_info_t            far_info,
  output ack_state_t           ack_state,
  input  logic                 nak_sent,

  output logic                 ev_kept,
  output logic                 ev_crc_error,
  output logic                 ev_discarded,
  output logic                 ev_nak_rcvd
);

  // ==========================================================================
  // Input registers
  // ==========================================================================

  logic                 in_valid;
  logic                 in_start;
  logic [BEAT_BITS-1:0] in_data;
  logic                 in_blocked;

  // The pins go straight into these flops, so they carry no reset. A beat
  // taken during reset is dropped through in_blocked instead.
  always_ff @(posedge clk) begin
    in_valid <= rx_valid;
    in_start <= rx_start;
    in_data  <= rx_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      in_blocked <= 1'b1;
    end else begin
      in_blocked <= hop_init;
    end
  end

  // ==========================================================================
  // Framing
  // ==========================================================================

  logic       flit_open;
  logic [2:0] next_index;
  logic       beat_present;
  logic       start_beat;
  logic       follow_beat;
  logic       last_beat;
  logic       cut_flit;
  logic [2:0] beat_index;

  assign beat_present = in_valid & ~in_blocked;
  assign start_beat   = beat_present & in_start;
  assign follow_beat  = beat_present & ~in_start & flit_open;
  assign last_beat    = follow_beat & (next_index == 3'd7);
  assign cut_flit     = start_beat & flit_open;
  assign beat_index   = start_beat ? 3'd0 : next_index;

  // a beat with start low outside a flit leaves no trace
  always_ff @(posedge clk) begin
    if (rst) begin
      flit_open  <= 1'b0;
      next_index <= 3'd0;
    end else if (start_beat) begin
      flit_open  <= 1'b1;
      next_index <= 3'd1;
    end else if (follow_beat) begin
      flit_open  <= ~last_beat;
      next_index <= next_index + 3'd1;
    end
  end

  // ==========================================================================
  // Header capture, beat 0
  // ==========================================================================

  logic [1:0] header_type;
  logic [7:0] header_seq;
  logic [7:0] header_tcount;

  always_ff @(posedge clk) begin
    if (rst) begin
      header_type   <= 2'd0;
      header_seq    <= 8'd0;
      header_tcount <= 8'd0;
    end else if (start_beat) begin
      header_type   <= in_data[HDR_TYPE_LSB +: 2];
      header_seq    <= in_data[HDR_SEQ_LSB +: 8];
      header_tcount <= in_data[HDR_TCOUNT_LSB +: 8];
    end
  end

  // ==========================================================================
  // Running CRC
  // ==========================================================================

  // One row per CRC bit, naming the inputs that the bit depends on. The
  // tables are built from the bit-serial package functions at elaboration,
  // so each bit becomes one flat XOR that synthesis can balance.
  function automatic logic [31:0][BEAT_BITS-1:0] data_rows();
    logic [31:0] column;
    data_rows = '0;
    for (int i = 0; i < TRL_CRC_LSB; i++) begin
      column = crc_last_beat(32'h0, BEAT_BITS'(1) << i);
      for (int j = 0; j < 32; j++) begin
        data_rows[j][i] = column[j];
      end
    end
  endfunction

  function automatic logic [31:0][31:0] register_rows(input logic full_beat);
    logic [31:0] column;
    register_rows = '0;
    for (int k = 0; k < 32; k++) begin
      if (full_beat) begin
        column = crc_full_beat(32'(1) << k, '0);
      end else begin
        column = crc_last_beat(32'(1) << k, '0);
      end
      for (int j = 0; j < 32; j++) begin
        register_rows[j][k] = column[j];
      end
    end
  endfunction

  localparam logic [31:0][BEAT_BITS-1:0] LOW_ROWS  = data_rows();
  localparam logic [31:0][31:0]          FULL_ROWS = register_rows(1'b1);
  localparam logic [31:0][31:0]          LAST_ROWS = register_rows(1'b0);

  logic [31:0] crc_running;
  logic [31:0] crc_base;
  logic [31:0] crc_top;
  logic [31:0] crc_low_term;
  logic [31:0] crc_next;
  logic [31:0] crc_final;
  logic        crc_match;

  // The CRC is linear, so both the running update and the beat 7 check are
  // split into a term of bits 223:0 and a term of the register, and share
  // the large term. A full beat equals the register xor bits 255:224,
  // advanced over 256 zero bits, plus that term.
  assign crc_base = in_start ? CRC_INIT : crc_running;
  assign crc_top  = in_data[TRL_CRC_LSB +: 32];

  for (genvar j = 0; j < 32; j++) begin : g_crc
    assign crc_low_term[j] = ^(in_data & LOW_ROWS[j]);
    assign crc_next[j]     = ^((crc_base ^ crc_top) & FULL_ROWS[j]) ^ crc_low_term[j];
    assign crc_final[j]    = ^(crc_running & LAST_ROWS[j]) ^ crc_low_term[j];
  end

  assign crc_match = crc_final == crc_top;

  always_ff @(posedge clk) begin
    if (rst) begin
      crc_running <= CRC_INIT;
    end else if (beat_present) begin
      crc_running <= crc_next;
    end
  end

  // ==========================================================================
  // Verdict, beat 7 or a cut flit
  // ==========================================================================

  logic [7:0] expected_seq;
  logic [7:0] expected_tcount;
  logic       awaiting;
  logic       awaiting_unconfirmed;

  logic       type_payload;
  logic       type_credit;
  logic       flit_good;
  logic       flit_failed;
  logic       payload_good;
  logic [7:0] seq_distance;
  logic       seq_in_order;
  logic       seq_ahead;
  logic       seq_behind;
  logic       flit_kept;
  logic       flit_discarded;
  logic       awaiting_withdrawn;
  logic       awaiting_held;
  logic       awaiting_after_good;
  logic       raise_nak;
  logic [7:0] tcount_gap;
  logic [7:0] free_count;

  assign type_payload   = header_type == FLIT_PAYLOAD;
  assign type_credit    = header_type == FLIT_CREDIT;
  assign flit_good      = last_beat & crc_match & (type_payload | type_credit);
  assign flit_failed    = cut_flit | (last_beat & ~(crc_match & (type_payload | type_credit)));
  assign payload_good   = flit_good & type_payload;

  assign seq_distance   = header_seq - expected_seq;
  assign seq_in_order   = seq_distance == 8'd0;
  assign seq_behind     = seq_distance[7];
  assign seq_ahead      = ~seq_in_order & ~seq_behind;
  assign flit_kept      = payload_good & seq_in_order;
  assign flit_discarded = payload_good & ~seq_in_order;

  // A good flit without a transmission-count gap shows that only credit-only
  // flits failed since the previous good flit, so the wait that they set is
  // dropped before the flit is judged. A duplicate ends the wait as a kept
  // flit does, because the replay that sent it reaches E before any later
  // flit, and a nak is then raised if E fails or is lost.
  assign awaiting_withdrawn  = awaiting_unconfirmed & (header_tcount == expected_tcount);
  assign awaiting_held       = awaiting & ~awaiting_withdrawn;
  assign awaiting_after_good = type_payload ? seq_ahead : awaiting_held;
  assign raise_nak           = (flit_failed & ~awaiting) | (payload_good & seq_ahead & ~awaiting_held);

  // A credit-only flit carries the count of sequenced transmissions before
  // it, and a channel keeps order, so its gap is all lost. A discarded flit
  // frees its own slot on top of the gap.
  assign tcount_gap     = header_tcount - expected_tcount;
  assign free_count     = tcount_gap + {7'd0, type_payload & ~seq_in_order};

  // ==========================================================================
  // Receiver state
  // ==========================================================================

  logic [7:0] ack_number;
  logic       nak_pending;
  logic       refresh;

  always_ff @(posedge clk) begin
    if (rst) begin
      expected_seq <= 8'd0;
      ack_number   <= 8'hFF;
    end else if (flit_kept) begin
      expected_seq <= expected_seq + 8'd1;
      ack_number   <= expected_seq;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      expected_tcount <= 8'd0;
    end else if (flit_good) begin
      expected_tcount <= header_tcount + {7'd0, type_payload};
    end
  end

  // The state after a good flit is formed from registers alone, so the CRC
  // result only chooses between it and the state after a failed flit.
  always_ff @(posedge clk) begin
    if (rst) begin
      awaiting <= 1'b0;
    end else if (flit_good) begin
      awaiting <= awaiting_after_good;
    end else if (flit_failed) begin
      awaiting <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      awaiting_unconfirmed <= 1'b0;
    end else if (flit_good) begin
      awaiting_unconfirmed <= 1'b0;
    end else if (flit_failed & ~awaiting) begin
      awaiting_unconfirmed <= 1'b1;
    end
  end

  // The transmitter sees the new ack and nak one cycle after the verdict,
  // as the far end's ack, so both reach the status in the same cycle.
  logic [7:0] ack_shown;
  logic       nak_raised;

  always_ff @(posedge clk) begin
    if (rst) begin
      ack_shown  <= 8'hFF;
      nak_raised <= 1'b0;
    end else begin
      ack_shown  <= ack_number;
      nak_raised <= raise_nak;
    end
  end

  // A nak raised in the cycle in which a trailer takes the previous one
  // wins, because that trailer carried the status from before the new error.
  always_ff @(posedge clk) begin
    if (rst) begin
      nak_pending <= 1'b0;
    end else if (nak_raised) begin
      nak_pending <= 1'b1;
    end else if (nak_sent) begin
      nak_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      refresh <= 1'b0;
    end else begin
      refresh <= flit_discarded & seq_behind;
    end
  end

  assign ack_state.ack         = ack_shown;
  assign ack_state.nak_pending = nak_pending;
  assign ack_state.refresh     = refresh;

  // ==========================================================================
  // Far end's trailer
  // ==========================================================================

  logic       far_valid;
  logic [7:0] far_ack;
  logic       far_nak;
  logic [7:0] far_limit;

  always_ff @(posedge clk) begin
    if (rst) begin
      far_valid <= 1'b0;
    end else begin
      far_valid <= flit_good;
    end
  end

  // fields hold the last good trailer between pulses
  always_ff @(posedge clk) begin
    if (rst) begin
      far_ack   <= 8'hFF;
      far_nak   <= 1'b0;
      far_limit <= 8'(BUF_SLOTS);
    end else if (flit_good) begin
      far_ack   <= in_data[TRL_ACK_LSB +: 8];
      far_nak   <= in_data[TRL_NAK_BIT];
      far_limit <= in_data[TRL_LIMIT_LSB +: 8];
    end
  end

  assign far_info.valid = far_valid;
  assign far_info.ack   = far_ack;
  assign far_info.nak   = far_nak;
  assign far_info.limit = far_limit;

  // ==========================================================================
  // Output stage toward the buffer
  // ==========================================================================

  logic                 out_beat_valid;
  logic [2:0]           out_beat_index;
  logic [BEAT_BITS-1:0] out_data;
  logic                 out_verdict_valid;
  logic                 out_keep;
  logic [7:0]           out_free_now;

  always_ff @(posedge clk) begin
    out_data <= in_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_beat_valid    <= 1'b0;
      out_beat_index    <= 3'd0;
      out_verdict_valid <= 1'b0;
      out_keep          <= 1'b0;
      out_free_now      <= 8'd0;
    end else begin
      out_beat_valid    <= start_beat | follow_beat;
      out_beat_index    <= beat_index;
      out_verdict_valid <= last_beat | cut_flit;
      out_keep          <= flit_kept;
      out_free_now      <= flit_good ? free_count : 8'd0;
    end
  end

  assign to_buf.beat_valid    = out_beat_valid;
  assign to_buf.beat_index    = out_beat_index;
  assign to_buf.data          = out_data;
  assign to_buf.verdict_valid = out_verdict_valid;
  assign to_buf.keep          = out_keep;
  assign to_buf.free_now      = out_free_now;

  // ==========================================================================
  // Event strobes
  // ==========================================================================

  assign ev_kept = out_keep;

  always_ff @(posedge clk) begin
    if (rst) begin
      ev_crc_error <= 1'b0;
      ev_discarded <= 1'b0;
      ev_nak_rcvd  <= 1'b0;
    end else begin
      ev_crc_error <= flit_failed;
      ev_discarded <= flit_discarded;
      ev_nak_rcvd  <= flit_good & in_data[TRL_NAK_BIT];
    end
  end

endmodule
