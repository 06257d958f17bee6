-- ============================================================================
-- tx_pipeline.m : flit transmitter, cycle by cycle
-- ============================================================================

-- ---------------------------------------------------------------- sizes
const
  STAGING     : 2;     -- staging entries ahead of the beat mux
  SLOTS       : 2;     -- receive buffer slots read by this transmitter
  WINDOW      : 2;     -- replay buffer entries
  FAR_CREDITS : 2;     -- far-side buffer
  BEATS       : 8;
  SEQ_SPAN    : 4;     -- twice the window, enough to tell an entry's writers apart

  -- The status is filled into the trailer at beat 7. False fills it
  -- into the header at beat 0, as the plan had it before its review.
  STATUS_IN_TRAILER : true;

  -- The buffer read address is loaded together with the grant register.
  -- False issues it from the grant register, one cycle later.
  READ_WITH_GRANT : true;

  -- A remote read frees a credit whose flit must leave by this many
  -- cycles after the read: beat 7 of the idle case's credit-only flit.
  CREDIT_BOUND : 11;

  -- One more cycle is allowed when the credit rides in a replayed flit,
  -- whose beats run one cycle behind its grant. False checks the bound
  -- as the plan states it.
  REPLAY_SLACK : true;

  -- checks, set per run
  CREDIT_RETURN : false;     -- remote reads and the credit timing bound
  PROGRESS      : false;     -- the liveness property

-- ---------------------------------------------------------------- types
type
  beat_t  : 0..BEATS-1;
  slot_t  : 0..SLOTS-1;
  seq_t   : 0..SEQ_SPAN-1;
  phase_t : 0..BEATS;
  age_t   : 0..CREDIT_BOUND + 1;

  kind_t       : enum { IDLE, NEW, REPLAY, CREDIT_ONLY };
  slot_state_t : enum { FREE, WRITING, KEPT, SENDING };

  -- one beat read from the receive buffer
  beat_ref_t : record
    slot : slot_t;
    gen  : boolean;
    beat : beat_t;
  end;

-- ---------------------------------------------------------------- state
var
  -- receive buffer, written by the far end's flits
  slot_state : array [slot_t] of slot_state_t;
  slot_gen   : array [slot_t] of boolean;     -- flips for every new occupant
  written    : array [slot_t] of 0..BEATS;
  write_ptr  : slot_t;
  head       : slot_t;                        -- oldest kept flit not yet granted
  free_ptr   : slot_t;                        -- next slot to be freed

  -- buffer read path
  read_valid   : boolean;                     -- read address register
  read_addr    : beat_ref_t;
  data_valid   : boolean;                     -- macro output, lands in staging
  data_beat    : beat_ref_t;
  staged       : 0..STAGING;
  staging      : array [0..STAGING-1] of beat_ref_t;
  prefetched   : 0..STAGING;                  -- head beats already read ahead

  -- grant and flit in progress
  credits   : 0..FAR_CREDITS;
  flit_kind : kind_t;
  phase     : phase_t;                        -- cycles since the grant
  flit_slot : slot_t;
  flit_gen  : boolean;
  flit_seq  : seq_t;

  -- replay
  next_seq       : seq_t;
  unacked        : 0..WINDOW;
  replay         : boolean;
  replay_next    : 0..WINDOW;
  replay_raised  : boolean;
  entry_seq      : array [0..WINDOW-1] of seq_t;
  entry_written  : array [0..WINDOW-1] of 0..BEATS;
  replay_read    : boolean;                   -- replay data register
  replay_word    : seq_t;
  replay_beat    : beat_t;

  -- credit return from the other side's buffer reads
  freed_stage  : array [1..3] of boolean;     -- r+1 to r+3
  remote_wait  : 0..BEATS-1;
  pending      : boolean;                     -- in the status, not yet filled
  pending_age  : age_t;
  carried      : boolean;                     -- filled, flit not yet ended
  carried_age  : age_t;

  -- ghost
  own_freed    : 0..SLOTS;                    -- slots freed toward the far end

-- ============================================================================
-- Helpers
-- ============================================================================

function entry_of(s : seq_t) : 0..WINDOW-1;
begin
  return s % WINDOW;
end;

function word_gen(s : slot_t; b : beat_t) : boolean;
begin
  if b < written[s] then
    return slot_gen[s];
  end;
  return !slot_gen[s];
end;

function last_phase(k : kind_t) : phase_t;
begin
  if k = REPLAY then
    return BEATS;
  end;
  return BEATS - 1;
