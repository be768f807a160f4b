-- Completion protocol

const
  LANES: 2;
  SLICES: 2;
  LINES: 3;
  GRANULES: 2;
  CHUNKS: 3;
  MAX_BEATS: 2;
  TOTAL_BEATS: 4;
  TWO_BEAT_CHUNKS: 2;
  SB_DEPTH: 2;
  SEQ_WRAP: 4;
  FIRST_SEQ: 3;
  QUEUE_DEPTH: 2;
  MAX_WRITES: 2;
  MAX_STAMP: 4;
  MAX_DRAINS: 4;

  -- Rule switches, each true in the design
  TICKET_RULE: true;
  RETIRE_RULE: true;

type
  lane_t: scalarset(LANES);
  slice_t: 0..SLICES-1;
  line_t: 0..LINES-1;
  gran_t: scalarset(GRANULES);
  chunk_t: 0..CHUNKS-1;
  chunk_count_t: 0..CHUNKS;
  seq_t: 0..SEQ_WRAP-1;
  entry_t: 0..SB_DEPTH-1;
  entry_count_t: 0..SB_DEPTH;
  beat_count_t: 0..MAX_BEATS;
  queue_index_t: 0..QUEUE_DEPTH-1;
  queue_count_t: 0..QUEUE_DEPTH;
  write_index_t: 0..MAX_WRITES-1;
  write_count_t: 0..MAX_WRITES;
  stamp_t: 0..MAX_STAMP;
  drain_count_t: 0..MAX_DRAINS;

  -- A byte carries the line it was written for and its place in the
  -- order of writes to that byte.
  byte_t: record
    line: line_t;
    stamp: stamp_t;
  end;

  lane_phase_t: enum { LANE_IDLE, LANE_DATA, LANE_FENCE };

  lane_state_t: record
    phase: lane_phase_t;
    chunk: chunk_t;
    beats_left: beat_count_t;
    registering: chunk_t;
  end;

  item_t: record
    fence: boolean;
    chunk: chunk_t;
    line: line_t;
    gran: gran_t;
  end;

  queue_t: record
    items: array[queue_index_t] of item_t;
    count: queue_count_t;
  end;

  slot_t: record
    tag: line_t;
    valid: array[gran_t] of boolean;
    data: array[gran_t] of byte_t;
    mark: array[lane_t] of boolean;
    busy: boolean;
  end;

  buffer_phase_t: enum { BUFFER_EMPTY, BUFFER_AW };

  write_t: record
    line: line_t;
    strobe: array[gran_t] of boolean;
    data: array[gran_t] of byte_t;
  end;

  buffer_t: record
    phase: buffer_phase_t;
    write: write_t;
  end;

  -- The ticket is held as the number of B responses still owed to it
  fence_t: record
    chunk: chunk_t;
    waiting: drain_count_t;
  end;

  slice_state_t: record
    queue: array[lane_t] of queue_t;
    slot: slot_t;
    buffer: buffer_t;
    writes: array[write_index_t] of write_t;
    write_count: write_count_t;
    fences: array[entry_t] of fence_t;
    fence_count: entry_count_t;
    open_drains: drain_count_t;
    open_bursts: drain_count_t;
  end;

  sb_entry_t: record
    registered: boolean;
    done: array[slice_t] of boolean;
    chunk: chunk_t;
  end;

var
  lane: array[lane_t] of lane_state_t;
  next_chunk: chunk_count_t;
  beats_unsent: 0..TOTAL_BEATS;
  slice: array[slice_t] of slice_state_t;
  sb: array[entry_t] of sb_entry_t;
  retire_seq: seq_t;
  presented: entry_count_t;

  -- Ghost state for the checks
  retired: chunk_count_t;
  handed_over: chunk_count_t;
  merges: array[line_t] of array[gran_t] of stamp_t;
  memory: array[line_t] of array[gran_t] of stamp_t;
  owed: array[chunk_t] of array[line_t] of array[gran_t] of stamp_t;

