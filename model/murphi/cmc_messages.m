-- ============================================================================
-- cmc_messages.m: message-level model of the coherence protocol
-- ============================================================================

-- Responses on the up link are consumed as they arrive, and snoops, Range
-- and grants take effect at the slice when they are sent. Each is modelled
-- as one step, which keeps every order that the links allow because the
-- sender may always take that step later.

const
  SLICE_COUNT  : 2;
  LINE_COUNT   : 2;
  VALUE_COUNT  : 2;
  CREDITS      : 2;
  REPLAY_SLOTS : 2;
  GET_BUDGET   : 3;

type
  slice_t : scalarset(SLICE_COUNT);
  line_t  : 0..LINE_COUNT-1;
  value_t : 0..VALUE_COUNT-1;
  seq_t   : 0..1;
  ways_t  : 1..LINE_COUNT;

  -- Up link, request class
  request_kind_t : enum { GET_S, GET_M, PUT_S, PUT_M };

  request_t : record
    kind : request_kind_t;
    line : line_t;
    seq  : seq_t;
  end;

  request_fifo_t : record
    count : 0..CREDITS;
    slot  : array [0..CREDITS-1] of request_t;
  end;

  replay_t : record
    count : 0..REPLAY_SLOTS;
    slot  : array [0..REPLAY_SLOTS-1] of request_t;
  end;

  -- Slice
  copy_t    : enum { COPY_I, COPY_S, COPY_M };
  pending_t : enum { PEND_NONE, PEND_WAIT, PEND_READ };
  evict_t   : enum { EVICT_NONE, EVICT_WRITEBACK, EVICT_PUT };
  ack_t     : enum { ACK_NONE, ACK_INV, ACK_FLUSH };

  slice_line_t : record
    copy    : copy_t;
    data    : value_t;
    pending : pending_t;
    want_m  : boolean;
    evict   : evict_t;
    ack_due : ack_t;
    wb_out  : boolean;
    wb_data : value_t;
    seq     : seq_t;
  end;

  slice_range_t : enum { SR_IDLE, SR_HOLD, SR_WALKED, SR_ACKED };

  slice_state_t : record
    line       : array [line_t] of slice_line_t;
    range_step : slice_range_t;
  end;

  -- Directory
  entry_t : record
    valid   : boolean;
    sharers : array [slice_t] of boolean;
    owner   : slice_t;
  end;

  txn_state_t : enum { TXN_NONE, TXN_ACKS, TXN_GRANT, TXN_GRANTED };

  txn_t : record
    state     : txn_state_t;
    recall    : boolean;
    requester : slice_t;
    exclusive : boolean;
    acks      : array [slice_t] of boolean;
    snoop     : array [slice_t] of boolean;
    flush_to  : slice_t;
  end;

  transition_t : enum { TR_IDLE, TR_WAIT, TR_RANGE, TR_DONE };

var
  dir_ways    : ways_t;
  memory      : array [line_t] of value_t;
  last_write  : array [line_t] of value_t;
  gets_left   : 0..GET_BUDGET;

  slice       : array [slice_t] of slice_state_t;
  up_request  : array [slice_t] of request_fifo_t;

  entry       : array [line_t] of entry_t;
  txn         : array [line_t] of txn_t;
  replay      : array [slice_t] of replay_t;
  dir_seq     : array [slice_t] of array [line_t] of seq_t;

  transition  : transition_t;
  range_flush : boolean;
  range_send  : array [slice_t] of boolean;
  range_acked : array [slice_t] of boolean;

-- ============================================================================
-- Helpers
-- ============================================================================

-- The transition covers line 0 alone, so line 1 shows traffic outside it
function in_range(l : line_t) : boolean;
begin
  return l = 0;
end;

function slice_holds(s : slice_t; l : line_t) : boolean;
begin
  return (slice[s].range_step = SR_HOLD | slice[s].range_step = SR_WALKED)
       & in_range(l);
