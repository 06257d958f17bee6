-- ============================================================================
-- messages.m : link messages across both hops of the adapter
-- ============================================================================

-- ---------------------------------------------------------------- sizes
const
  SLOTS         : 2;     -- receive buffer, each direction
  WINDOW        : 2;     -- unacknowledged flits per sender
  SEQ_SPAN      : 4;     -- sequence numbers modulo this
  COUNT_SPAN    : 4;     -- credit and transmission counts modulo this
  CHANNEL_DEPTH : 2;     -- channels carrying payload
  STATUS_DEPTH  : 1;     -- channels carrying credits back
  DATA_SPAN     : 7;     -- undelivered flits in the system, plus one
  DUPLICATE     : 7;     -- data tag of a flit already delivered
  STALE         : 8;     -- data tag of a flit sent before a core reset
  REQUEST_SPAN  : 2;     -- link-init request numbers modulo this
  MANAGER_DEPTH : 2;     -- requests a link manager holds

  -- A credit-only flit carries the sender's transmission count, and a
  -- good one frees the gap up to it. False checks the earlier rule, in
  -- which a credit-only flit carried zero and freed nothing.
  CREDIT_FLIT_COUNT : true;

  -- LINK_INIT_DONE echoes the request number, and only an answer to the
  -- live request reaches the coordinator. False checks the earlier rule,
  -- in which any answer in init brought the hop up.
  INIT_NUMBER : true;

  -- The link manager's two rules: no answer to a request received before
  -- a sideband reset, and none once REQUEST_SPAN later requests have come.
  DROP_BEFORE_SB_RESET : true;
  DROP_AFTER_WRAP      : true;

  -- A hop comes up only after the far end's restart for the latest
  -- request, and the far end never restarts while its hop is out of init.
  -- False leaves the harm to the credit and delivery checks.
  INIT_CHECKS : true;

  -- The link manager takes, restarts and answers in separate steps, or in
  -- one step on the side set false.
  STEP_INIT_HOST : true;
  STEP_INIT_OPT  : true;

  -- A link manager serves its requests in the order received. False lets
  -- it turn to a later request before it has restarted for the first.
  IN_ORDER : true;

  -- faults, set per run
  LOSS_HOST     : false;
  LOSS_OPT      : false;
  RETRAIN_HOST  : false;
  RETRAIN_OPT   : false;
  WITH_RESET    : false;
  WITH_SB_RESET : false;
  START_IN_INIT : false;

-- ---------------------------------------------------------------- types
type
  seq_t     : 0..SEQ_SPAN-1;
  count_t   : 0..COUNT_SPAN-1;
  request_t : 0..REQUEST_SPAN-1;
  data_t    : 0..STALE;
  kind_t    : enum { PAYLOAD, CREDIT_ONLY };

  flit_t : record
    kind   : kind_t;
    seq    : seq_t;
    tcount : count_t;
    data   : data_t;
    ack    : seq_t;
    nak    : boolean;
    limit  : count_t;
  end;

  channel_t : record
    count : 0..CHANNEL_DEPTH;
    slot  : array [0..CHANNEL_DEPTH-1] of flit_t;
  end;

  sender_t : record
    base    : seq_t;
    unacked : 0..WINDOW;
    next    : 0..WINDOW;
    replay  : boolean;
    spent   : count_t;
    limit   : count_t;
    data    : array [0..WINDOW-1] of data_t;
    dirty   : boolean;
  end;

  receiver_t : record
    expected    : seq_t;
    tcount      : count_t;
    freed       : count_t;
    awaiting    : boolean;
    nak_pending : boolean;
  end;

  buffer_t : record
    count : 0..SLOTS;
    data  : array [0..SLOTS-1] of data_t;
  end;

  hop_state_t : enum { INIT, UP, RETRAIN };
  message_t   : enum { HOP_RETRAIN, HOP_DONE, INIT_DONE };

  sideband_t : record
    count : 0..2;
    slot  : array [0..1] of message_t;
  end;

  -- Requests held by a link manager, oldest first, so the requests that
  -- came after one are those behind it. Latest is a check variable, set
  -- while the coordinator has decided no request after this one.
  job_t : record
    number : request_t;
    answer : boolean;
    latest : boolean;
  end;

  manager_t : record
    count     : 0..MANAGER_DEPTH;
    restarted : boolean;     -- far end restarted for the first request
    job       : array [0..MANAGER_DEPTH-1] of job_t;
  end;

  hop_t     : 0..1;     -- 0 host hop, 1 optical hop
  channel_i : 0..3;     -- 0 host to adapter, 1 adapter to host,
                        -- 2 adapter to optical, 3 optical to adapter