end;

-- Mux phase of beat b: a replayed flit runs one cycle behind its grant.
function beat_phase(k : kind_t; b : beat_t) : phase_t;
begin
  if k = REPLAY then
    return b + 1;
  end;
  return b;
end;

function writer_ready() : boolean;
begin
  return slot_state[write_ptr] = FREE
         | (slot_state[write_ptr] = WRITING & written[write_ptr] < BEATS);
end;

function consumes(k : kind_t; p : 0..BEATS + 1) : boolean;
begin
  return k = NEW & p <= BEATS - 1;
end;

function free_slots() : 0..SLOTS;
var
  n : 0..SLOTS;
begin
  n := 0;
  for s : slot_t do
    if slot_state[s] = FREE then
      n := n + 1;
    end;
  end;
  return n;
end;

procedure staging_pop();
begin
  for i : 0..STAGING-2 do
    if i + 1 < staged then
      staging[i] := staging[i + 1];
    end;
  end;
  staged := staged - 1;
  undefine staging[staged];
end;

procedure staging_push(b : beat_ref_t);
begin
  assert staged < STAGING "staging entry overwritten while owned";
  staging[staged] := b;
  staged := staged + 1;
end;

-- Drops beats read ahead from slot s for a flit that failed.
procedure staging_flush(s : slot_t; g : boolean);
var
  kept : 0..STAGING;
begin
  kept := 0;
  for i : 0..STAGING-1 do
    if i < staged then
      if !(staging[i].slot = s & staging[i].gen = g) then
        staging[kept] := staging[i];
        kept := kept + 1;
      end;
    end;
  end;
  for i : 0..STAGING-1 do
    if i >= kept then
      undefine staging[i];
    end;
  end;
  staged := kept;
  if data_valid then
    if data_beat.slot = s & data_beat.gen = g then
      data_valid := false;
      undefine data_beat;
    end;
  end;
  if read_valid then
    if read_addr.slot = s & read_addr.gen = g then
      read_valid := false;
      undefine read_addr;
    end;
  end;
  prefetched := 0;
end;

-- ============================================================================
-- One clock cycle
-- ============================================================================

ruleset credit_in : boolean do
ruleset beat_in : boolean do
ruleset keep : boolean do
ruleset ack_in : boolean do
ruleset nak_in : boolean do
ruleset remote_read : boolean do

rule "cycle"
  (!credit_in | credits < FAR_CREDITS)
  & (!beat_in | writer_ready())
  & (!keep | (beat_in & slot_state[write_ptr] = WRITING & written[write_ptr] = BEATS - 1))
  & (!ack_in | unacked > (flit_kind = NEW ? 1 : 0))
  & (!nak_in | !replay_raised)
  & (!remote_read | CREDIT_RETURN & remote_wait = 0)
==>
var
  beat       : beat_t;
  entry      : 0..WINDOW-1;
  grant      : kind_t;
  ends       : boolean;
  next_kind  : kind_t;
  next_phase : phase_t;
  occupancy  : 0..STAGING + 3;
  mandatory  : boolean;
  read_beat  : 0..BEATS + STAGING;
  write_beat : 0..BEATS;
  dirty      : boolean;
  bound      : age_t;
