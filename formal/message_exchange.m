const
  BANKS: 2;
  SLOTS: 2;
  DEPTH: 1;

  -- record timestamps run 0..TS_MAX, a watermark at TS_MAX + 1 closes its stream
  TS_MAX: 1;

  -- dispatch bus to result bus (6 in the design)
  LATENCY: 2;

  -- a watermark counts only while its stream has nothing in flight; false
  -- removes the rule to show that it is needed
  WATERMARK_NEEDS_EMPTY_STREAM: true;

  -- true for the exact_match revision: references go first on equal timestamps
  EXACT_MATCH: false;

  DRAIN_LIMIT: 32;

type
  bank_t: scalarset(BANKS);
  slot_t: 0..SLOTS-1;
  ts_t: 0..TS_MAX;
  floor_t: 0..TS_MAX+1;
  count_t: 0..DEPTH;
  slot_count_t: 0..SLOTS;
  stage_t: 1..LATENCY;
  op_t: enum { EVENT, REFERENCE };
  kind_t: enum { EVENTS, REFERENCES };
  slot_state_t: enum { FREE, WAITING, COMPLETE };

  beat_t: record
    valid: boolean;
    watermark: boolean;
    ts: floor_t;
  end;

  record_t: record
    valid: boolean;
    ts: ts_t;
  end;

  -- the bank of a head comes from its key, chosen when the head is loaded
  head_t: record
    valid: boolean;
    ts: ts_t;
    bank: bank_t;
  end;

  stream_t: record
    port: beat_t;
    flight: record_t;
    head: head_t;
    floor: floor_t;
  end;

  message_t: record
    valid: boolean;
    op: op_t;
    bank: bank_t;
    slot: slot_t;
  end;

  bank_state_t: record
    clearing: boolean;
    pipe: array [stage_t] of message_t;
    holding: count_t;
    credit_pulse: boolean;
    evict_pulse: boolean;
  end;

var
  -- merge
  streams: array [kind_t] of stream_t;
  dispatch: message_t;
  window_credits: array [bank_t] of count_t;
  window_credit_in: array [bank_t] of boolean;
  first_credit: array [bank_t] of boolean;
  ready: boolean;
  slot_credits: slot_count_t;
  slot_credit_in: boolean;
  next_slot: slot_t;

  -- banks
  banks: array [bank_t] of bank_state_t;

  -- engine
  slots: array [slot_t] of slot_state_t;
  result_slot: slot_t;
  head_slot: slot_t;
  egress_valid: boolean;
  egress_slot: slot_t;
  slot_credit_pulse: boolean;

  -- order checks
  last_valid: boolean;
  last_ts: ts_t;
  last_op: op_t;
  next_egress: slot_t;

-- helpers

procedure ClearMessage(var message: message_t);
begin
  undefine message;
  message.valid := false;
end;

function NextSlot(slot: slot_t): slot_t;
begin
  if slot = SLOTS - 1 then
    return 0;
  end;
  return slot + 1;
end;

function EventFirst(event_ts: floor_t; reference_ts: floor_t): boolean;
begin
  if EXACT_MATCH then
    return event_ts < reference_ts;
  end;
  return event_ts <= reference_ts;
end;

-- watermark of a stream that shows no head
function WatermarkCounts(kind: kind_t): boolean;
begin
  return !streams[kind].head.valid & (!streams[kind].flight.valid | !WATERMARK_NEEDS_EMPTY_STREAM);
end;

function EventMayLeave(): boolean;
var
  ts: ts_t;
begin
  if !streams[EVENTS].head.valid then
    return false;
  end;
  ts := streams[EVENTS].head.ts;
  if streams[REFERENCES].head.valid then
    return EventFirst(ts, streams[REFERENCES].head.ts);
  end;
  return WatermarkCounts(REFERENCES) & EventFirst(ts, streams[REFERENCES].floor);
end;

function ReferenceMayLeave(): boolean;
var
  ts: ts_t;
begin
  if !streams[REFERENCES].head.valid then
    return false;
  end;
  ts := streams[REFERENCES].head.ts;
  if streams[EVENTS].head.valid then
    return !EventFirst(streams[EVENTS].head.ts, ts);
  end;
  return WatermarkCounts(EVENTS) & !EventFirst(streams[EVENTS].floor, ts);
