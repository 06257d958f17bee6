// ============================================================================
// rta_tb_far_end.sv : far-end link partner with source and sink
// ============================================================================

module rta_tb_far_end
  import rta_tb_pkg::*;
#(
  parameter string NAME        = "host",
  parameter int    SIDE        = 0,
  parameter int    DRAIN_DELAY = 13
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         init_hold,
  input  logic [31:0]  seed,
  input  far_control_t control,
  output far_status_t  status,

  output logic         tx_valid = 0,
  output logic         tx_start = 0,
  output logic [255:0] tx_data  = '0,

  input  logic         rx_valid,
  input  logic         rx_start,
  input  logic [255:0] rx_data,
  input  logic         rx_injected,
  input  logic         rx_cut
);

  // ---------------------------------------------------------------- statistics
  int          kept           = 0;
  longint      kept_cycle     = 0;
  int          sent_replayed  = 0;
  int          sent_credit    = 0;
  int          failed_flits   = 0;
  int          injected_flits = 0;
  int          discards       = 0;
  int          duplicates     = 0;
  int          naks_received  = 0;
  int          naks_sent      = 0;
  int          replays        = 0;
  int          timeouts       = 0;
  int          lost_to_reset  = 0;
  int          released       = 0;
  int          retrain_ends   = 0;
  int          bad_types      = 0;
  int          overruns       = 0;
  int          lost_taken     = 0;
  logic [7:0]  furthest_ahead = '0;
  bit          hold           = 0;

  // ---------------------------------------------------------------- transmit state
  longint      cycle              = 0;
  logic [7:0]  next_seq           = '0;
  logic [7:0]  acked              = '0;
  logic [7:0]  tcount             = '0;
  logic [7:0]  spent              = '0;
  logic [7:0]  far_limit          = '0;
  bit          replay_active      = 0;
  logic [7:0]  replay_ptr         = '0;
  int          timer              = 0;
  int          idle_cycles        = 0;
  flit_t       replay_store [256] = '{default: '0};
  logic [31:0] source_index       = '0;
  int          unfreed_overruns   = 0;

  bit          mux_busy = 0;
  int          mux_beat = 0;
  flit_t       mux_flit = '0;

  bit          stage_valid [2] = '{default: '0};
  bit          stage_start [2] = '{default: '0};
  beat_t       stage_data  [2] = '{default: '0};

  // ---------------------------------------------------------------- receive state
  bit          rx_open         = 0;
  int          rx_count        = 0;
  bit          rx_marked       = 0;
  flit_t       rx_flit         = '0;
  logic [7:0]  expected_seq    = '0;
  logic [7:0]  expected_tcount = '0;
  bit          awaiting        = 0;
  bit          nak_pending     = 0;
  bit          refresh         = 0;
  logic [7:0]  freed           = '0;
  logic [7:0]  last_ack_sent   = '0;
  logic [7:0]  last_limit_sent = '0;
  int          occupied        = 0;
  int          held            = 0;
  logic [31:0] sink_index      = '0;
  bit          gap_armed       = 0;

  typedef struct {
    longint     due;
    bit         good;
    flit_t      flit;
  } verdict_t;

  verdict_t    verdicts [$];
  longint      free_due [$];
  bit          free_slot [$];

  // ---------------------------------------------------------------- helpers
  function automatic logic [7:0] unacked();
    return next_seq - acked - 8'd1;
  endfunction

  // A flit sent past the credits leaves spent ahead of the limit until the
  // adapter frees it, which counts as no credit.
  function automatic logic [7:0] credits();
    logic [7:0] left;
    left = far_limit - spent;
    return left[7] ? 8'd0 : left;
  endfunction

  function automatic bit dirty();
    return (expected_seq - 8'd1) != last_ack_sent || (8'd16 + freed) != last_limit_sent
           || nak_pending || refresh;
  endfunction

  function automatic void schedule_free(longint due, bit slot);
    free_due.push_back(due);
    free_slot.push_back(slot);
  endfunction

  // ---------------------------------------------------------------- status
  always_comb begin
    status.kept           = kept;
    status.kept_cycle     = kept_cycle;
    status.source_index   = source_index;
    status.sink_index     = sink_index;
    status.sent_replayed  = sent_replayed;
    status.sent_credit    = sent_credit;
    status.failed_flits   = failed_flits;
    status.injected_flits = injected_flits;
    status.discards       = discards;
    status.duplicates     = duplicates;
    status.naks_received  = naks_received;
    status.naks_sent      = naks_sent;
    status.replays        = replays;
    status.timeouts       = timeouts;
    status.lost_to_reset  = lost_to_reset;
    status.lost_skipped   = lost_taken;
    status.bad_types      = bad_types;
    status.furthest_ahead = furthest_ahead;
    status.held           = held;
    status.credits        = credits();
    status.unacked        = next_seq - acked - 8'd1;
    status.replay_active  = replay_active;
    status.busy           = mux_busy || stage_valid[0] || stage_valid[1] || tx_valid || rx_open
                            || verdicts.size() != 0 || free_due.size() != 0;
  end

  function automatic void start_replay(logic [7:0] from);
    if (unacked() == 0) return;
    replay_active = 1;
    replay_ptr    = from;
    timer         = 0;
    replays++;
  endfunction

  function automatic void protocol_reset();
    next_seq        = 0;
    acked           = 8'd255;
    tcount          = 0;
    spent           = 0;
    far_limit       = 8'd16;
    replay_active   = 0;
    replay_ptr      = 0;
    timer           = 0;
    idle_cycles     = 0;
    mux_busy        = 0;
    mux_beat        = 0;
    stage_valid     = '{0, 0};
    rx_open         = 0;
    rx_count        = 0;
    expected_seq    = 0;
    expected_tcount = 0;
    awaiting        = 0;
    nak_pending     = 0;
    refresh         = 0;
    freed           = 0;
    last_ack_sent   = 8'd255;
    last_limit_sent = 8'd16;
    occupied        = 0;
    held            = 0;
    unfreed_overruns = 0;
    verdicts.delete();
    free_due.delete();
    free_slot.delete();
    if (control.allow_gap) gap_armed = 1;
  endfunction

  // ---------------------------------------------------------------- trailer of a received flit
  function automatic void apply_trailer(flit_t flit);
    logic [7:0] ack;
    logic [7:0] window;
    logic [7:0] margin;
    ack    = get_ack(flit);
    window = unacked();
    if (ack != acked && (ack - acked) <= window) begin
      acked = ack;
      timer = 0;
    end
    if (get_nak(flit)) begin
      naks_received++;
      refresh = 1;
      start_replay(acked + 8'd1);
    end

    // A flit sent past the credits on purpose leaves spent ahead of the
    // limit until the adapter frees it. Any other value over 16 means that
    // the adapter freed credits that were never spent.
    far_limit = get_limit(flit);
    margin    = far_limit - spent;
    if (margin <= 16) unfreed_overruns = 0;
    else if (9'(margin) + 9'(unfreed_overruns) < 9'd256)
      fail($sformatf("%s far end: limit %0d against %0d spent gives %0d credits, more than 16, cycle %0d",
                     NAME, far_limit, spent, margin, cycle));
  endfunction

  // ---------------------------------------------------------------- sink
  function automatic void sink(flit_t flit);
    logic [31:0] index;
    flit_t       expected;
    index    = payload_index(flit);
    expected = make_payload(seed, 1 - SIDE, index);
    if (payload_bits(flit) != expected)
      fail($sformatf("%s far end: payload of flit %0d changed on the way", NAME, index));
    if (gap_armed && index >= sink_index) begin
      lost_to_reset += index - sink_index;
      gap_armed = 0;
    end else if (index > sink_index && index - sink_index <= control.lost_allowed - lost_taken) begin
      lost_taken += index - sink_index;
    end else if (index != sink_index) begin
      fail($sformatf("%s far end: received flit %0d where flit %0d was due", NAME, index, sink_index));
    end
    sink_index = index + 1;
    kept++;
    kept_cycle = cycle;
  endfunction

  // ---------------------------------------------------------------- verdict, two cycles after the last beat
  function automatic void judge(verdict_t verdict);
    flit_t      flit;
    logic [7:0] gap;
    logic [7:0] distance;
    flit = verdict.flit;

    if (!verdict.good) begin
      failed_flits++;
      if (!awaiting) begin
        awaiting    = 1;
        nak_pending = 1;
      end
      return;
    end

    apply_trailer(flit);

    // A credit-only flit carries the count of transmissions before it, and
    // every one of them not yet seen was lost on the way.
    gap = get_tcount(flit) - expected_tcount;
    if (gap > 16)
      fail($sformatf("%s far end: transmission count %0d is %0d past the %0d expected",
                     NAME, get_tcount(flit), gap, expected_tcount));
    for (int i = 0; i < gap; i++) schedule_free(cycle + 5, 0);
    if (get_type(flit) == TYPE_CREDIT) begin
      expected_tcount = get_tcount(flit);
      return;
    end
    expected_tcount = get_tcount(flit) + 8'd1;

    distance = get_seq(flit) - expected_seq;
    if (distance == 0) begin
      expected_seq++;
      awaiting = 0;
      if (occupied >= 16)
        fail($sformatf("%s far end: flit %0d arrived with all 16 slots held, credits overrun",
                       NAME, get_seq(flit)));
      occupied++;
      sink(flit);
      if (control.drain_on) schedule_free(cycle + DRAIN_DELAY - 2, 1);
      else held++;
    end else if (distance < 128) begin
      if (distance >= 32)
        fail($sformatf("%s far end: sequence %0d is %0d ahead of %0d, past the 32-flit window",
                       NAME, get_seq(flit), distance, expected_seq));
      discards++;
      if (distance > furthest_ahead) furthest_ahead = distance;
      schedule_free(cycle + 5, 0);
      if (!awaiting) begin
        awaiting    = 1;
        nak_pending = 1;
      end
    end else begin
      duplicates++;
      schedule_free(cycle + 5, 0);
      refresh = 1;
    end
  endfunction

  // ---------------------------------------------------------------- flit received from the channel
  function automatic void received(bit framing);
    verdict_t verdict;
    bit       good;
    good = !framing && crc_good(rx_flit)
           && (get_type(rx_flit) == TYPE_PAYLOAD || get_type(rx_flit) == TYPE_CREDIT);
    if (rx_marked) injected_flits++;
    if (!good && !rx_marked)
      fail($sformatf("%s far end: flit from the adapter failed (%s) at cycle %0d: type %b, CRC %h, %h computed",
                     NAME, framing ? "cut short" : "CRC or type", cycle, get_type(rx_flit),
                     get_crc(rx_flit), crc_of(rx_flit)));
    if (good && rx_marked)
      fail($sformatf("%s far end: a flit the channel damaged passed its checks", NAME));
    if (good) begin
      if (!reserved_clear(rx_flit))
        fail($sformatf("%s far end: reserved bits set in a flit from the adapter", NAME));
      if (get_type(rx_flit) == TYPE_CREDIT && (payload_bits(rx_flit) != 0 || get_seq(rx_flit) != 0))
        fail($sformatf("%s far end: credit-only flit carries payload or a sequence number", NAME));
      if (8'(get_limit(rx_flit) - get_header_limit(rx_flit)) >= 8'd128)
        fail($sformatf("%s far end: header limit %0d is ahead of the trailer's %0d, cycle %0d", NAME,
                       get_header_limit(rx_flit), get_limit(rx_flit), cycle));
    end
    verdict.due  = cycle + 1;
    verdict.good = good;
    verdict.flit = rx_flit;
    verdicts.push_back(verdict);
  endfunction

  // ---------------------------------------------------------------- grant
  function automatic void grant();
    logic [7:0] window;
    bit         source_ready;
    window = unacked();

    if (replay_active && (replay_ptr - acked - 8'd1) >= window) replay_ptr = acked + 8'd1;
    if (replay_active && window == 0) replay_active = 0;

    source_ready = control.source_on && source_index < control.source_limit;

    if (replay_active && credits() != 0) begin
      mux_flit = set_header(replay_store[replay_ptr], TYPE_PAYLOAD, replay_ptr, tcount);
      tcount++;
      spent++;
      replay_ptr++;
      if (replay_ptr == next_seq) replay_active = 0;
      sent_replayed++;
    end else if (!replay_active && source_ready && window < 32
                 && (credits() != 0 || overruns < control.overruns)) begin
      if (credits() == 0) begin
        overruns++;
        unfreed_overruns++;
      end
      replay_store[next_seq] = make_payload(seed, SIDE, source_index);
      source_index++;
      mux_flit = set_header(replay_store[next_seq], TYPE_PAYLOAD, next_seq, tcount);
      next_seq++;
      tcount++;
      spent++;
    end else if (dirty()) begin
      mux_flit = set_header('0, bad_types < control.bad_types ? 2'b11 : TYPE_CREDIT, 8'd0, tcount);
      if (bad_types < control.bad_types) bad_types++;
      sent_credit++;
    end else begin
      return;
    end
    mux_busy    = 1;
    mux_beat    = 0;
    idle_cycles = 0;
  endfunction

  // ---------------------------------------------------------------- beat at the mux
  function automatic beat_t mux_output(output bit start);
    beat_t beat;
    if (mux_beat == 0) mux_flit[31:24] = 8'd16 + freed;
    if (mux_beat == 7) begin
      mux_flit = set_trailer(mux_flit, expected_seq - 8'd1, nak_pending, 8'd16 + freed);
      mux_flit = seal(mux_flit);
      if (nak_pending) naks_sent++;
      last_ack_sent   = expected_seq - 8'd1;
      last_limit_sent = 8'd16 + freed;
      nak_pending     = 0;
      refresh         = 0;
    end
    beat  = get_beat(mux_flit, mux_beat);
    start = mux_beat == 0;
    mux_beat++;
    if (mux_beat == 8) mux_busy = 0;
    return beat;
  endfunction

  // ---------------------------------------------------------------- one clock cycle
  always @(posedge clk) begin
    bit    beat_start;
    beat_t beat;
    bit    beat_valid;
    cycle++;
    hold = control.hold || init_hold;

    if (reset) begin
      protocol_reset();
      tx_valid <= 0;
      tx_start <= 0;
      tx_data  <= '0;
    end else begin

      // receive port, the beat of the previous cycle
      if (rx_valid) begin
        if (rx_start) begin
          if (rx_open) begin
            rx_marked |= rx_cut;
            received(1);
          end
          rx_open   = 1;
          rx_count  = 0;
          rx_marked = 0;
        end
        if (rx_open) begin
          rx_flit[rx_count*256 +: 256] = rx_data;
          rx_marked |= rx_injected;
          rx_count++;
          if (rx_count == 8) begin
            received(0);
            rx_open = 0;
          end
        end
      end

      // verdicts and frees due now
      while (verdicts.size() != 0 && verdicts[0].due <= cycle) begin
        judge(verdicts[0]);
        void'(verdicts.pop_front());
      end
      for (int i = free_due.size() - 1; i >= 0; i--) begin
        if (free_due[i] <= cycle) begin
          freed++;
          if (free_slot[i]) occupied--;
          free_due.delete(i);
          free_slot.delete(i);
        end
      end

      // held flits that the test lets go
      while (released < control.released && held > 0) begin
        held--;
        released++;
        schedule_free(cycle + 1, 1);
      end

      // replay timer and retrain end
      if (retrain_ends < control.retrain_ends) begin
        retrain_ends++;
        start_replay(acked + 8'd1);
        refresh = 1;
      end
      if (unacked() == 0) begin
        timer = 0;
      end else if (!replay_active && !hold) begin
        timer++;
        if (timer >= (int'(control.timeout) + 1) * 16) begin
          timeouts++;
          start_replay(acked + 8'd1);
        end
      end

      // beat mux, then the next grant once the mux frees
      beat_valid = mux_busy;
      beat       = '0;
      beat_start = 0;
      if (beat_valid) beat = mux_output(beat_start);
      if (!mux_busy && !hold) grant();
      if (!hold && !mux_busy) begin
        idle_cycles++;
        if (idle_cycles >= 256) begin
          refresh     = 1;
          idle_cycles = 0;
        end
      end

      // two output stages to the port
      tx_valid <= stage_valid[1];
      tx_start <= stage_start[1];
      tx_data  <= stage_valid[1] ? stage_data[1] : '0;
      stage_valid[1] = stage_valid[0];
      stage_start[1] = stage_start[0];
      stage_data[1]  = stage_data[0];
      stage_valid[0] = beat_valid;
      stage_start[0] = beat_start;
      stage_data[0]  = beat;
    end
  end

endmodule
