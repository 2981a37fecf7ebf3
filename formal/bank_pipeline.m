const
  SETS: 1;
  TAGS: 3;
  TS_MAX: 3;
  QUOTES: 2;
  DEPTH: 2;

  -- cycles an entry stays visible after its write
  RETAIN: 2;

  -- register stages between release in merge and the read request, 2 in the
  -- design. With 0 a released record reads in the next cycle, which admits
  -- every read sequence of the design and holds credits for a shorter time.
  FRONT: 0;

  DRAIN_LIMIT: 8;

  -- true for the exact_match revision: an update of equal timestamp wins
  EXACT_MATCH: false;

type
  set_t: 0..SETS-1;
  tag_t: scalarset(TAGS);
  way_t: 0..1;
  ts_t: 0..TS_MAX;
  quote_t: 0..QUOTES-1;
  count_t: 0..DEPTH;
  index_t: 0..DEPTH-1;
  phase_t: enum { PRESET, CLEARING, RUNNING };
  op_t: enum { EVENT, REFERENCE };

  word_t: record
    valid: boolean;
    tag: tag_t;
    ts: ts_t;
    quote: quote_t;
  end;

  words_t: array [way_t] of word_t;

  record_t: record
    valid: boolean;
    op: op_t;
    set: set_t;
    tag: tag_t;
    ts: ts_t;
    quote: quote_t;
  end;

  stage_t: record
    rec: record_t;
    data: words_t;
  end;

  entry_t: record
    visible: boolean;
    written: boolean;
    hold: 0..RETAIN;
    set: set_t;
    way: way_t;
    word: word_t;
  end;

  choice_t: record
    wins: boolean;
    way: way_t;
    evicts: boolean;
  end;

var
  phase: phase_t;
  clear_set: set_t;

  -- macros, metadata and quote of each way
  store: array [set_t] of words_t;

  -- bank pipeline
  request: array [0..FRONT] of record_t;
  read_data: stage_t;
  decide: stage_t;
  window: array [index_t] of entry_t;
  used: count_t;
  owed: count_t;
  pulse: boolean;
  evict: boolean;

  -- merge side
  credit_in: boolean;
  credits: count_t;
  ready: boolean;

  -- store as the dispatch order defines it
  golden: array [set_t] of words_t;

-- word helpers

procedure Invalidate(var word: word_t);
begin
  undefine word;
  word.valid := false;
end;

function SameWord(a: word_t; b: word_t): boolean;
begin
  if a.valid != b.valid then
    return false;
  end;
  if !a.valid then
    return true;
  end;
  return a.tag = b.tag & a.ts = b.ts & a.quote = b.quote;
end;

-- way holding the tag, 2 when none
function Hit(words: words_t; tag: tag_t): 0..2;
var
  found: 0..2;
begin
  found := 2;
  for w: way_t do
    if words[w].valid & words[w].tag = tag then
      assert found = 2 "tag held in two ways";
      found := w;
    end;
  end;
  return found;
end;

function UpdateWins(ts: ts_t; stored_ts: ts_t): boolean;
begin
  if EXACT_MATCH then
    return ts >= stored_ts;
  end;
  return ts > stored_ts;
end;

-- update rule
function Choose(words: words_t; rec: record_t): choice_t;
var
  choice: choice_t;
  hit: 0..2;
begin
  hit := Hit(words, rec.tag);
  choice.evicts := false;
  if hit != 2 then
    choice.way := hit;
    choice.wins := UpdateWins(rec.ts, words[hit].ts);
  elsif !words[0].valid then
    choice.way := 0;
    choice.wins := true;
  elsif !words[1].valid then
    choice.way := 1;
    choice.wins := true;
  else
    choice.wins := true;
    choice.evicts := true;
    if words[1].ts < words[0].ts then
      choice.way := 1;
    else
      choice.way := 0;
    end;
  end;
  return choice;
end;

-- forwarding view of a set: read data under the visible window entries
function View(stage: stage_t): words_t;
var
  words: words_t;
begin
  words := stage.data;
  for i: index_t do
    if i < used then
      if window[i].visible & window[i].set = stage.rec.set then
        words[window[i].way] := window[i].word;
      end;
    end;
  end;
  return words;
end;

-- current contents: macros under the visible window entries
function Current(s: set_t): words_t;
var
  words: words_t;
begin
  words := store[s];
  for i: index_t do
    if i < used then
      if window[i].visible & window[i].set = s then
        words[window[i].way] := window[i].word;
      end;
    end;
  end;
  return words;
end;