-- ---------------------------------------------------------------- state
var
  channel : array [channel_i] of channel_t;
  phy_up  : array [hop_t] of boolean;
  synced  : array [hop_t] of boolean;

  -- set only in the state reached by a delivery at the optical end
  delivering : boolean;

  -- host far end
  host_tx   : sender_t;
  host_next : 0..DATA_SPAN;

  -- adapter
  hop          : array [hop_t] of hop_state_t;
  sideband     : array [hop_t] of sideband_t;
  request      : array [hop_t] of boolean;     -- LINK_INIT_REQ not yet taken
  rx_host      : receiver_t;
  h2o_buffer   : buffer_t;
  frozen       : boolean;
  frozen_limit : count_t;
  tx_host      : boolean;     -- status dirty
  tx_opt       : sender_t;

  -- sideband sides
  number : array [hop_t] of request_t;
  live   : array [hop_t] of boolean;

  -- optical far end
  opt_rx    : receiver_t;
  opt_held  : 0..SLOTS;
  opt_dirty : boolean;

  -- link managers
  manager : array [hop_t] of manager_t;

  -- set by the far end's restart for the latest request, cleared by the
  -- next request the coordinator decides and when the hop comes up
  far_ready : array [hop_t] of boolean;

-- ============================================================================
-- Helpers
-- ============================================================================

function seq_add(a : seq_t; b : 0..SEQ_SPAN) : seq_t;
begin
  return (a + b) % SEQ_SPAN;
end;

function seq_diff(a : seq_t; b : seq_t) : seq_t;
begin
  return (a + SEQ_SPAN - b) % SEQ_SPAN;
end;

function count_add(a : count_t; b : 0..COUNT_SPAN) : count_t;
begin
  return (a + b) % COUNT_SPAN;
end;

function count_diff(a : count_t; b : count_t) : count_t;
begin
  return (a + COUNT_SPAN - b) % COUNT_SPAN;
end;

function credits(s : sender_t) : count_t;
begin
  return count_diff(s.limit, s.spent);
end;

function h2o_limit() : count_t;
begin
  if frozen then
    return frozen_limit;
  end;
  return count_add(rx_host.freed, SLOTS);
end;

function depth_of(c : channel_i) : 0..CHANNEL_DEPTH;
begin
  if c % 2 = 0 then
    return CHANNEL_DEPTH;
  end;
  return STATUS_DEPTH;
end;

function hop_quiet(h : hop_t) : boolean;
begin
  return channel[2 * h].count = 0 & channel[2 * h + 1].count = 0;
end;

function hop_of(c : channel_i) : hop_t;
begin
  if c <= 1 then
    return 0;
  end;
  return 1;
end;

-- ---------------------------------------------------------------- channels
function lossy(c : channel_i) : boolean;
begin
  return hop_of(c) = 0 & LOSS_HOST | hop_of(c) = 1 & LOSS_OPT;
end;

-- A full channel loses the flit where the hop may lose flits, and holds
-- the sender back elsewhere.
function room(c : channel_i) : boolean;
begin
  return channel[c].count < depth_of(c) | lossy(c) | !phy_up[hop_of(c)];
end;

procedure channel_send(c : channel_i; f : flit_t);
begin
  -- A flit sent into a retraining PHY is lost.
  if phy_up[hop_of(c)] & channel[c].count < depth_of(c) then
    channel[c].slot[channel[c].count] := f;
    channel[c].count := channel[c].count + 1;
  end;
end;

procedure channel_pop(c : channel_i);
begin
  for i : 0..CHANNEL_DEPTH-1 do
    if i + 1 < channel[c].count then
      channel[c].slot[i] := channel[c].slot[i + 1];
    end;
  end;
  channel[c].count := channel[c].count - 1;
  undefine channel[c].slot[channel[c].count];
end;

procedure channel_clear(c : channel_i);
begin
  channel[c].count := 0;
  undefine channel[c].slot;
end;

-- ---------------------------------------------------------------- sideband
procedure sideband_push(h : hop_t; m : message_t);
begin
  assert sideband[h].count < 2 "sideband overflow";
  sideband[h].slot[sideband[h].count] := m;
  sideband[h].count := sideband[h].count + 1;
end;

procedure sideband_pop(h : hop_t);
begin
  if sideband[h].count = 2 then
    sideband[h].slot[0] := sideband[h].slot[1];
  end;
  sideband[h].count := sideband[h].count - 1;
  undefine sideband[h].slot[sideband[h].count];
end;

-- Resets both FIFOs of a side and its output register. No request is live
-- until the next one leaves.
procedure sideband_clear(h : hop_t);
begin
  sideband[h].count := 0;
  undefine sideband[h].slot;
  request[h] := false;
  live[h]    := false;
end;