begin
  -- ---------------------------------------------------------------- far limit, acks
  if credit_in then
    credits := credits + 1;
  end;

  if ack_in then
    unacked := unacked - 1;
    if replay_next > 0 then
      replay_next := replay_next - 1;
    end;
    if replay & replay_next >= unacked then
      replay      := false;
      replay_next := 0;
    end;
  end;

  -- ---------------------------------------------------------------- beat mux
  if flit_kind = NEW & phase <= BEATS - 1 then
    beat := phase;
    assert staged > 0 "beat missing from the staging entries";
    assert staging[0].slot = flit_slot & staging[0].gen = flit_gen
           & staging[0].beat = beat "wrong beat at the mux";
    staging_pop();

    entry := entry_of(flit_seq);
    if beat = 0 then
      entry_seq[entry] := flit_seq;
    end;
    entry_written[entry] := beat + 1;
  end;

  if flit_kind = REPLAY & phase >= 1 then
    beat := phase - 1;
    assert replay_read "replay beat missing at the mux";
    assert replay_word = flit_seq & replay_beat = beat "wrong replay beat at the mux";
  end;

  -- status fill
  if flit_kind != IDLE & phase = beat_phase(flit_kind, STATUS_IN_TRAILER ? BEATS - 1 : 0) then
    if freed_stage[3] & !pending then
      pending     := true;
      pending_age := 3;
    end;
    if pending then
      assert !carried "status filled twice in one flit";
      carried     := true;
      carried_age := pending_age;
      pending     := false;
      undefine pending_age;
    end;
    freed_stage[3] := false;
  end;

  -- last beat
  if flit_kind != IDLE & phase = beat_phase(flit_kind, BEATS - 1) then
    carried := false;
    undefine carried_age;
  end;

  -- ---------------------------------------------------------------- read path
  if data_valid then
    staging_push(data_beat);
  end;

  replay_read := false;
  undefine replay_word;
  undefine replay_beat;
  if flit_kind = REPLAY & phase <= BEATS - 1 then
    entry := entry_of(flit_seq);
    replay_read := true;
    replay_beat := phase;
    if phase < entry_written[entry] then
      replay_word := entry_seq[entry];
    else
      replay_word := (entry_seq[entry] + WINDOW) % SEQ_SPAN;
    end;
  end;

  data_valid := read_valid;
  undefine data_beat;
  if read_valid then
    data_beat.slot := read_addr.slot;
    data_beat.beat := read_addr.beat;
    data_beat.gen  := word_gen(read_addr.slot, read_addr.beat);
    if beat_in then
      if slot_state[write_ptr] = FREE then
        write_beat := 0;
      else
        write_beat := written[write_ptr];
      end;
      assert !(read_addr.slot = write_ptr & read_addr.beat = write_beat)
             "buffer word read and written in one cycle";
    end;
    if read_addr.beat = BEATS - 1 & slot_state[read_addr.slot] = SENDING then
      assert read_addr.slot = free_ptr "slot freed out of order";
      slot_state[read_addr.slot] := FREE;
      free_ptr := (free_ptr + 1) % SLOTS;
      own_freed := own_freed + 1;
    end;
  end;

  -- ---------------------------------------------------------------- far end writes
  if beat_in then
    if slot_state[write_ptr] = FREE then
      assert own_freed > 0 "slot written before its credit was freed";
      own_freed := own_freed - 1;
      slot_state[write_ptr] := WRITING;
      slot_gen[write_ptr]   := !slot_gen[write_ptr];
      written[write_ptr]    := 1;
    else
      written[write_ptr] := written[write_ptr] + 1;
    end;

    if written[write_ptr] = BEATS then
      if keep then
        slot_state[write_ptr] := KEPT;
        write_ptr := (write_ptr + 1) % SLOTS;
      else
        if write_ptr = head then
          staging_flush(write_ptr, slot_gen[write_ptr]);
        end;
        slot_state[write_ptr] := FREE;
        own_freed := own_freed + 1;
      end;
    end;
  end;

  -- ---------------------------------------------------------------- arbiter
  ends  := flit_kind = IDLE | phase = last_phase(flit_kind);
  dirty := pending | freed_stage[3];
  grant := IDLE;
  if ends then
    if replay & credits >= 1 then
      grant := REPLAY;
    elsif !replay & credits >= 1 & unacked < WINDOW & slot_state[head] = KEPT then
      grant := NEW;
    elsif dirty then
      grant := CREDIT_ONLY;
    end;
  end;

  next_kind  := flit_kind;
  next_phase := phase;
  if grant != IDLE then
    next_kind  := grant;
    next_phase := 0;
  elsif ends then
    next_kind  := IDLE;
    next_phase := 0;
  else
    next_phase := phase + 1;
  end;

  -- ---------------------------------------------------------------- read address for the next cycle
  mandatory := false;
  if grant = NEW then
    flit_slot := head;
    flit_gen  := slot_gen[head];
    assert prefetched = STAGING "grant before the head beats were read ahead";
    slot_state[head] := SENDING;
    head := (head + 1) % SLOTS;
    prefetched := 0;
    if READ_WITH_GRANT then
      mandatory := true;
      read_beat := STAGING;
    end;
  elsif next_kind = NEW then
    if READ_WITH_GRANT then
      read_beat := next_phase + STAGING;
      mandatory := read_beat <= BEATS - 1;
    elsif next_phase >= 1 then
      read_beat := next_phase - 1 + STAGING;
      mandatory := read_beat <= BEATS - 1;
    end;
  end;

  undefine read_addr;
  read_valid := false;
  if mandatory then
    read_valid     := true;
    read_addr.slot := flit_slot;
    read_addr.gen  := flit_gen;
    read_addr.beat := read_beat;
  elsif prefetched < STAGING
        & (slot_state[head] = WRITING | slot_state[head] = KEPT)
        & written[head] > prefetched then
    -- Beats in the entries when this read lands, two cycles on. Only the
    -- flit already granted is counted as leaving.
    occupancy := staged + 1;
    if data_valid then
      occupancy := occupancy + 1;
    end;
    if consumes(next_kind, next_phase) then
      occupancy := occupancy - 1;
    end;
    if next_kind != IDLE & consumes(next_kind, next_phase + 1) then
      occupancy := occupancy - 1;
    end;
    if occupancy <= STAGING then
      read_valid     := true;
      read_addr.slot := head;
      read_addr.gen  := slot_gen[head];
      read_addr.beat := prefetched;
      prefetched     := prefetched + 1;
    end;
  end;

  -- ---------------------------------------------------------------- grant register
  if grant != IDLE then
    if grant = REPLAY then
      flit_seq    := (next_seq + SEQ_SPAN - unacked + replay_next) % SEQ_SPAN;
      replay_next := replay_next + 1;
      if replay_next = unacked then
        replay      := false;
        replay_next := 0;
      end;
    elsif grant = NEW then
      flit_seq := next_seq;
      next_seq := (next_seq + 1) % SEQ_SPAN;
      unacked  := unacked + 1;
    else
      undefine flit_seq;
    end;
    if grant != CREDIT_ONLY then
      credits := credits - 1;
    end;
  end;
  flit_kind := next_kind;
  phase     := next_phase;
  if flit_kind = IDLE then
    undefine flit_slot;
    undefine flit_gen;
    undefine flit_seq;
  elsif flit_kind != NEW then
    undefine flit_slot;
    undefine flit_gen;
  end;

  -- ---------------------------------------------------------------- replay start
  -- A start raised in cycle x is decided from x + 1.
  if replay_raised then
    replay_raised := false;
    if unacked > 0 then
      replay      := true;
      replay_next := 0;
    end;
  end;
  if nak_in then
    replay_raised := true;
  end;

  -- ---------------------------------------------------------------- credit return
  if freed_stage[3] & !pending then
    pending     := true;
    pending_age := 3;
  end;
  freed_stage[3] := freed_stage[2];
  freed_stage[2] := freed_stage[1];
  freed_stage[1] := remote_read;
  if remote_read then
    remote_wait := BEATS - 1;
  elsif remote_wait > 0 then
    remote_wait := remote_wait - 1;
  end;

  if flit_kind = REPLAY & REPLAY_SLACK then
    bound := CREDIT_BOUND + 1;
  else
    bound := CREDIT_BOUND;
  end;
  assert !(pending & pending_age >= bound) "credit not sent in time";
  assert !(carried & carried_age >= bound) "credit not sent in time";
  if pending then
    pending_age := pending_age + 1;
  end;
  if carried then
    carried_age := carried_age + 1;
  end;