procedure Remove(index: index_t);
begin
  for i: index_t do
    if i >= index & i < used - 1 then
      window[i] := window[i + 1];
    end;
  end;
  undefine window[used - 1];
  used := used - 1;
end;

procedure ClearRecord(var rec: record_t);
begin
  undefine rec;
  rec.valid := false;
end;

procedure ClearStage(var stage: stage_t);
begin
  undefine stage;
  stage.rec.valid := false;
end;

procedure ResetCore();
begin
  phase := CLEARING;
  clear_set := 0;
  for i := 0 to FRONT do
    ClearRecord(request[i]);
  end;
  ClearStage(read_data);
  ClearStage(decide);
  undefine window;
  used := 0;
  owed := 0;
  pulse := false;
  evict := false;
  credit_in := false;
  credits := 0;
  ready := false;
  for s: set_t do
    for w: way_t do
      Invalidate(golden[s][w]);
    end;
  end;
end;

-- one clk_core cycle, with the record merge releases in it
procedure Step(release: record_t);
var
  view: words_t;
  choice: choice_t;
  arriving: boolean;
  incoming: entry_t;
  returned: 0..3;
  reading: boolean;
  writing: boolean;
  oldest: count_t;
  index: 0..DEPTH + FRONT;
  result: 0..2;
  expected: 0..2;
  next_stage: stage_t;
  clear_done: boolean;
begin
  returned := 0;
  arriving := false;
  evict := false;
  undefine incoming;

  -- decision
  if decide.rec.valid then
    view := View(decide);
    for w: way_t do
      assert SameWord(view[w], golden[decide.rec.set][w]) "decision sees a stale way";
    end;
    if decide.rec.op = EVENT then
      result := Hit(view, decide.rec.tag);
      expected := Hit(golden[decide.rec.set], decide.rec.tag);
      assert result = expected "event result differs in found";
      if result != 2 then
        assert SameWord(view[result], golden[decide.rec.set][expected]) "event result differs in record";
      end;
    else
      choice := Choose(view, decide.rec);
      if choice.wins then
        arriving := true;
        evict := choice.evicts;
        incoming.visible := true;
        incoming.written := false;
        incoming.hold := 0;
        incoming.set := decide.rec.set;
        incoming.way := choice.way;
        incoming.word.valid := true;
        incoming.word.tag := decide.rec.tag;
        incoming.word.ts := decide.rec.ts;
        incoming.word.quote := decide.rec.quote;
      else
        returned := returned + 1;
      end;
      choice := Choose(golden[decide.rec.set], decide.rec);
      assert choice.evicts = evict "eviction pulse differs";
      if choice.wins then
        golden[decide.rec.set][choice.way].valid := true;
        golden[decide.rec.set][choice.way].tag := decide.rec.tag;
        golden[decide.rec.set][choice.way].ts := decide.rec.ts;
        golden[decide.rec.set][choice.way].quote := decide.rec.quote;
      end;
    end;
  end;

  -- retention
  index := 0;
  while index < used do
    if window[index].written & window[index].hold <= 1 then
      Remove(index);
      returned := returned + 1;
    else
      if window[index].written then
        window[index].hold := window[index].hold - 1;
      end;
      index := index + 1;
    end;
  end;

  -- write-back in a cycle with no read
  reading := request[FRONT].valid;
  writing := false;
  if phase = RUNNING & !reading then
    oldest := used;
    for i: index_t do
      if i < used & oldest = used then
        if !window[i].written then
          oldest := i;
        end;
      end;
    end;
    if oldest < used then
      assert window[oldest].visible "invisible entry left unwritten";
      writing := true;
      store[window[oldest].set][window[oldest].way] := window[oldest].word;
      window[oldest].written := true;
      window[oldest].hold := RETAIN;
      if RETAIN = 0 then
        Remove(oldest);
        returned := returned + 1;
      end;
    end;
  end;

  -- new entry hides older ones for its set and way
  if arriving then
    index := 0;
    while index < used do
      if window[index].set = incoming.set & window[index].way = incoming.way & window[index].visible then
        if window[index].written then
          window[index].visible := false;
          index := index + 1;
        else
          Remove(index);
          returned := returned + 1;
        end;
      else
        index := index + 1;
      end;
    end;
    assert used < DEPTH "window full";
    window[used] := incoming;
    used := used + 1;
  end;

  -- read
  if reading then
    assert !writing "write and read in one cycle";
    assert phase = RUNNING "read during clear";
    next_stage.rec := request[FRONT];
    next_stage.data := store[request[FRONT].set];
  else
    ClearStage(next_stage);
  end;
  decide := read_data;
  read_data := next_stage;
  index := FRONT;
  while index > 0 do
    request[index] := request[index - 1];
    index := index - 1;
  end;
  request[0] := release;

  -- clear after reset
  clear_done := false;
  if phase = CLEARING then
    assert !reading "read during clear";
    for w: way_t do
      Invalidate(store[clear_set][w]);
    end;
    if clear_set = SETS - 1 then
      clear_done := true;
    else
      clear_set := clear_set + 1;
    end;
  end;

  -- credit return, one pulse a cycle
  if clear_done then
    phase := RUNNING;
    undefine clear_set;
    returned := returned + DEPTH;
  end;
  owed := owed + returned;
  if credit_in then
    credits := credits + 1;
    ready := true;
  end;
  credit_in := pulse;
  pulse := owed > 0;
  if owed > 0 then
    owed := owed - 1;
  end;

  if release.valid & release.op = REFERENCE then
    credits := credits - 1;
  end;