-- The coordinator decides a LINK_INIT_REQ. Every request the link manager
-- holds is older from now on.
procedure request_send(h : hop_t);
begin
  request[h]   := true;
  far_ready[h] := false;
  for i : 0..MANAGER_DEPTH-1 do
    if i < manager[h].count then
      manager[h].job[i].latest := false;
    end;
  end;
end;

-- ---------------------------------------------------------------- link managers
function stepped(h : hop_t) : boolean;
begin
  return h = 0 & STEP_INIT_HOST | h = 1 & STEP_INIT_OPT;
end;

procedure manager_pop(h : hop_t);
begin
  for i : 0..MANAGER_DEPTH-2 do
    if i + 1 < manager[h].count then
      manager[h].job[i] := manager[h].job[i + 1];
    end;
  end;
  manager[h].count := manager[h].count - 1;
  undefine manager[h].job[manager[h].count];
  manager[h].restarted := false;

  -- With no request held, the live flag matters to nothing until the next
  -- request leaves, so it is folded.
  if manager[h].count = 0 then
    live[h] := false;
  end;
end;

-- ---------------------------------------------------------------- senders
procedure sender_reset(var s : sender_t);
begin
  s.base    := 0;
  s.unacked := 0;
  s.next    := 0;
  s.replay  := false;
  s.spent   := 0;
  s.limit   := SLOTS;
  s.dirty   := false;
  undefine s.data;
end;

procedure receiver_reset(var r : receiver_t);
begin
  r.expected    := 0;
  r.tcount      := 0;
  r.freed       := 0;
  r.awaiting    := false;
  r.nak_pending := false;
end;

procedure replay_start(var s : sender_t);
begin
  s.next   := 0;
  s.replay := s.unacked > 0;
end;

-- Applies a good trailer: cumulative ack, limit, then nak.
procedure trailer_apply(var s : sender_t; ack : seq_t; nak : boolean; limit : count_t);
var
  newly : seq_t;
begin
  newly := seq_diff(seq_add(ack, 1), s.base);
  assert newly <= s.unacked "ack outside the unacknowledged range";
  assert count_diff(limit, s.limit) <= SLOTS "credit limit moved backwards";

  for i : 0..WINDOW-1 do
    if i + newly < s.unacked then
      s.data[i] := s.data[i + newly];
    end;
  end;
  for i : 0..WINDOW-1 do
    if i + newly >= s.unacked & i < s.unacked then
      undefine s.data[i];
    end;
  end;
  s.base    := seq_add(s.base, newly);
  s.unacked := s.unacked - newly;
  if s.next > newly then
    s.next := s.next - newly;
  else
    s.next := 0;
  end;
  if s.next >= s.unacked then
    s.replay := false;
    s.next   := 0;
  end;

  s.limit := limit;
  assert credits(s) <= SLOTS "credits above the buffer size";

  if nak then
    replay_start(s);
  end;
end;

-- Builds a sequenced flit for offset i of the unacknowledged range.
procedure sender_emit(var s : sender_t; i : 0..WINDOW-1; var f : flit_t);
begin
  f.kind   := PAYLOAD;
  f.seq    := seq_add(s.base, i);
  f.tcount := s.spent;
  f.data   := s.data[i];
  s.spent  := count_add(s.spent, 1);
  s.dirty  := false;
end;

-- ---------------------------------------------------------------- receivers
procedure receiver_fail(var awaiting : boolean; var nak_pending : boolean);
begin
  if !awaiting then
    awaiting    := true;
    nak_pending := true;
  end;
end;

-- Frees the transmission-count gap up to a good flit's count.
procedure gap_free(var r : receiver_t; tcount : count_t);
var
  gap : count_t;
begin
  gap := count_diff(tcount, r.tcount);
  assert gap <= SLOTS "transmission-count gap above the buffer size";
  r.freed  := count_add(r.freed, gap);
  r.tcount := tcount;
end;

-- Shifts every data tag down by one after a delivery, so the next flit
-- due at the optical far end always carries tag 0.
function shifted(d : data_t) : data_t;
begin
  if d = STALE | d = DUPLICATE then
    return d;
  elsif d = 0 then
    return DUPLICATE;
  end;
  return d - 1;
end;

procedure delivered();
begin
  for i : 0..WINDOW-1 do
    if i < host_tx.unacked then
      host_tx.data[i] := shifted(host_tx.data[i]);
    end;
    if i < tx_opt.unacked then
      tx_opt.data[i] := shifted(tx_opt.data[i]);
    end;
  end;
  for i : 0..SLOTS-1 do
    if i < h2o_buffer.count then
      h2o_buffer.data[i] := shifted(h2o_buffer.data[i]);
    end;
  end;
  for c : channel_i do
    for i : 0..CHANNEL_DEPTH-1 do
      if i < channel[c].count then
        if channel[c].slot[i].kind = PAYLOAD then
          channel[c].slot[i].data := shifted(channel[c].slot[i].data);
        end;
      end;
    end;
  end;
  host_next := host_next - 1;
  delivering := true;