function slice_of(l: line_t): slice_t;
begin
  if l = 2 then
    return 1;
  end;
  return 0;
end;

function seq_of(c: chunk_t): seq_t;
begin
  return (c + FIRST_SEQ) % SEQ_WRAP;
end;

function entry_of(s: seq_t): entry_t;
begin
  return s % SB_DEPTH;
end;

function in_window(s: seq_t): boolean;
begin
  return (s + SEQ_WRAP - retire_seq) % SEQ_WRAP < SB_DEPTH;
end;

function slot_empty(s: slice_t): boolean;
begin
  return forall g: gran_t do !slice[s].slot.valid[g] endforall;
end;

function slot_full(s: slice_t): boolean;
begin
  return forall g: gran_t do slice[s].slot.valid[g] endforall;
end;

function queue_idle(s: slice_t): boolean;
begin
  return forall l: lane_t do slice[s].queue[l].count = 0 endforall;
end;

function quiet(): boolean;
begin
  return forall s: slice_t do
    queue_idle(s) & slot_empty(s) & !slice[s].slot.busy
    & slice[s].buffer.phase = BUFFER_EMPTY & slice[s].write_count = 0
    & slice[s].fence_count = 0
  endforall;
end;

procedure push(s: slice_t; l: lane_t; item: item_t);
begin
  assert slice[s].queue[l].count < QUEUE_DEPTH "queue overrun without credit";
  slice[s].queue[l].items[slice[s].queue[l].count] := item;
  slice[s].queue[l].count := slice[s].queue[l].count + 1;
end;

procedure pop(s: slice_t; l: lane_t);
begin
  for i: queue_index_t do
    if i + 1 < slice[s].queue[l].count then
      slice[s].queue[l].items[i] := slice[s].queue[l].items[i + 1];
    end;
  end;
  slice[s].queue[l].count := slice[s].queue[l].count - 1;
  undefine slice[s].queue[l].items[slice[s].queue[l].count];
end;

procedure select_drain(s: slice_t);
begin
  assert !slice[s].slot.busy "drain selected on a busy slot";
  assert !slot_empty(s) "drain selected on an empty slot";
  slice[s].slot.busy := true;
  slice[s].open_drains := slice[s].open_drains + 1;
end;

procedure free_entry(e: entry_t);
begin
  sb[e].registered := false;
  for s: slice_t do
    sb[e].done[s] := false;
  end;
  undefine sb[e].chunk;
end;

startstate
begin
  for l: lane_t do
    lane[l].phase := LANE_IDLE;
    undefine lane[l].chunk;
    undefine lane[l].beats_left;
    undefine lane[l].registering;
  end;
  next_chunk := 0;
  beats_unsent := TOTAL_BEATS;

  for s: slice_t do
    for l: lane_t do
      undefine slice[s].queue[l].items;
      slice[s].queue[l].count := 0;
      slice[s].slot.mark[l] := false;
    end;
    undefine slice[s].slot.tag;
    for g: gran_t do
      slice[s].slot.valid[g] := false;
    end;
    undefine slice[s].slot.data;
    slice[s].slot.busy := false;
    slice[s].buffer.phase := BUFFER_EMPTY;
    undefine slice[s].buffer.write;
    undefine slice[s].writes;
    slice[s].write_count := 0;
    undefine slice[s].fences;
    slice[s].fence_count := 0;
    slice[s].open_drains := 0;
    slice[s].open_bursts := 0;
  end;

  for e: entry_t do
    free_entry(e);
  end;
  -- Start as if the chunks before FIRST_SEQ had retired, so the sequence wraps
  retire_seq := FIRST_SEQ;
  presented := 0;

  retired := 0;
  handed_over := 0;
  for l: line_t do
    for g: gran_t do
      merges[l][g] := 0;
      memory[l][g] := 0;
    end;
  end;
  undefine owed;
end;

---------------------------------------------------------------------------
-- Lanes