end;

end; end; end; end; end; end;

-- ============================================================================
-- Start
-- ============================================================================

startstate
begin
  for s : slot_t do
    slot_state[s] := FREE;
    slot_gen[s]   := false;
    written[s]    := 0;
  end;
  write_ptr  := 0;
  head       := 0;
  free_ptr   := 0;
  read_valid := false;
  data_valid := false;
  staged     := 0;
  prefetched := 0;

  credits   := FAR_CREDITS;
  flit_kind := IDLE;
  phase     := 0;

  next_seq      := 0;
  unacked       := 0;
  replay        := false;
  replay_next   := 0;
  replay_raised := false;
  for e : 0..WINDOW-1 do
    entry_seq[e]     := 0;
    entry_written[e] := 0;
  end;
  replay_read := false;

  for i : 1..3 do
    freed_stage[i] := false;
  end;
  remote_wait := 0;
  pending     := false;
  carried     := false;
  own_freed   := SLOTS;
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "staging holds only beats of the flit in progress or the head"
  forall i : 0..STAGING-1 do
    i < staged ->
      ( (flit_kind = NEW & staging[i].slot = flit_slot & staging[i].gen = flit_gen)
      | (staging[i].slot = head & staging[i].gen = slot_gen[head]) )
  end;

invariant "every free slot has its credit at the far end"
  own_freed = free_slots();

liveness "a flit leaves or the transmitter is idle and empty"
  !PROGRESS
  | (flit_kind != IDLE & phase = 0)
  | (flit_kind = IDLE & unacked = 0 & !replay
     & (forall s : slot_t do slot_state[s] = FREE end));