end;

function line_busy(s : slice_t; l : line_t) : boolean;
begin
  return slice[s].line[l].pending != PEND_NONE
       | slice[s].line[l].evict != EVICT_NONE;
end;

procedure send_request(s : slice_t; k : request_kind_t; l : line_t);
begin
  alias q : up_request[s] do
    assert q.count < CREDITS "request sent without credit";
    q.slot[q.count].kind := k;
    q.slot[q.count].line := l;
    q.slot[q.count].seq  := slice[s].line[l].seq;
    q.count := q.count + 1;
  end;
  slice[s].line[l].seq := 1 - slice[s].line[l].seq;
end;

function entry_count() : 0..LINE_COUNT;
var n : 0..LINE_COUNT;
begin
  n := 0;
  for l : line_t do
    if entry[l].valid then
      n := n + 1;
    end;
  end;
  return n;
end;

function has_holder(l : line_t) : boolean;
begin
  return !isundefined(entry[l].owner)
       | exists s : slice_t do entry[l].sharers[s] end;
end;

function is_owner(l : line_t; s : slice_t) : boolean;
begin
  if isundefined(entry[l].owner) then
    return false;
  end;
  return entry[l].owner = s;
end;

procedure clear_entry(l : line_t);
begin
  entry[l].valid := false;
  for s : slice_t do
    entry[l].sharers[s] := false;
  end;
  undefine entry[l].owner;
end;

procedure clear_txn(l : line_t);
begin
  txn[l].state := TXN_NONE;
  undefine txn[l].recall;
  undefine txn[l].requester;
  undefine txn[l].exclusive;
  undefine txn[l].flush_to;
  for s : slice_t do
    txn[l].acks[s]  := false;
    txn[l].snoop[s] := false;
  end;
end;

function is_flush_target(l : line_t; s : slice_t) : boolean;
begin
  if isundefined(txn[l].flush_to) then
    return false;
  end;
  return txn[l].flush_to = s;
end;

function transaction_in_range() : boolean;
begin
  return exists l : line_t do txn[l].state != TXN_NONE & in_range(l) end;
end;

-- A Get whose set is full and whose every way has an open transaction waits
function way_available(l : line_t) : boolean;
begin
  return entry[l].valid | entry_count() < dir_ways
       | exists v : line_t do entry[v].valid & txn[v].state = TXN_NONE end;
end;

-- position is the request's replay slot, or REPLAY_SLOTS for a new request
function blocked(s : slice_t; r : request_t; position : 0..REPLAY_SLOTS) : boolean;
begin
  if txn[r.line].state != TXN_NONE then
    return true;
  end;
  for i : 0..REPLAY_SLOTS-1 do
    if i < position & i < replay[s].count then
      if replay[s].slot[i].line = r.line then
        return true;
      end;
    end;
  end;
  if transition = TR_RANGE & in_range(r.line) & range_acked[s] then
    return true;
  end;
  if (r.kind = GET_S | r.kind = GET_M) & !way_available(r.line) then
    return true;
  end;
  return false;
end;

-- Snoops to every holder but the requester; a recall snoops every holder
procedure open_snoops(l : line_t; requester : slice_t; recall : boolean);
begin
  for t : slice_t do
    if (recall | t != requester) & entry[l].sharers[t] then
      txn[l].acks[t]  := true;
      txn[l].snoop[t] := true;
    end;
  end;
  if !isundefined(entry[l].owner) then
    if recall | entry[l].owner != requester then
      txn[l].acks[entry[l].owner]  := true;
      txn[l].snoop[entry[l].owner] := true;
      txn[l].flush_to := entry[l].owner;
    end;
  end;
end;