end;

procedure mark_stale(c : channel_i);
begin
  for i : 0..CHANNEL_DEPTH-1 do
    if i < channel[c].count then
      if channel[c].slot[i].kind = PAYLOAD then
        channel[c].slot[i].data := STALE;
      end;
    end;
  end;
end;

-- ---------------------------------------------------------------- normal form
-- Every rule ends by shifting each hop's sequence numbers so that the
-- sender's oldest unacknowledged flit is 0, and its counts so that the
-- receiver's freed count is 0. The protocol compares only differences
-- within a hop, so this folds states that differ by a rotation.
procedure shift_hop(h : hop_t; by_seq : seq_t; by_count : count_t);
begin
  for c : channel_i do
    if hop_of(c) = h then
      for i : 0..CHANNEL_DEPTH-1 do
        if i < channel[c].count then
          if c % 2 = 0 then
            if channel[c].slot[i].kind = PAYLOAD then
              channel[c].slot[i].seq := seq_diff(channel[c].slot[i].seq, by_seq);
            end;
            if !isundefined(channel[c].slot[i].tcount) then
              channel[c].slot[i].tcount := count_diff(channel[c].slot[i].tcount, by_count);
            end;
          else
            channel[c].slot[i].ack   := seq_diff(channel[c].slot[i].ack, by_seq);
            channel[c].slot[i].limit := count_diff(channel[c].slot[i].limit, by_count);
          end;
        end;
      end;
    end;
  end;

  if h = 0 then
    host_tx.base      := seq_diff(host_tx.base, by_seq);
    rx_host.expected  := seq_diff(rx_host.expected, by_seq);
    host_tx.spent     := count_diff(host_tx.spent, by_count);
    host_tx.limit     := count_diff(host_tx.limit, by_count);
    rx_host.tcount    := count_diff(rx_host.tcount, by_count);
    rx_host.freed     := count_diff(rx_host.freed, by_count);
    if frozen then
      frozen_limit := count_diff(frozen_limit, by_count);
    end;
  else
    tx_opt.base     := seq_diff(tx_opt.base, by_seq);
    opt_rx.expected := seq_diff(opt_rx.expected, by_seq);
    tx_opt.spent    := count_diff(tx_opt.spent, by_count);
    tx_opt.limit    := count_diff(tx_opt.limit, by_count);
    opt_rx.tcount   := count_diff(opt_rx.tcount, by_count);
    opt_rx.freed    := count_diff(opt_rx.freed, by_count);
  end;
end;

procedure normalize();
begin
  if host_tx.base != 0 | rx_host.freed != 0 then
    shift_hop(0, host_tx.base, rx_host.freed);
  end;
  if tx_opt.base != 0 | opt_rx.freed != 0 then
    shift_hop(1, tx_opt.base, opt_rx.freed);
  end;
end;

-- ---------------------------------------------------------------- resets
procedure host_reset();
begin
  sender_reset(host_tx);
  host_next := 0;
end;

procedure opt_reset();
begin
  receiver_reset(opt_rx);
  opt_held  := 0;
  opt_dirty := false;
end;

-- The link managers do not see a core reset. It resets the FIFOs of both
-- directions, and the request numbers, kept on the sideband side, go on.
procedure adapter_reset();
begin
  for h : hop_t do
    hop[h] := INIT;
    sideband_clear(h);
    request_send(h);
  end;
  receiver_reset(rx_host);
  h2o_buffer.count := 0;
  undefine h2o_buffer.data;
  frozen := false;
  undefine frozen_limit;
  tx_host := false;
  sender_reset(tx_opt);
end;

-- The request leaves the output register, and its number becomes the
-- side's request number. A manager that works in one step keeps the
-- number at 0, because its answer is always to the live request.
procedure manager_take(h : hop_t);
var
  n : 0..MANAGER_DEPTH;
begin
  request[h] := false;
  if INIT_NUMBER & stepped(h) then
    number[h] := (number[h] + 1) % REQUEST_SPAN;
  end;
  live[h] := true;

  n := manager[h].count;
  for i : 0..MANAGER_DEPTH-1 do
    if i + REQUEST_SPAN = n & DROP_AFTER_WRAP then
      manager[h].job[i].answer := false;
    end;
  end;
  manager[h].job[n].number := number[h];
  manager[h].job[n].answer := true;
  manager[h].job[n].latest := true;
  manager[h].count := n + 1;
end;