end;

function EvictPulses(): 0..BANKS;
var
  count: 0..BANKS;
begin
  count := 0;
  for b: bank_t do
    if banks[b].evict_pulse then
      count := count + 1;
    end;
  end;
  return count;
end;

procedure ResetCore();
begin
  for kind: kind_t do
    undefine streams[kind];
    streams[kind].port.valid := false;
    streams[kind].flight.valid := false;
    streams[kind].head.valid := false;
    streams[kind].floor := 0;
  end;
  ClearMessage(dispatch);
  for b: bank_t do
    window_credits[b] := 0;
    window_credit_in[b] := false;
    first_credit[b] := false;
    banks[b].clearing := true;
    for i: stage_t do
      ClearMessage(banks[b].pipe[i]);
    end;
    banks[b].holding := 0;
    banks[b].credit_pulse := false;
    banks[b].evict_pulse := false;
  end;
  ready := false;
  slot_credits := SLOTS;
  slot_credit_in := false;
  next_slot := 0;
  for s: slot_t do
    slots[s] := FREE;
  end;
  result_slot := 0;
  head_slot := 0;
  egress_valid := false;
  undefine egress_slot;
  slot_credit_pulse := false;
  last_valid := false;
  undefine last_ts;
  undefine last_op;
  next_egress := 0;
end;

-- merge's release: key (timestamp, the tie rule's first kind) never falls
procedure CheckOrder(ts: ts_t; op: op_t);
var
  first_op: op_t;
begin
  if EXACT_MATCH then
    first_op := REFERENCE;
  else
    first_op := EVENT;
  end;
  if last_valid then
    assert last_ts < ts | (last_ts = ts & (last_op = op | last_op = first_op)) "merge order broken";
  end;
  last_valid := true;
  last_ts := ts;
  last_op := op;
end;

-- one clk_core cycle
procedure Clock(egress_ready: boolean; evicts: boolean);
var
  event_leaves: boolean;
  reference_leaves: boolean;
  released: message_t;
  results: 0..BANKS;
  egress_taken: boolean;
  all_first: boolean;
  last: message_t;
  slot_pulse_sent: boolean;
  stage: stage_t;