procedure recall_victim(l : line_t; requester : slice_t);
var chosen : boolean;
begin
  chosen := false;
  for v : line_t do
    if !chosen & v != l & entry[v].valid & txn[v].state = TXN_NONE then
      chosen := true;
      txn[v].state  := TXN_ACKS;
      txn[v].recall := true;
      open_snoops(v, requester, true);
      clear_entry(v);
    end;
  end;
  assert chosen "no victim for a full set";
end;

procedure decide(s : slice_t; r : request_t);
var l : line_t;
begin
  l := r.line;
  assert r.seq = dir_seq[s][l] "requests of one slice to one line out of order";
  dir_seq[s][l] := 1 - dir_seq[s][l];

  switch r.kind
  case GET_S, GET_M:
    if entry[l].valid then
      assert !is_owner(l, s) "Get from the recorded owner";
      if r.kind = GET_S then
        assert !entry[l].sharers[s] "GetS from a recorded sharer";
      end;
    else
      if entry_count() >= dir_ways then
        recall_victim(l, s);
      end;
      entry[l].valid := true;
    end;

    txn[l].state     := TXN_GRANT;
    txn[l].recall    := false;
    txn[l].requester := s;
    txn[l].exclusive := r.kind = GET_M;
    if r.kind = GET_S then
      if !isundefined(entry[l].owner) then
        open_snoops(l, s, false);
        undefine entry[l].owner;
      end;
      entry[l].sharers[s] := true;
    else
      open_snoops(l, s, false);
      for t : slice_t do
        entry[l].sharers[t] := false;
      end;
      entry[l].owner := s;
    end;
    if exists t : slice_t do txn[l].acks[t] end then
      txn[l].state := TXN_ACKS;
    end;

  case PUT_S:
    if entry[l].valid & entry[l].sharers[s] then
      entry[l].sharers[s] := false;
      if !has_holder(l) then
        clear_entry(l);
      end;
    end;

  case PUT_M:
    if entry[l].valid & is_owner(l, s) then
      undefine entry[l].owner;
      if !has_holder(l) then
        clear_entry(l);
      end;
    end;
  endswitch;
end;

procedure remove_replay(s : slice_t; position : 0..REPLAY_SLOTS-1);
begin
  for i : 0..REPLAY_SLOTS-1 do
    if i >= position & i + 1 < replay[s].count then
      replay[s].slot[i] := replay[s].slot[i + 1];
    end;
  end;
  replay[s].count := replay[s].count - 1;
  undefine replay[s].slot[replay[s].count];
end;

-- Acknowledgments reach the directory as they are sent
procedure take_snoop_ack(s : slice_t; l : line_t; flush : boolean);
begin
  assert txn[l].state = TXN_ACKS & txn[l].acks[s] & !txn[l].snoop[s]
    "unexpected snoop acknowledgment";
  assert flush = is_flush_target(l, s) "acknowledgment of the wrong snoop";
  txn[l].acks[s] := false;
  if !exists t : slice_t do txn[l].acks[t] end then
    if txn[l].recall then
      clear_txn(l);
    else
      txn[l].state := TXN_GRANT;
      undefine txn[l].flush_to;
    end;
  end;
end;

-- ============================================================================
-- Start: the directory has one way (every second line recalls) or two
-- ============================================================================

ruleset ways : ways_t do

  startstate "reset"
  begin
    dir_ways  := ways;
    gets_left := GET_BUDGET;
    for l : line_t do
      memory[l]     := 0;
      last_write[l] := 0;
      clear_entry(l);
      clear_txn(l);
    end;
    for s : slice_t do
      for l : line_t do
        slice[s].line[l].copy    := COPY_I;
        undefine slice[s].line[l].data;
        slice[s].line[l].pending := PEND_NONE;
        undefine slice[s].line[l].want_m;
        slice[s].line[l].evict   := EVICT_NONE;
        slice[s].line[l].ack_due := ACK_NONE;
        slice[s].line[l].wb_out  := false;
        undefine slice[s].line[l].wb_data;
        slice[s].line[l].seq     := 0;
        dir_seq[s][l]            := 0;
      end;
      slice[s].range_step := SR_IDLE;
      up_request[s].count := 0;
      undefine up_request[s].slot;
      replay[s].count     := 0;
      undefine replay[s].slot;
      range_send[s]       := false;
      range_acked[s]      := false;
    end;
    transition := TR_IDLE;
    undefine range_flush;
  end;