-- Both ends of the hop restart from zero and the channel is drained.
procedure manager_restart(h : hop_t);
begin
  assert !INIT_CHECKS | hop[h] = INIT "far end restarted with its hop out of init";
  phy_up[h] := true;
  channel_clear(2 * h);
  channel_clear(2 * h + 1);

  -- In init the adapter's side of the hop has kept its reset values since
  -- the core reset, apart from normal-form shifts, which are undone here,
  -- and the host's flits since the reset were all dropped. Out of init the
  -- adapter keeps its state, and the host's discarded flits stay due, so
  -- that the delivery check sees them lost.
  if h = 0 then
    if hop[h] = INIT then
      host_reset();
      receiver_reset(rx_host);
    else
      sender_reset(host_tx);
    end;
  else
    opt_reset();
    if hop[h] = INIT then
      sender_reset(tx_opt);
    end;
  end;
  synced[h]    := true;
  far_ready[h] := manager[h].job[0].latest;
  manager[h].restarted := true;
end;

-- The port takes the answer like any message, and writes it into the
-- inbound FIFO only if it carries the number of the live request.
procedure manager_answer(h : hop_t);
begin
  if !INIT_NUMBER | live[h] & manager[h].job[0].number = number[h] then
    sideband_push(h, INIT_DONE);
  end;
  manager_pop(h);
end;

-- ============================================================================
-- Host far end
-- ============================================================================

rule "host sends a new flit"
  room(0) & phy_up[0] & !host_tx.replay & credits(host_tx) >= 1 & host_tx.unacked < WINDOW
==>
var
  f : flit_t;
begin
  delivering := false;
  assert host_next < DATA_SPAN "data tags exhausted";
  host_tx.data[host_tx.unacked] := host_next;
  host_next := host_next + 1;
  sender_emit(host_tx, host_tx.unacked, f);
  host_tx.unacked := host_tx.unacked + 1;
  channel_send(0, f);
  normalize();
end;

rule "host replays a flit"
  room(0) & phy_up[0] & host_tx.replay & credits(host_tx) >= 1
==>
var
  f : flit_t;
begin
  delivering := false;
  sender_emit(host_tx, host_tx.next, f);
  host_tx.next := host_tx.next + 1;
  if host_tx.next = host_tx.unacked then
    host_tx.replay := false;
    host_tx.next   := 0;
  end;
  channel_send(0, f);
  normalize();
end;

-- The idle refresh fires only after 256 cycles without a flit, longer
-- than a round trip, so it is modelled only with both channels of the
-- hop empty.
rule "host sends a credit-only flit"
  room(0) & phy_up[0] & !(host_tx.replay & credits(host_tx) >= 1)
  & (host_tx.dirty | hop_quiet(0))
==>
var
  f : flit_t;
begin
  delivering := false;
  f.kind := CREDIT_ONLY;
  if CREDIT_FLIT_COUNT then
    f.tcount := host_tx.spent;
  end;
  host_tx.dirty := false;
  channel_send(0, f);
  normalize();
end;

rule "host replay timer expires"
  phy_up[0] & host_tx.unacked > 0 & !host_tx.replay
==>
begin
  delivering := false;
  replay_start(host_tx);
  normalize();
end;

rule "host receives"
  channel[1].count > 0
==>
var
  f : flit_t;
begin
  delivering := false;
  f := channel[1].slot[0];
  channel_pop(1);
  assert f.kind = CREDIT_ONLY "payload flit toward the host";
  trailer_apply(host_tx, f.ack, f.nak, f.limit);
  if f.nak then
    host_tx.dirty := true;
  end;
  normalize();
end;

-- ============================================================================
-- Adapter, host side
-- ============================================================================

ruleset good : boolean do
  rule "adapter receives from the host"
    channel[0].count > 0 & (good | LOSS_HOST)
  ==>
  var
    f        : flit_t;
    offset   : seq_t;
    old_limit : count_t;
  begin
    delivering := false;
    f := channel[0].slot[0];
    channel_pop(0);
    old_limit := h2o_limit();

    if hop[0] = INIT then
      -- beats dropped in init
    elsif !good then
      receiver_fail(rx_host.awaiting, rx_host.nak_pending);
    else
      if f.kind = CREDIT_ONLY then
        if CREDIT_FLIT_COUNT then
          gap_free(rx_host, f.tcount);
        end;
      else
        gap_free(rx_host, f.tcount);
        rx_host.tcount := count_add(f.tcount, 1);
        offset := seq_diff(f.seq, rx_host.expected);
        assert offset < WINDOW | offset >= SEQ_SPAN - WINDOW "sequence number outside the window";
        if offset = 0 then
          assert h2o_buffer.count < SLOTS "receive buffer overflow";
          assert f.data != STALE "flit from before a reset kept";
          h2o_buffer.data[h2o_buffer.count] := f.data;
          h2o_buffer.count := h2o_buffer.count + 1;
          rx_host.expected := seq_add(rx_host.expected, 1);
          rx_host.awaiting := false;
          tx_host := true;
        else
          -- discarded, its credit freed at once
          rx_host.freed := count_add(rx_host.freed, 1);
          if offset < SEQ_SPAN / 2 then
            receiver_fail(rx_host.awaiting, rx_host.nak_pending);
          else
            tx_host := true;
          end;
        end;
      end;
    end;

    if h2o_limit() != old_limit then
      tx_host := true;
    end;
    normalize();
  end;