begin
  slot_pulse_sent := slot_credit_pulse;

  -- merge release
  event_leaves := ready & EventMayLeave() & slot_credits > 0;
  reference_leaves := ready & ReferenceMayLeave();
  if reference_leaves then
    reference_leaves := window_credits[streams[REFERENCES].head.bank] > 0;
  end;
  assert !(event_leaves & reference_leaves) "two records released in one cycle";

  ClearMessage(released);
  if event_leaves then
    CheckOrder(streams[EVENTS].head.ts, EVENT);
    released.valid := true;
    released.op := EVENT;
    released.bank := streams[EVENTS].head.bank;
    released.slot := next_slot;
    next_slot := NextSlot(next_slot);
    slot_credits := slot_credits - 1;
  end;
  if reference_leaves then
    CheckOrder(streams[REFERENCES].head.ts, REFERENCE);
    released.valid := true;
    released.op := REFERENCE;
    released.bank := streams[REFERENCES].head.bank;
    window_credits[released.bank] := window_credits[released.bank] - 1;
  end;

  -- stream registers; a watermark beat only raised the floor
  for kind: kind_t do
    if (kind = EVENTS & event_leaves) | (kind = REFERENCES & reference_leaves) then
      undefine streams[kind].head;
      streams[kind].head.valid := false;
    end;
    if !streams[kind].head.valid & streams[kind].flight.valid then
      streams[kind].head.valid := true;
      streams[kind].head.ts := streams[kind].flight.ts;
      undefine streams[kind].flight;
      streams[kind].flight.valid := false;
    end;
    if !streams[kind].flight.valid & streams[kind].port.valid & !streams[kind].port.watermark then
      streams[kind].flight.valid := true;
      streams[kind].flight.ts := streams[kind].port.ts;
      undefine streams[kind].port;
      streams[kind].port.valid := false;
    end;
    if streams[kind].port.valid & streams[kind].port.watermark then
      undefine streams[kind].port;
      streams[kind].port.valid := false;
    end;
  end;

  -- engine: results, at most one a cycle
  results := 0;
  for b: bank_t do
    last := banks[b].pipe[LATENCY];
    if last.valid & last.op = EVENT then
      results := results + 1;
      assert slots[last.slot] = WAITING "result for a slot without its record";
      assert last.slot = result_slot "result out of dispatch order";
      slots[last.slot] := COMPLETE;
      result_slot := NextSlot(result_slot);
    end;
  end;
  assert results <= 1 "two results in one cycle";

  -- engine: egress in slot order
  egress_taken := egress_valid & egress_ready;
  slot_credit_pulse := egress_taken;
  if egress_taken then
    assert egress_slot = next_egress "egress out of slot order";
    next_egress := NextSlot(next_egress);
    egress_valid := false;
    undefine egress_slot;
  end;
  if !egress_valid & slots[head_slot] = COMPLETE then
    egress_valid := true;
    egress_slot := head_slot;
    slots[head_slot] := FREE;
    head_slot := NextSlot(head_slot);
  end;

  -- engine: record half of the slot, with the dispatch
  if dispatch.valid & dispatch.op = EVENT then
    assert slots[dispatch.slot] = FREE "slot taken by two events";
    slots[dispatch.slot] := WAITING;
  end;

  -- banks
  for b: bank_t do
    last := banks[b].pipe[LATENCY];
    banks[b].evict_pulse := false;
    if last.valid & last.op = REFERENCE then
      banks[b].holding := banks[b].holding + 1;
      banks[b].evict_pulse := evicts;
    end;
    stage := LATENCY;
    while stage > 1 do
      banks[b].pipe[stage] := banks[b].pipe[stage - 1];
      stage := stage - 1;
    end;
    if dispatch.valid & dispatch.bank = b then
      assert !banks[b].clearing "dispatch to a bank that clears";
      banks[b].pipe[1] := dispatch;
    else
      ClearMessage(banks[b].pipe[1]);
    end;
  end;
  dispatch := released;

  -- credits to merge
  all_first := true;
  for b: bank_t do
    if window_credit_in[b] then
      window_credits[b] := window_credits[b] + 1;
      first_credit[b] := true;
    end;
    all_first := all_first & first_credit[b];
    window_credit_in[b] := banks[b].credit_pulse;
    banks[b].credit_pulse := false;
  end;
  ready := all_first;
  if slot_credit_in then
    slot_credits := slot_credits + 1;
  end;
  slot_credit_in := slot_pulse_sent;
end;

function HeadsKnown(): boolean;
begin
  return forall kind: kind_t do
    !streams[kind].head.valid | !isundefined(streams[kind].head.bank)
  end;
end;

function Deciding(): boolean;
begin
  return exists b: bank_t do
    banks[b].pipe[LATENCY].valid & banks[b].pipe[LATENCY].op = REFERENCE
  end;
end;

function CanAccept(kind: kind_t): boolean;
begin
  return !streams[kind].port.valid & streams[kind].floor <= TS_MAX;
end;

startstate
begin
  ResetCore();
end;

-- ingress, one beat a stream a cycle; a late record takes the floor

ruleset kind: kind_t; t: ts_t do
  rule "record beat"
    CanAccept(kind)
  ==>
  begin
    streams[kind].port.valid := true;
    streams[kind].port.watermark := false;
    if t < streams[kind].floor then
      streams[kind].port.ts := streams[kind].floor;
    else
      streams[kind].port.ts := t;
    end;
    streams[kind].floor := streams[kind].port.ts;
  end;
end;

ruleset kind: kind_t; w: floor_t do
  rule "watermark beat"
    CanAccept(kind) & w > streams[kind].floor
  ==>
  begin
    streams[kind].port.valid := true;
    streams[kind].port.watermark := true;
    streams[kind].port.ts := w;
    streams[kind].floor := w;
  end;
end;