end;

-- ============================================================================
-- Slice: lookups, evictions and memory
-- ============================================================================

ruleset s : slice_t; l : line_t; exclusive : boolean do

  rule "slice misses and sends GetS or GetM"
    gets_left > 0
    & slice[s].line[l].copy != COPY_M & !line_busy(s, l) & !slice_holds(s, l)
    & (exclusive | slice[s].line[l].copy = COPY_I)
    & up_request[s].count < CREDITS
  ==>
  begin
    gets_left := gets_left - 1;
    slice[s].line[l].pending := PEND_WAIT;
    slice[s].line[l].want_m  := exclusive;
    if exclusive then
      send_request(s, GET_M, l);
    else
      send_request(s, GET_S, l);
    end;
  end;

end;

ruleset s : slice_t; l : line_t do

  -- One write per ownership is enough to tell a fresh copy from memory
  rule "slice writes a modified line"
    slice[s].line[l].copy = COPY_M & slice[s].line[l].data = memory[l]
    & !slice_holds(s, l)
  ==>
  begin
    slice[s].line[l].data := (slice[s].line[l].data + 1) % VALUE_COUNT;
    last_write[l] := slice[s].line[l].data;
  end;

  rule "slice evicts a shared line and sends PutS"
    slice[s].line[l].copy = COPY_S & slice[s].line[l].pending = PEND_NONE
    & up_request[s].count < CREDITS
  ==>
  begin
    slice[s].line[l].copy := COPY_I;
    undefine slice[s].line[l].data;
    send_request(s, PUT_S, l);
  end;

  rule "slice evicts a modified line into a writeback"
    slice[s].line[l].copy = COPY_M
  ==>
  begin
    assert !slice[s].line[l].wb_out "second writeback of one line";
    slice[s].line[l].copy    := COPY_I;
    slice[s].line[l].evict   := EVICT_WRITEBACK;
    slice[s].line[l].wb_out  := true;
    slice[s].line[l].wb_data := slice[s].line[l].data;
    undefine slice[s].line[l].data;
  end;

  rule "memory completes a writeback"
    slice[s].line[l].wb_out
  ==>
  begin
    memory[l] := slice[s].line[l].wb_data;
    slice[s].line[l].wb_out := false;
    undefine slice[s].line[l].wb_data;
    if slice[s].line[l].evict = EVICT_WRITEBACK then
      slice[s].line[l].evict := EVICT_PUT;
    end;
  end;

  rule "slice sends PutM after the writeback completion"
    slice[s].line[l].evict = EVICT_PUT & up_request[s].count < CREDITS
  ==>
  begin
    slice[s].line[l].evict := EVICT_NONE;
    send_request(s, PUT_M, l);
  end;

  rule "memory returns the fill, the slice installs it and sends GrantAck"
    slice[s].line[l].pending = PEND_READ
  ==>
  begin
    if slice[s].line[l].want_m then
      slice[s].line[l].copy := COPY_M;
    else
      slice[s].line[l].copy := COPY_S;
    end;
    slice[s].line[l].data    := memory[l];
    slice[s].line[l].pending := PEND_NONE;
    undefine slice[s].line[l].want_m;

    assert txn[l].state = TXN_GRANTED & txn[l].requester = s "unexpected GrantAck";
    clear_txn(l);
  end;

  rule "slice sends a snoop acknowledgment"
    slice[s].line[l].ack_due != ACK_NONE & !slice[s].line[l].wb_out
  ==>
  begin
    take_snoop_ack(s, l, slice[s].line[l].ack_due = ACK_FLUSH);
    slice[s].line[l].ack_due := ACK_NONE;
  end;