-- Send a header, stalling on the scoreboard depth
ruleset l: lane_t; beats: 1..MAX_BEATS do
  rule "lane header"
    lane[l].phase = LANE_IDLE & isundefined(lane[l].registering)
    & next_chunk < CHUNKS
    & beats + (CHUNKS - 1 - next_chunk) <= beats_unsent
    & (beats = 1 | next_chunk < TWO_BEAT_CHUNKS)
    & (seq_of(next_chunk) + SEQ_WRAP - retire_seq) % SEQ_WRAP < SB_DEPTH
  ==>
  begin
    lane[l].phase := LANE_DATA;
    lane[l].chunk := next_chunk;
    lane[l].beats_left := beats;
    beats_unsent := beats_unsent - beats;
    lane[l].registering := next_chunk;
    for a: line_t do
      for g: gran_t do
        owed[next_chunk][a][g] := 0;
      end;
    end;
    next_chunk := next_chunk + 1;
  end;
end;

ruleset l: lane_t; a: line_t; g: gran_t do
  rule "lane beat"
    lane[l].phase = LANE_DATA
    & slice[slice_of(a)].queue[l].count < QUEUE_DEPTH
  ==>
  var item: item_t;
  begin
    item.fence := false;
    item.chunk := lane[l].chunk;
    item.line := a;
    item.gran := g;
    push(slice_of(a), l, item);
    lane[l].beats_left := lane[l].beats_left - 1;
    if lane[l].beats_left = 0 then
      lane[l].phase := LANE_FENCE;
      undefine lane[l].beats_left;
    end;
  end;
end;

-- Broadcast the fence, which needs a credit in every slice
ruleset l: lane_t do
  rule "lane fence"
    lane[l].phase = LANE_FENCE
    & forall s: slice_t do slice[s].queue[l].count < QUEUE_DEPTH endforall
  ==>
  var item: item_t;
  begin
    undefine item;
    item.fence := true;
    item.chunk := lane[l].chunk;
    for s: slice_t do
      push(s, l, item);
    end;
    lane[l].phase := LANE_IDLE;
    undefine lane[l].chunk;
  end;
end;

---------------------------------------------------------------------------
-- Scoreboard registration

ruleset l: lane_t do
  rule "scoreboard registers"
    !isundefined(lane[l].registering)
  ==>
  var c: chunk_t;
  var e: entry_t;
  begin
    c := lane[l].registering;
    e := entry_of(seq_of(c));
    if sb[e].registered then
      error "registration into an occupied entry";
    end;
    if !in_window(seq_of(c)) then
      error "registration outside the window";
    end;
    sb[e].registered := true;
    sb[e].chunk := c;
    undefine lane[l].registering;
  end;
end;

---------------------------------------------------------------------------
-- Slice, S2 decision for the head of a lane queue

ruleset s: slice_t; l: lane_t do
  rule "slice beat"
    slice[s].queue[l].count > 0 & !slice[s].queue[l].items[0].fence
    & !slice[s].slot.busy
  ==>
  var item: item_t;
  begin
    item := slice[s].queue[l].items[0];
    if !slot_empty(s) & slice[s].slot.tag != item.line then
      -- Evict the old line and leave the beat in the queue for replay
      cover "slot conflict between lanes" !slice[s].slot.mark[l];
      select_drain(s);
    else
      assert slot_empty(s) | slice[s].slot.tag = item.line "slot holds two lines";
      merges[item.line][item.gran] := merges[item.line][item.gran] + 1;
      slice[s].slot.tag := item.line;
      slice[s].slot.valid[item.gran] := true;
      slice[s].slot.data[item.gran].line := item.line;
      slice[s].slot.data[item.gran].stamp := merges[item.line][item.gran];
      slice[s].slot.mark[l] := true;
      owed[item.chunk][item.line][item.gran] := merges[item.line][item.gran];
      pop(s, l);
      if slot_full(s) then
        cover "full line" true;
        select_drain(s);
      end;
    end;
  end;
end;