ruleset kind: kind_t; b: bank_t do
  rule "key of a head"
    streams[kind].head.valid & isundefined(streams[kind].head.bank)
  ==>
  begin
    streams[kind].head.bank := b;
  end;
end;

-- bank events that the bank model times exactly: the clear ends, and a
-- credit held for a reference (decided, in the window, or owed) is sent

ruleset b: bank_t do
  rule "bank store clear"
    banks[b].clearing
  ==>
  begin
    banks[b].clearing := false;
    banks[b].holding := DEPTH;
  end;

  rule "window credit sent"
    banks[b].holding > 0 & !banks[b].credit_pulse
  ==>
  begin
    banks[b].holding := banks[b].holding - 1;
    banks[b].credit_pulse := true;
  end;
end;

ruleset egress_ready: boolean; evicts: boolean do
  rule "clock"
    HeadsKnown() & (egress_valid | egress_ready) & (Deciding() | !evicts)
  ==>
  begin
    Clock(egress_ready, evicts);
  end;
end;

rule "core reset"
  true
==>
begin
  ResetCore();
end;

-- no deadlock: both streams close, egress is ready, banks return credits as
-- soon as they can, and everything must drain within DRAIN_LIMIT cycles

function Drained(): boolean;
begin
  return forall kind: kind_t do
      !streams[kind].port.valid & !streams[kind].flight.valid & !streams[kind].head.valid
    end
    & !dispatch.valid
    & !egress_valid
    & slot_credits = SLOTS
    & (forall s: slot_t do slots[s] = FREE end)
    & (forall b: bank_t do window_credits[b] = DEPTH end);
end;

rule "streams close and drain"
  HeadsKnown() & !Drained()
==>
var
  cycles: 0..DRAIN_LIMIT;
begin
  cycles := 0;
  while !Drained() do
    assert cycles < DRAIN_LIMIT "no drain within DRAIN_LIMIT cycles";
    for kind: kind_t do
      if CanAccept(kind) then
        streams[kind].port.valid := true;
        streams[kind].port.watermark := true;
        streams[kind].port.ts := TS_MAX + 1;
        streams[kind].floor := TS_MAX + 1;
      end;
    end;
    for b: bank_t do
      if banks[b].clearing then
        banks[b].clearing := false;
        banks[b].holding := DEPTH;
      elsif banks[b].holding > 0 & !banks[b].credit_pulse then
        banks[b].holding := banks[b].holding - 1;
        banks[b].credit_pulse := true;
      end;
    end;
    Clock(true, false);
    for kind: kind_t do
      for b: bank_t do
        if streams[kind].head.valid & isundefined(streams[kind].head.bank) then
          streams[kind].head.bank := b;
        end;
      end;
    end;
    cycles := cycles + 1;
  end;
end;

-- properties

function BankReferences(b: bank_t): count_t;
var
  count: count_t;
begin
  count := 0;
  if dispatch.valid & dispatch.op = REFERENCE & dispatch.bank = b then
    count := count + 1;
  end;
  for i: stage_t do
    if banks[b].pipe[i].valid & banks[b].pipe[i].op = REFERENCE then
      count := count + 1;
    end;
  end;
  return count;
end;

function SlotsInUse(): slot_count_t;
var
  count: slot_count_t;
begin
  count := 0;
  for s: slot_t do
    if slots[s] != FREE then
      count := count + 1;
    end;
  end;
  return count;
end;

invariant "window credits conserved"
  forall b: bank_t do
    window_credits[b]
    + (window_credit_in[b] ? 1 : 0)
    + (banks[b].credit_pulse ? 1 : 0)
    + banks[b].holding
    + BankReferences(b)
    + (banks[b].clearing ? DEPTH : 0)
    = DEPTH
  end;

invariant "slot credits conserved"
  slot_credits
  + (slot_credit_in ? 1 : 0)
  + (slot_credit_pulse ? 1 : 0)
  + (egress_valid ? 1 : 0)
  + SlotsInUse()
  + (dispatch.valid & dispatch.op = EVENT ? 1 : 0)
  = SLOTS;

invariant "no release before every store is clear"
  ready -> forall b: bank_t do !banks[b].clearing end;