end;

-- ============================================================================
-- Slice: range walk
-- ============================================================================

ruleset s : slice_t do

  rule "slice walks the range"
    slice[s].range_step = SR_HOLD
    & !exists l : line_t do in_range(l) & line_busy(s, l) end
  ==>
  begin
    for l : line_t do
      if in_range(l) then
        alias x : slice[s].line[l] do
          if x.copy = COPY_M & range_flush then
            x.wb_out  := true;
            x.wb_data := x.data;
          end;
          if x.copy = COPY_M & !range_flush then
            last_write[l] := memory[l];
          end;
          x.copy := COPY_I;
          undefine x.data;
        end;
      end;
    end;
    slice[s].range_step := SR_WALKED;
  end;

  rule "slice sends RangeAck"
    slice[s].range_step = SR_WALKED
    & !exists l : line_t do in_range(l) & slice[s].line[l].wb_out end
  ==>
  begin
    assert transition = TR_RANGE & !range_acked[s] "unexpected RangeAck";
    slice[s].range_step := SR_ACKED;
    range_acked[s]      := true;
  end;

end;

-- ============================================================================
-- Directory
-- ============================================================================

ruleset s : slice_t do

  rule "directory decides or replays a new request"
    up_request[s].count > 0 & replay[s].count < REPLAY_SLOTS
  ==>
  var r : request_t;
  begin
    r := up_request[s].slot[0];
    for i : 0..CREDITS-1 do
      if i + 1 < up_request[s].count then
        up_request[s].slot[i] := up_request[s].slot[i + 1];
      end;
    end;
    up_request[s].count := up_request[s].count - 1;
    undefine up_request[s].slot[up_request[s].count];

    if blocked(s, r, REPLAY_SLOTS) then
      replay[s].slot[replay[s].count] := r;
      replay[s].count := replay[s].count + 1;
    else
      decide(s, r);
    end;
  end;

end;

ruleset s : slice_t; position : 0..REPLAY_SLOTS-1 do

  rule "directory decides a replayed request"
    position < replay[s].count
    & !blocked(s, replay[s].slot[position], position)
  ==>
  var r : request_t;
  begin
    r := replay[s].slot[position];
    remove_replay(s, position);
    decide(s, r);
  end;

end;

ruleset s : slice_t; l : line_t do

  rule "directory sends a snoop"
    txn[l].state = TXN_ACKS & txn[l].snoop[s]
  ==>
  var flush : boolean;
  begin
    txn[l].snoop[s] := false;
    flush := is_flush_target(l, s);
    alias x : slice[s].line[l] do
      assert x.ack_due = ACK_NONE "second snoop before the first was answered";
      assert x.pending != PEND_READ "snoop meets a granted line";
      if flush then
        assert x.copy != COPY_S "Flush to a shared line";
        if x.copy = COPY_M then
          assert !x.wb_out "second writeback of one line";
          x.copy    := COPY_I;
          x.wb_out  := true;
          x.wb_data := x.data;
          undefine x.data;
        end;
        x.ack_due := ACK_FLUSH;
      else
        assert x.copy != COPY_M "Inv to a modified line";
        assert x.evict = EVICT_NONE "Inv to a line evicted from M";
        if x.copy = COPY_S then
          x.copy := COPY_I;
          undefine x.data;
        end;
        x.ack_due := ACK_INV;
      end;
    end;
  end;

end;

ruleset l : line_t do

  rule "directory sends a grant"
    txn[l].state = TXN_GRANT
  ==>
  begin
    alias x : slice[txn[l].requester].line[l] do
      assert x.pending = PEND_WAIT "grant without a waiting request";
      assert x.want_m = txn[l].exclusive "grant of the wrong kind";
      x.pending := PEND_READ;
    end;
    txn[l].state := TXN_GRANTED;
  end;