end;

rule "adapter sends a credit-only flit to the host"
  room(1) & hop[0] = UP & (tx_host | rx_host.nak_pending | hop_quiet(0))
==>
var
  f : flit_t;
begin
  delivering := false;
  f.kind   := CREDIT_ONLY;
  f.ack    := seq_diff(rx_host.expected, 1);
  f.nak    := rx_host.nak_pending;
  f.limit  := h2o_limit();
  rx_host.nak_pending := false;
  tx_host := false;
  channel_send(1, f);
  normalize();
end;

-- ============================================================================
-- Adapter, optical side
-- ============================================================================

function tx_opt_new_ready() : boolean;
begin
  return hop[1] = UP & !tx_opt.replay & credits(tx_opt) >= 1
         & tx_opt.unacked < WINDOW & h2o_buffer.count > 0;
end;

rule "adapter sends a new flit to the optical end"
  room(2) & tx_opt_new_ready()
==>
var
  f         : flit_t;
  old_limit : count_t;
begin
  delivering := false;
  old_limit := h2o_limit();
  tx_opt.data[tx_opt.unacked] := h2o_buffer.data[0];
  for i : 0..SLOTS-2 do
    if i + 1 < h2o_buffer.count then
      h2o_buffer.data[i] := h2o_buffer.data[i + 1];
    end;
  end;
  h2o_buffer.count := h2o_buffer.count - 1;
  undefine h2o_buffer.data[h2o_buffer.count];
  rx_host.freed := count_add(rx_host.freed, 1);
  if h2o_limit() != old_limit then
    tx_host := true;
  end;

  sender_emit(tx_opt, tx_opt.unacked, f);
  tx_opt.unacked := tx_opt.unacked + 1;
  channel_send(2, f);
  normalize();
end;

rule "adapter replays a flit to the optical end"
  room(2) & hop[1] = UP & tx_opt.replay & credits(tx_opt) >= 1
==>
var
  f : flit_t;
begin
  delivering := false;
  sender_emit(tx_opt, tx_opt.next, f);
  tx_opt.next := tx_opt.next + 1;
  if tx_opt.next = tx_opt.unacked then
    tx_opt.replay := false;
    tx_opt.next   := 0;
  end;
  channel_send(2, f);
  normalize();
end;

rule "adapter sends a credit-only flit to the optical end"
  room(2) & hop[1] = UP & !(tx_opt.replay & credits(tx_opt) >= 1) & !tx_opt_new_ready()
  & (tx_opt.dirty | hop_quiet(1))
==>
var
  f : flit_t;
begin
  delivering := false;
  f.kind := CREDIT_ONLY;
  if CREDIT_FLIT_COUNT then
    f.tcount := tx_opt.spent;
  end;
  tx_opt.dirty := false;
  channel_send(2, f);
  normalize();
end;

rule "adapter replay timer expires"
  hop[1] = UP & tx_opt.unacked > 0 & !tx_opt.replay
==>
begin
  delivering := false;
  replay_start(tx_opt);
  normalize();
end;

rule "adapter receives from the optical end"
  channel[3].count > 0
==>
var
  f : flit_t;
begin
  delivering := false;
  f := channel[3].slot[0];
  channel_pop(3);
  if hop[1] != INIT then
    assert f.kind = CREDIT_ONLY "payload flit from the optical end";
    trailer_apply(tx_opt, f.ack, f.nak, f.limit);
    if f.nak then
      tx_opt.dirty := true;
    end;
  end;
  normalize();
end;

-- ============================================================================
-- Adapter, coordinator and reset
-- ============================================================================