ruleset s: slice_t; l: lane_t do
  rule "slice fence"
    slice[s].queue[l].count > 0 & slice[s].queue[l].items[0].fence
  ==>
  var f: fence_t;
  var own: boolean;
  begin
    own := false;
    if slice[s].slot.mark[l] & !slice[s].slot.busy then
      select_drain(s);
      own := true;
    end;
    f.chunk := slice[s].queue[l].items[0].chunk;
    cover "fence without drains waits on a buffered one"
      !own & slice[s].open_drains > slice[s].open_bursts;
    if TICKET_RULE | own then
      f.waiting := slice[s].open_drains;
    else
      f.waiting := slice[s].open_bursts;
    end;
    assert slice[s].fence_count < SB_DEPTH "more fences than chunks in flight";
    slice[s].fences[slice[s].fence_count] := f;
    slice[s].fence_count := slice[s].fence_count + 1;
    pop(s, l);
  end;
end;

---------------------------------------------------------------------------
-- Slice, drain into the line buffer, then AW, W and B

ruleset s: slice_t do
  rule "drain reads the slot"
    slice[s].slot.busy & slice[s].buffer.phase = BUFFER_EMPTY
  ==>
  begin
    slice[s].buffer.write.line := slice[s].slot.tag;
    for g: gran_t do
      slice[s].buffer.write.strobe[g] := slice[s].slot.valid[g];
      if slice[s].slot.valid[g] then
        slice[s].buffer.write.data[g] := slice[s].slot.data[g];
      else
        undefine slice[s].buffer.write.data[g];
      end;
      slice[s].slot.valid[g] := false;
    end;
    undefine slice[s].slot.tag;
    undefine slice[s].slot.data;
    for k: lane_t do
      slice[s].slot.mark[k] := false;
    end;
    slice[s].slot.busy := false;
    slice[s].buffer.phase := BUFFER_AW;
  end;

  -- Take AW and W together, since the write lands only with its B
  rule "axi aw and w"
    slice[s].buffer.phase = BUFFER_AW & slice[s].write_count < MAX_WRITES
  ==>
  begin
    for g: gran_t do
      if slice[s].buffer.write.strobe[g] then
        assert slice[s].buffer.write.data[g].line = slice[s].buffer.write.line
          "burst carries a byte of another line";
      end;
    end;
    slice[s].open_bursts := slice[s].open_bursts + 1;
    slice[s].writes[slice[s].write_count] := slice[s].buffer.write;
    slice[s].write_count := slice[s].write_count + 1;
    slice[s].buffer.phase := BUFFER_EMPTY;
    undefine slice[s].buffer.write;
  end;

  -- Responses return in order after any delay, and the write lands with its B
  rule "axi b"
    slice[s].write_count > 0
  ==>
  var w: write_t;
  begin
    w := slice[s].writes[0];
    for g: gran_t do
      if w.strobe[g] then
        assert w.data[g].stamp > memory[w.line][g] "older data overwrites newer";
        memory[w.line][g] := w.data[g].stamp;
      end;
    end;
    for i: write_index_t do
      if i + 1 < slice[s].write_count then
        slice[s].writes[i] := slice[s].writes[i + 1];
      end;
    end;
    slice[s].write_count := slice[s].write_count - 1;
    undefine slice[s].writes[slice[s].write_count];
    assert slice[s].open_bursts > 0 "B without AW";
    assert slice[s].open_drains > 0 "B without a drain";
    slice[s].open_bursts := slice[s].open_bursts - 1;
    slice[s].open_drains := slice[s].open_drains - 1;
    for i: entry_t do
      if i < slice[s].fence_count & slice[s].fences[i].waiting > 0 then
        slice[s].fences[i].waiting := slice[s].fences[i].waiting - 1;
      end;
    end;
  end;

  rule "fence done"
    slice[s].fence_count > 0 & slice[s].fences[0].waiting = 0
  ==>
  var c: chunk_t;
  var e: entry_t;
  begin
    c := slice[s].fences[0].chunk;
    e := entry_of(seq_of(c));
    if !in_window(seq_of(c)) then
      error "fence-done outside the window";
    end;
    if sb[e].done[s] then
      error "second fence-done for an entry";
    end;
    if sb[e].registered & sb[e].chunk != c then
      error "fence-done for a chunk of another lap";
    end;
    cover "fence-done before registration" !sb[e].registered;
    sb[e].done[s] := true;
    for i: entry_t do
      if i + 1 < slice[s].fence_count then
        slice[s].fences[i] := slice[s].fences[i + 1];
      end;
    end;
    slice[s].fence_count := slice[s].fence_count - 1;
    undefine slice[s].fences[slice[s].fence_count];
  end;