end;

-- ============================================================================
-- Transition
-- ============================================================================

ruleset flush : boolean do

  rule "front end issues the transition"
    transition = TR_IDLE
  ==>
  begin
    transition  := TR_WAIT;
    range_flush := flush;
  end;

end;

rule "transition starts when no transaction lies in its range"
  transition = TR_WAIT & !transaction_in_range()
==>
begin
  transition := TR_RANGE;
  for s : slice_t do
    range_send[s] := true;
  end;
end;

ruleset s : slice_t do

  rule "directory sends Range"
    transition = TR_RANGE & range_send[s]
  ==>
  begin
    assert slice[s].range_step = SR_IDLE "Range while a walk is open";
    range_send[s] := false;
    slice[s].range_step := SR_HOLD;
  end;

end;

rule "directory walks its entries and releases the range"
  transition = TR_RANGE
  & forall s : slice_t do range_acked[s] end
  & !transaction_in_range()
==>
begin
  for l : line_t do
    if in_range(l) & entry[l].valid then
      clear_entry(l);
    end;
  end;
  transition := TR_DONE;
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "single writer, multiple readers"
  forall l : line_t do
    forall s : slice_t do
      slice[s].line[l].copy = COPY_M ->
        forall t : slice_t do
          t = s | slice[t].line[l].copy = COPY_I
        end
    end
  end;

invariant "every readable copy holds the last write"
  forall l : line_t do
    forall s : slice_t do
      slice[s].line[l].copy != COPY_I -> slice[s].line[l].data = last_write[l]
    end
  end;

invariant "the directory covers every cached copy"
  forall l : line_t do
    forall s : slice_t do
      slice[s].line[l].copy != COPY_I
        -> txn[l].state != TXN_NONE
           | (entry[l].valid & entry[l].sharers[s])
           | (entry[l].valid & is_owner(l, s))
    end
  end;

-- Scenarios that the run must reach
cover "a recall waits for a holder"
  exists l : line_t do
    txn[l].state = TXN_ACKS & txn[l].recall
  end;

cover "two replayed requests of one slice to one line"
  exists s : slice_t do
    replay[s].count = 2 & replay[s].slot[0].line = replay[s].slot[1].line
  end;

cover "a granted miss in the range while the slice holds"
  exists s : slice_t do
    slice[s].range_step = SR_HOLD & slice[s].line[0].pending = PEND_READ
  end;

cover "a replayed request waits for the range"
  exists s : slice_t do
    transition = TR_RANGE & range_acked[s] & replay[s].count > 0
  end;

cover "a Flush waits for its writeback"
  exists s : slice_t do
    exists l : line_t do
      slice[s].line[l].ack_due = ACK_FLUSH & slice[s].line[l].wb_out
    end
  end;

cover "a range walk writes back a modified line"
  exists s : slice_t do
    slice[s].range_step = SR_WALKED & slice[s].line[0].wb_out
  end;

cover "a PutM meets a Flush"
  exists s : slice_t do
    exists l : line_t do
      slice[s].line[l].ack_due = ACK_FLUSH & slice[s].line[l].evict != EVICT_NONE
    end
  end;

-- The Get budget makes the state graph acyclic, so a state from which
-- nothing can fire is a deadlock unless it is quiescent.
function quiescent() : boolean;
begin
  return
    forall s : slice_t do
      up_request[s].count = 0 & replay[s].count = 0
      & forall l : line_t do
          slice[s].line[l].pending = PEND_NONE & slice[s].line[l].evict = EVICT_NONE
          & slice[s].line[l].ack_due = ACK_NONE & !slice[s].line[l].wb_out
        end
    end
    & forall l : line_t do txn[l].state = TXN_NONE end
    & (transition = TR_IDLE | transition = TR_DONE);
end;

rule "quiescent"
  quiescent()
==>
begin
end;