end;

function SharedTag(s: set_t): boolean;
var
  words: words_t;
begin
  words := Current(s);
  return words[0].valid & words[1].valid & words[0].tag = words[1].tag;
end;

function MatchesGolden(s: set_t): boolean;
var
  words: words_t;
begin
  words := Current(s);
  return SameWord(words[0], golden[s][0]) & SameWord(words[1], golden[s][1]);
end;

function Requested(): count_t;
var
  count: count_t;
begin
  count := 0;
  for i := 0 to FRONT do
    if request[i].valid & request[i].op = REFERENCE then
      count := count + 1;
    end;
  end;
  return count;
end;

-- start: any store content before the reset

startstate
begin
  for s: set_t do
    for w: way_t do
      Invalidate(store[s][w]);
    end;
  end;
  ResetCore();
  phase := PRESET;
  undefine clear_set;
end;

ruleset s: set_t; w: way_t; g: tag_t; t: ts_t; q: quote_t do
  rule "store content before reset"
    phase = PRESET
  ==>
  begin
    store[s][w].valid := true;
    store[s][w].tag := g;
    store[s][w].ts := t;
    store[s][w].quote := q;
  end;
end;

rule "reset released"
  phase = PRESET
==>
begin
  ResetCore();
end;

rule "core reset"
  phase != PRESET
==>
begin
  ResetCore();
end;

-- merge releases nothing, an event or a reference

rule "idle"
  phase != PRESET
==>
var
  release: record_t;
begin
  ClearRecord(release);
  Step(release);
end;

ruleset s: set_t; g: tag_t do
  rule "event"
    phase != PRESET & ready
  ==>
  var
    release: record_t;
  begin
    undefine release;
    release.valid := true;
    release.op := EVENT;
    release.set := s;
    release.tag := g;
    Step(release);
  end;
end;

ruleset s: set_t; g: tag_t; t: ts_t; q: quote_t do
  rule "reference"
    phase != PRESET & ready & credits > 0
  ==>
  var
    release: record_t;
  begin
    release.valid := true;
    release.op := REFERENCE;
    release.set := s;
    release.tag := g;
    release.ts := t;
    release.quote := q;
    Step(release);
  end;
end;

-- merge stops releasing, as when both streams run dry: every credit must
-- come home within DRAIN_LIMIT idle cycles, so no reference waits for ever

rule "merge idles until every credit is back"
  phase != PRESET & credits < DEPTH
==>
var
  release: record_t;
  cycles: 0..DRAIN_LIMIT;
begin
  ClearRecord(release);
  cycles := 0;
  while credits < DEPTH do
    assert cycles < DRAIN_LIMIT "credits not back after DRAIN_LIMIT idle cycles";
    Step(release);
    cycles := cycles + 1;
  end;
end;

-- properties

invariant "one tag per set"
  phase = RUNNING -> forall s: set_t do !SharedTag(s) end;

invariant "store matches dispatch order"
  phase = RUNNING -> forall s: set_t do MatchesGolden(s) end;

invariant "one visible entry per way"
  forall i: index_t do
    forall j: index_t do
      (i < j & j < used) ->
      !(window[i].visible & window[j].visible & window[i].set = window[j].set & window[i].way = window[j].way)
    end
  end;

invariant "credits conserved"
  credits
  + used
  + owed
  + (pulse ? 1 : 0)
  + (credit_in ? 1 : 0)
  + (phase != RUNNING ? DEPTH : 0)
  + Requested()
  + (read_data.rec.valid & read_data.rec.op = REFERENCE ? 1 : 0)
  + (decide.rec.valid & decide.rec.op = REFERENCE ? 1 : 0)
  = DEPTH;