ruleset h : hop_t do
  rule "adapter reads a sideband message"
    sideband[h].count > 0
  ==>
  var
    m         : message_t;
    old_limit : count_t;
  begin
    delivering := false;
    m := sideband[h].slot[0];
    sideband_pop(h);
    old_limit := h2o_limit();

    -- The earlier rule ignores an answer outside init, and under the
    -- numbered rule none reaches the coordinator there.
    if m = INIT_DONE then
      if hop[h] != INIT then
        assert !INIT_NUMBER "link init done outside init";
      else
        assert !INIT_CHECKS | far_ready[h] "hop up before the far end restarted for the latest request";
        hop[h]       := UP;
        far_ready[h] := false;
      end;
    elsif hop[h] = INIT then
      -- hop state ignored in init
    elsif m = HOP_RETRAIN then
      assert hop[h] = UP "repeated retrain start";
      hop[h] := RETRAIN;
      if h = 1 then
        frozen_limit := h2o_limit();
        frozen       := true;
      end;
    else
      assert hop[h] = RETRAIN "repeated retrain end";
      hop[h] := UP;
      if h = 1 then
        frozen := false;
        undefine frozen_limit;
        replay_start(tx_opt);
        tx_opt.dirty := true;
      else
        tx_host := true;
      end;
    end;

    if h2o_limit() != old_limit then
      tx_host := true;
    end;
    normalize();
  end;
end;

rule "adapter core reset"
  WITH_RESET
==>
begin
  delivering := false;
  adapter_reset();
  synced[0] := false;
  synced[1] := false;

  -- Flits sent before the reset may still reach the optical end, and
  -- are exempt from the order check.
  mark_stale(2);
  mark_stale(0);
  for i : 0..WINDOW-1 do
    if i < host_tx.unacked then
      host_tx.data[i] := STALE;
    end;
  end;
  host_next := 0;
  normalize();
end;

-- The link keeps running, the request numbers restart, and LINK_INIT_REQ
-- is sent again on a side whose hop is still in init. Each link manager
-- keeps what it holds, but may answer none of it.
rule "sideband reset"
  WITH_SB_RESET
==>
begin
  delivering := false;
  assert !(RETRAIN_HOST | RETRAIN_OPT) "HOP_STATE after a sideband reset not modelled";
  for h : hop_t do
    sideband_clear(h);
    number[h] := 0;
    for i : 0..MANAGER_DEPTH-1 do
      if i < manager[h].count & DROP_BEFORE_SB_RESET then
        manager[h].job[i].answer := false;
      end;
    end;
    if hop[h] = INIT then
      request_send(h);
    end;
  end;
  normalize();
end;

-- ============================================================================
-- Optical far end
-- ============================================================================

ruleset good : boolean do
  rule "optical end receives"
    channel[2].count > 0 & (good | LOSS_OPT)
  ==>
  var
    f      : flit_t;
    offset : seq_t;
  begin
    delivering := false;
    f := channel[2].slot[0];
    channel_pop(2);
    if !good then
      receiver_fail(opt_rx.awaiting, opt_rx.nak_pending);
    else
      if f.kind = CREDIT_ONLY then
        if CREDIT_FLIT_COUNT then
          if f.tcount != opt_rx.tcount then
            gap_free(opt_rx, f.tcount);
            opt_dirty := true;
          end;
        end;
      else
        gap_free(opt_rx, f.tcount);
        opt_rx.tcount := count_add(f.tcount, 1);
        offset := seq_diff(f.seq, opt_rx.expected);
        assert offset < WINDOW | offset >= SEQ_SPAN - WINDOW "sequence number outside the window";
        if offset = 0 then
          assert opt_held < SLOTS "receive buffer overflow";
          assert f.data != DUPLICATE "flit delivered twice";
          if f.data != STALE then
            assert f.data = 0 "flit lost or out of order";
            delivered();
          end;
          opt_held := opt_held + 1;
          opt_rx.expected := seq_add(opt_rx.expected, 1);
          opt_rx.awaiting := false;
        else
          opt_rx.freed := count_add(opt_rx.freed, 1);
          if offset < SEQ_SPAN / 2 then
            receiver_fail(opt_rx.awaiting, opt_rx.nak_pending);
          end;
        end;
        opt_dirty := true;
      end;
    end;
    normalize();
  end;
end;

rule "optical end drains a flit"
  opt_held > 0
==>
begin
  delivering := false;
  opt_held     := opt_held - 1;
  opt_rx.freed := count_add(opt_rx.freed, 1);
  opt_dirty    := true;
  normalize();
end;

rule "optical end sends a credit-only flit"
  room(3) & phy_up[1] & (opt_dirty | opt_rx.nak_pending | hop_quiet(1))
==>
var
  f : flit_t;
begin
  delivering := false;
  f.kind   := CREDIT_ONLY;
  f.ack    := seq_diff(opt_rx.expected, 1);
  f.nak    := opt_rx.nak_pending;
  f.limit  := count_add(opt_rx.freed, SLOTS);
  opt_rx.nak_pending := false;
  opt_dirty := false;
  channel_send(3, f);
  normalize();
end;

-- ============================================================================
-- Channels and link managers
-- ============================================================================

ruleset c : channel_i do
  rule "flit lost"
    lossy(c) & channel[c].count > 0
  ==>
  begin
    delivering := false;
    channel_pop(c);
    normalize();
  end;