end;

---------------------------------------------------------------------------
-- Scoreboard, presentation and hand-over

rule "present record"
  presented < SB_DEPTH
  & sb[entry_of((retire_seq + presented) % SEQ_WRAP)].registered
  & forall s: slice_t do
      sb[entry_of((retire_seq + presented) % SEQ_WRAP)].done[s]
    endforall
==>
var e: entry_t;
var c: chunk_t;
begin
  e := entry_of((retire_seq + presented) % SEQ_WRAP);
  c := sb[e].chunk;
  assert c = retired + presented "record out of sequence order";
  for a: line_t do
    for g: gran_t do
      assert memory[a][g] >= owed[c][a][g] "completion before the chunk's data is in memory";
    end;
  end;
  presented := presented + 1;
  cover "two records wait for cpl_ready" presented = SB_DEPTH;
  cover "sequence wraps" retire_seq + presented > SEQ_WRAP - 1;
  if !RETIRE_RULE then
    -- Retire on done, ignoring cpl_ready
    retired := retired + 1;
    retire_seq := (retire_seq + 1) % SEQ_WRAP;
    presented := presented - 1;
    free_entry(e);
    undefine owed[c];
  end;
end;

-- cpl_ready high hands over every presented record
rule "hand over"
  presented > 0
==>
var e: entry_t;
var c: chunk_t;
begin
  for i: entry_t do
    if i < presented then
      e := entry_of((retire_seq + i) % SEQ_WRAP);
      c := sb[e].chunk;
      assert c = handed_over "record handed over out of order";
      handed_over := handed_over + 1;
      retired := retired + 1;
      free_entry(e);
      undefine owed[c];
    end;
  end;
  retire_seq := (retire_seq + presented) % SEQ_WRAP;
  presented := 0;
end;

cover "lane stalls on the scoreboard depth"
  exists l: lane_t do
    lane[l].phase = LANE_IDLE & isundefined(lane[l].registering)
    & next_chunk < CHUNKS
    & (seq_of(next_chunk) + SEQ_WRAP - retire_seq) % SEQ_WRAP >= SB_DEPTH
  endexists;

rule "all retired"
  retired = CHUNKS & quiet()
==>
begin
end;

---------------------------------------------------------------------------
-- Properties

invariant "slot holds one line"
  forall s: slice_t do
    forall g: gran_t do
      slice[s].slot.valid[g] -> slice[s].slot.data[g].line = slice[s].slot.tag
    endforall
  endforall;

invariant "every open drain is in the slot, the buffer or the fabric"
  forall s: slice_t do
    slice[s].open_drains = (slice[s].slot.busy ? 1 : 0)
      + (slice[s].buffer.phase = BUFFER_EMPTY ? 0 : 1) + slice[s].write_count
    & slice[s].open_bursts = slice[s].write_count
  endforall;

invariant "a fence waits only for open drains"
  forall s: slice_t do
    forall i: entry_t do
      i < slice[s].fence_count -> slice[s].fences[i].waiting <= slice[s].open_drains
    endforall
  endforall;

invariant "every retired chunk was handed over"
  retired = handed_over;

invariant "memory holds the last write at the end"
  (retired = CHUNKS & quiet()) ->
    forall a: line_t do
      forall g: gran_t do
        memory[a][g] = merges[a][g]
      endforall
    endforall;