end;

ruleset h : hop_t do
  -- Retrains are taken to be further apart than the sideband latency, so
  -- a new one starts only after the adapter has read the last report, and
  -- none starts while the link manager holds a request.
  rule "retrain starts"
    (h = 0 & RETRAIN_HOST | h = 1 & RETRAIN_OPT) & phy_up[h] & sideband[h].count = 0 & hop[h] != RETRAIN
    & manager[h].count = 0
  ==>
  begin
    delivering := false;
    phy_up[h] := false;
    channel_clear(2 * h);
    channel_clear(2 * h + 1);
    sideband_push(h, HOP_RETRAIN);
    normalize();
  end;

  rule "retrain ends"
    !phy_up[h] & sideband[h].count < 2
  ==>
  begin
    delivering := false;
    phy_up[h] := true;
    if h = 0 then
      replay_start(host_tx);
      host_tx.dirty := true;
    else
      opt_dirty := true;
    end;
    sideband_push(h, HOP_DONE);
    normalize();
  end;

  rule "link manager takes a request"
    stepped(h) & request[h] & manager[h].count < MANAGER_DEPTH
  ==>
  begin
    delivering := false;
    manager_take(h);
    normalize();
  end;

  rule "link manager restarts the far end"
    stepped(h) & manager[h].count > 0 & !manager[h].restarted
  ==>
  begin
    delivering := false;
    manager_restart(h);
    normalize();
  end;

  rule "link manager answers"
    stepped(h) & manager[h].count > 0 & manager[h].restarted & manager[h].job[0].answer
    & sideband[h].count < 2
  ==>
  begin
    delivering := false;
    manager_answer(h);
    normalize();
  end;

  -- A request that a later one has overtaken, or that may not be answered,
  -- can be dropped at any point.
  rule "link manager drops a request"
    stepped(h) & (manager[h].count > 1 | manager[h].count = 1 & !manager[h].job[0].answer)
  ==>
  begin
    delivering := false;
    manager_pop(h);
    normalize();
  end;

  rule "link manager turns to a later request"
    !IN_ORDER & stepped(h) & manager[h].count > 1 & !manager[h].restarted
  ==>
  var
    first : job_t;
  begin
    delivering := false;
    first := manager[h].job[0];
    manager[h].job[0] := manager[h].job[1];
    manager[h].job[1] := first;
    normalize();
  end;

  rule "link initialization in one step"
    !stepped(h) & request[h] & sideband[h].count < 2
  ==>
  begin
    delivering := false;
    manager_take(h);
    manager_restart(h);
    manager_answer(h);
    normalize();
  end;
end;

-- ============================================================================
-- Start
-- ============================================================================

startstate
begin
  delivering := false;
  for c : channel_i do
    channel_clear(c);
  end;
  for h : hop_t do
    phy_up[h]  := true;
    synced[h]  := true;
    number[h]  := 0;
    manager[h].count     := 0;
    manager[h].restarted := false;
    undefine manager[h].job;
  end;
  host_reset();
  adapter_reset();
  opt_reset();

  -- Power-on resets both domains and leaves both ends at their reset
  -- values. Otherwise the run starts with both hops up.
  for h : hop_t do
    if !START_IN_INIT then
      hop[h]     := UP;
      request[h] := false;
    end;
  end;
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "host hop credits within the buffer"
  synced[0] ->
    ( count_diff(host_tx.spent, rx_host.freed) <= SLOTS
    & count_diff(rx_host.tcount, rx_host.freed) = h2o_buffer.count
    & count_diff(host_tx.spent, rx_host.tcount) <= SLOTS );

invariant "optical hop credits within the buffer"
  synced[1] ->
    ( count_diff(tx_opt.spent, opt_rx.freed) <= SLOTS
    & count_diff(opt_rx.tcount, opt_rx.freed) = opt_held
    & count_diff(tx_opt.spent, opt_rx.tcount) <= SLOTS );

invariant "expected flit held for replay"
  ( synced[0] -> seq_diff(rx_host.expected, host_tx.base) <= host_tx.unacked )
  & ( synced[1] -> seq_diff(opt_rx.expected, tx_opt.base) <= tx_opt.unacked );

invariant "no flit delivered ahead of its turn"
  host_next < DATA_SPAN;

liveness "a delivery or an idle link with all credits back"
  delivering
  | ( hop[0] = UP & hop[1] = UP & phy_up[0] & phy_up[1]
    & host_next = 0 & host_tx.unacked = 0 & tx_opt.unacked = 0
    & h2o_buffer.count = 0 & opt_held = 0
    & credits(host_tx) = SLOTS & credits(tx_opt) = SLOTS );
