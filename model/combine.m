-- Slice combine pipeline

const
  LANES: 2;
  SLOTS: 2;
  LINES: 3;
  GRANULES: 2;
  ITEMS: 3;
  QUEUE_DEPTH: 2;
  DRAIN_DEPTH: 2;
  MAX_WRITES: 2;
  MAX_STAMP: 4;
  MAX_FENCES: 6;
  STALL_LIMIT: 6;

  -- Rule switches, each true in the design
  LAST_WRITE_RULE: true;
  BUSY_RULE: true;

type
  lane_t: scalarset(LANES);
  gran_t: scalarset(GRANULES);
  slot_t: 0..SLOTS-1;
  line_t: 0..LINES-1;
  item_number_t: 0..ITEMS-1;
  item_count_t: 0..ITEMS;
  queue_index_t: 0..QUEUE_DEPTH-1;
  queue_count_t: 0..QUEUE_DEPTH;
  drain_index_t: 0..DRAIN_DEPTH-1;
  drain_count_t: 0..DRAIN_DEPTH;
  write_index_t: 0..MAX_WRITES-1;
  write_count_t: 0..MAX_WRITES;
  fence_index_t: 0..MAX_FENCES-1;
  fence_count_t: 0..MAX_FENCES;
  open_count_t: 0..DRAIN_DEPTH+MAX_WRITES+1;
  stamp_t: 0..MAX_STAMP;
  stall_t: 0..STALL_LIMIT;

  -- A byte carries the line it was written for and its place in the
  -- order of writes to that byte.
  byte_t: record
    line: line_t;
    stamp: stamp_t;
  end;

  -- One regfile row, tag undefined until the slot is first written
  row_t: record
    tag: line_t;
    valid: array[gran_t] of boolean;
  end;

  item_t: record
    fence: boolean;
    line: line_t;
    gran: gran_t;
    number: item_number_t;
  end;

  queue_t: record
    items: array[queue_index_t] of item_t;
    count: queue_count_t;
    issued: queue_count_t;
  end;

  -- S2 keeps its forwarded view in row, S3 whether it allocates
  stage_t: record
    full: boolean;
    lane: lane_t;
    item: item_t;
    row: row_t;
    allocate: boolean;
    stamp: stamp_t;
  end;

  -- Regfile writes are bit-masked, and only an allocating beat writes the tag
  write_port_t: record
    full: boolean;
    slot: slot_t;
    tag_write: boolean;
    tag: line_t;
    set_bits: array[gran_t] of boolean;
    clear_bits: array[gran_t] of boolean;
  end;

  drain_phase_t: enum { DRAIN_RF_DATA, DRAIN_READ_BANKS, DRAIN_CLEAR };

  drain_t: record
    phase: drain_phase_t;
    slot: slot_t;
    row: row_t;
    read: array[gran_t] of boolean;
    data: array[gran_t] of byte_t;
  end;

  burst_t: record
    line: line_t;
    strobe: array[gran_t] of boolean;
    data: array[gran_t] of byte_t;
  end;

  fence_t: record
    lane: lane_t;
    waiting: open_count_t;
    needed: array[line_t] of array[gran_t] of stamp_t;
  end;

var
  sent: array[lane_t] of item_count_t;
  queue: array[lane_t] of queue_t;
  s1: stage_t;
  s2: stage_t;
  s3: stage_t;
  regfile: array[slot_t] of row_t;
  read_data: row_t;
  last_write: write_port_t;
  mark: array[slot_t] of array[lane_t] of boolean;
  busy: array[slot_t] of boolean;
  bank: array[slot_t] of array[gran_t] of byte_t;
  drains: array[drain_index_t] of drain_t;
  drain_count: drain_count_t;
  buffer_full: boolean;
  buffer: burst_t;
  writes: array[write_index_t] of burst_t;
  write_count: write_count_t;
  open_drains: open_count_t;
  fences: array[fence_index_t] of fence_t;
  fence_count: fence_count_t;

  -- Ghost state for the checks
  passed: array[lane_t] of item_count_t;
  merges: array[line_t] of array[gran_t] of stamp_t;
  lane_stamp: array[lane_t] of array[line_t] of array[gran_t] of stamp_t;
  memory: array[line_t] of array[gran_t] of stamp_t;
  stalled: stall_t;

function slot_of(l: line_t): slot_t;
begin
  return l % SLOTS;
end;

function row_empty(r: row_t): boolean;
begin
  return forall g: gran_t do !r.valid[g] endforall;
end;

function row_full(r: row_t): boolean;
begin
  return forall g: gran_t do r.valid[g] endforall;
end;

function empty_row(): row_t;
var r: row_t;
begin
  undefine r.tag;
  for g: gran_t do
    r.valid[g] := false;
  end;
  return r;
end;

-- Apply a regfile write to a view of one slot
function forward(view: row_t; slot: slot_t; w: write_port_t): row_t;
var r: row_t;
begin
  r := view;
  if w.full & w.slot = slot then
    if w.tag_write then
      r.tag := w.tag;
    end;
    for g: gran_t do
      if w.clear_bits[g] then
        r.valid[g] := false;
      end;
      if w.set_bits[g] then
        r.valid[g] := true;
      end;
    end;
    assert row_empty(r) | !isundefined(r.tag) "valid bytes without a tag";
  end;
  return r;
end;

function idle_stage(): stage_t;
var st: stage_t;
begin
  undefine st;
  st.full := false;
  return st;
end;

function idle_port(): write_port_t;
var w: write_port_t;
begin
  undefine w;
  w.full := false;
  return w;
end;

function pipeline_empty(): boolean;
begin
  return !s1.full & !s2.full & !s3.full;
end;

function quiet(): boolean;
begin
  return pipeline_empty() & drain_count = 0 & !buffer_full & write_count = 0
    & fence_count = 0
    & forall l: lane_t do sent[l] = ITEMS & queue[l].count = 0 endforall;
end;

function drain_room(): boolean;
begin
  return drain_count + (buffer_full ? 1 : 0) < DRAIN_DEPTH;
end;

procedure select_drain(slot: slot_t; phase: drain_phase_t; row: row_t);
var d: drain_t;
begin
  assert drain_count < DRAIN_DEPTH "drain queue overrun";
  d.phase := phase;
  d.slot := slot;
  if phase = DRAIN_RF_DATA then
    undefine d.row;
  else
    d.row := row;
  end;
  for g: gran_t do
    d.read[g] := false;
    undefine d.data[g];
  end;
  drains[drain_count] := d;
  drain_count := drain_count + 1;
  busy[slot] := true;
  open_drains := open_drains + 1;
end;

procedure pop_drain();
begin
  for i: drain_index_t do
    if i + 1 < drain_count then
      drains[i] := drains[i + 1];
    end;
  end;
  drain_count := drain_count - 1;
  undefine drains[drain_count];
end;

procedure free_entry(l: lane_t; number: item_number_t);
begin
  assert queue[l].issued > 0 & queue[l].items[0].number = number
    "entry freed out of order";
  for i: queue_index_t do
    if i + 1 < queue[l].count then
      queue[l].items[i] := queue[l].items[i + 1];
    end;
  end;
  queue[l].count := queue[l].count - 1;
  queue[l].issued := queue[l].issued - 1;
  undefine queue[l].items[queue[l].count];
end;

startstate
begin
  for l: lane_t do
    sent[l] := 0;
    undefine queue[l].items;
    queue[l].count := 0;
    queue[l].issued := 0;
    passed[l] := 0;
  end;
  s1 := idle_stage();
  s2 := idle_stage();
  s3 := idle_stage();
  for s: slot_t do
    regfile[s] := empty_row();
    busy[s] := false;
    for l: lane_t do
      mark[s][l] := false;
    end;
  end;
  undefine read_data;
  last_write := idle_port();
  undefine bank;
  undefine drains;
  drain_count := 0;
  buffer_full := false;
  undefine buffer;
  undefine writes;
  write_count := 0;
  open_drains := 0;
  undefine fences;
  fence_count := 0;
  for a: line_t do
    for g: gran_t do
      merges[a][g] := 0;
      memory[a][g] := 0;
      for l: lane_t do
        lane_stamp[l][a][g] := 0;
      end;
    end;
  end;
  stalled := 0;
end;

---------------------------------------------------------------------------
-- Lanes write their queues at S0, with a credit for every entry

ruleset l: lane_t; a: line_t; g: gran_t do
  rule "lane beat"
    sent[l] < ITEMS - 1 & queue[l].count < QUEUE_DEPTH
  ==>
  var item: item_t;
  begin
    item.fence := false;
    item.line := a;
    item.gran := g;
    item.number := sent[l];
    queue[l].items[queue[l].count] := item;
    queue[l].count := queue[l].count + 1;
    sent[l] := sent[l] + 1;
  end;
end;

ruleset l: lane_t do
  rule "lane fence"
    sent[l] < ITEMS & queue[l].count < QUEUE_DEPTH
  ==>
  var item: item_t;
  begin
    undefine item;
    item.fence := true;
    item.number := sent[l];
    queue[l].items[queue[l].count] := item;
    queue[l].count := queue[l].count + 1;
    sent[l] := sent[l] + 1;
  end;
end;

---------------------------------------------------------------------------
-- One clock cycle of the slice

ruleset pick: lane_t do
  rule "clock"
    true
  ==>
  var hold: boolean;
  var port: write_port_t;
  var view: row_t;
  var merged: row_t;
  var drain: drain_t;
  var next_s1: stage_t;
  var next_s2: stage_t;
  var next_s3: stage_t;
  var next_read: row_t;
  var s2_moves: boolean;
  var squashed: boolean;
  var squash_lane: lane_t;
  var chosen: boolean;
  var lane_ok: boolean;
  var found: boolean;
  var progress: boolean;
  var f: fence_t;
  var slot: slot_t;
  var old_regfile: array[slot_t] of row_t;
  var old_busy: array[slot_t] of boolean;
  var old_mark: array[slot_t] of array[lane_t] of boolean;
  begin
    progress := false;
    next_s1 := s1;
    next_s2 := s2;
    next_s3 := idle_stage();
    undefine next_read;
    squashed := false;
    undefine squash_lane;
    old_regfile := regfile;
    old_busy := busy;
    old_mark := mark;

    -- Take the row that a fence search read on the last edge
    for i: drain_index_t do
      if i < drain_count & drains[i].phase = DRAIN_RF_DATA then
        assert !row_empty(read_data) "fence drain finds an empty slot";
        drains[i].row := read_data;
        drains[i].phase := DRAIN_READ_BANKS;
        progress := true;
      end;
    end;

    -- Hold S3 while a drain clear owns the regfile write port
    hold := drain_count > 0 & drains[0].phase = DRAIN_CLEAR
      & s3.full & !s3.item.fence;
    cover "S3 held by a drain clear" hold;

    -- Pick the one regfile write of this edge
    port := idle_port();
    if drain_count > 0 & drains[0].phase = DRAIN_CLEAR then
      port.full := true;
      port.slot := drains[0].slot;
      port.tag_write := false;
      for g: gran_t do
        port.set_bits[g] := false;
        port.clear_bits[g] := drains[0].row.valid[g];
      end;
    elsif s3.full & !s3.item.fence then
      port.full := true;
      port.slot := slot_of(s3.item.line);
      port.tag_write := s3.allocate;
      if s3.allocate then
        port.tag := s3.item.line;
      end;
      for g: gran_t do
        port.set_bits[g] := s3.item.gran = g;
        port.clear_bits[g] := false;
      end;
    end;

    -- S2 view: read data, then the write of the last edge, then this edge's
    if s2.full & !s2.item.fence then
      view := s2.row;
      cover "S2 takes the last write" last_write.full
        & last_write.slot = slot_of(s2.item.line) & !hold;
      cover "S2 takes a drain clear" port.full
        & port.slot = slot_of(s2.item.line)
        & exists g: gran_t do port.clear_bits[g] endexists;
      if LAST_WRITE_RULE then
        view := forward(view, slot_of(s2.item.line), last_write);
      end;
      view := forward(view, slot_of(s2.item.line), port);
    end;

    -- Drain engine, head of the drain queue only
    if drain_count > 0 then
      drain := drains[0];
      switch drain.phase
      case DRAIN_READ_BANKS:
        if !buffer_full then
          -- The write stage wins its bank pair
          for g: gran_t do
            if !drain.read[g]
               & !(s3.full & !s3.item.fence & !hold & s3.item.gran = g) then
              drain.read[g] := true;
              if drain.row.valid[g] then
                drain.data[g] := bank[drain.slot][g];
              end;
              progress := true;
            end;
          end;
          cover "drain read loses a bank pair"
            exists g: gran_t do !drain.read[g] endexists;
          if forall g: gran_t do drain.read[g] endforall then
            drain.phase := DRAIN_CLEAR;
          end;
        end;
      case DRAIN_CLEAR:
        assert !buffer_full "line buffer taken during a drain";
        buffer_full := true;
        buffer.line := drain.row.tag;
        for g: gran_t do
          buffer.strobe[g] := drain.row.valid[g];
          if drain.row.valid[g] then
            buffer.data[g] := drain.data[g];
          else
            undefine buffer.data[g];
          end;
        end;
        for l: lane_t do
          mark[drain.slot][l] := false;
        end;
        busy[drain.slot] := false;
        progress := true;
      end;
      if drain.phase = DRAIN_CLEAR & drains[0].phase = DRAIN_CLEAR then
        pop_drain();
      else
        drains[0] := drain;
      end;
    end;

    -- S3 writes the banks, the masked regfile row and the lane mark
    if s3.full & hold then
      next_s3 := s3;
    elsif s3.full & !s3.item.fence then
      bank[slot_of(s3.item.line)][s3.item.gran].line := s3.item.line;
      bank[slot_of(s3.item.line)][s3.item.gran].stamp := s3.stamp;
      mark[slot_of(s3.item.line)][s3.lane] := true;
    end;
    if port.full then
      regfile[port.slot] := forward(regfile[port.slot], port.slot, port);
    end;

    -- S2 decides: pass, replay or hold
    s2_moves := !s2.full;
    if s2.full & hold then
      if !s2.item.fence then
        next_s2.row := view;
      end;
    elsif s2.full & !s2.item.fence then
      slot := slot_of(s2.item.line);
      merged := view;
      if BUSY_RULE & old_busy[slot] then
        cover "beat replayed on a busy slot" true;
        squashed := true;
      elsif !row_empty(view) & view.tag != s2.item.line then
        -- Evict the other line, then replay this beat
        cover "slot conflict" s1.full & s1.lane = s2.lane;
        if !old_busy[slot] & drain_room() then
          select_drain(slot, DRAIN_READ_BANKS, view);
        end;
        squashed := true;
      else
        merged.tag := s2.item.line;
        merged.valid[s2.item.gran] := true;
        if row_full(merged) & !old_busy[slot] & !drain_room() then
          cover "full line waits for the drain queue" true;
          squashed := true;
        end;
      end;
      if squashed then
        squash_lane := s2.lane;
        s2_moves := true;
      else
        assert s2.item.number = passed[s2.lane] "beat passes S2 out of order";
        passed[s2.lane] := passed[s2.lane] + 1;
        merges[s2.item.line][s2.item.gran] := merges[s2.item.line][s2.item.gran] + 1;
        lane_stamp[s2.lane][s2.item.line][s2.item.gran] :=
          merges[s2.item.line][s2.item.gran];
        next_s3 := s2;
        next_s3.allocate := row_empty(view);
        undefine next_s3.row;
        next_s3.stamp := merges[s2.item.line][s2.item.gran];
        free_entry(s2.lane, s2.item.number);
        cover "full line" row_full(merged);
        if row_full(merged) & !old_busy[slot] then
          select_drain(slot, DRAIN_READ_BANKS, merged);
        end;
        s2_moves := true;
        progress := true;
      end;
    elsif s2.full & s3.full then
      cover "fence waits for S3" true;
    elsif s2.full then
      -- Select one marked slot a cycle, reading its row, while S1 waits
      found := false;
      for s: slot_t do
        if !found & old_mark[s][s2.lane] & !old_busy[s] then
          found := true;
          if drain_room() then
            cover "S1 waits for a fence search" s1.full;
            select_drain(s, DRAIN_RF_DATA, empty_row());
            next_read := old_regfile[s];
            progress := true;
          end;
        end;
      end;
      if !found then
        assert s2.item.number = passed[s2.lane] "fence passes S2 out of order";
        passed[s2.lane] := passed[s2.lane] + 1;
        assert fence_count < MAX_FENCES "fence list overrun";
        f.lane := s2.lane;
        f.waiting := open_drains;
        cover "fence waits on older drains only"
          open_drains > 0 & forall k: slot_t do !old_mark[k][s2.lane] endforall;
        for a: line_t do
          for g: gran_t do
            f.needed[a][g] := lane_stamp[s2.lane][a][g];
          end;
        end;
        fences[fence_count] := f;
        fence_count := fence_count + 1;
        next_s3 := s2;
        undefine next_s3.allocate;
        free_entry(s2.lane, s2.item.number);
        s2_moves := true;
        progress := true;
      end;
    end;

    -- S1 moves into S2 with the regfile read of this edge
    if s2_moves then
      next_s2 := idle_stage();
      if s1.full & !(squashed & s1.lane = squash_lane) then
        next_s2 := s1;
        if !s1.item.fence then
          next_s2.row := old_regfile[slot_of(s1.item.line)];
        end;
        next_s1 := idle_stage();
      elsif s1.full then
        next_s1 := idle_stage();
      end;
    end;

    -- Replay rewinds the lane to its oldest held entry
    if squashed then
      queue[squash_lane].issued := 0;
    end;

    -- Lane arbitration into S1
    if !next_s1.full then
      chosen := false;
      for l: lane_t do
        lane_ok := queue[l].issued < queue[l].count
          & !(squashed & l = squash_lane);
        if lane_ok & !chosen & (l = pick | !(
             queue[pick].issued < queue[pick].count
             & !(squashed & pick = squash_lane))) then
          chosen := true;
          next_s1.full := true;
          next_s1.lane := l;
          next_s1.item := queue[l].items[queue[l].issued];
          queue[l].issued := queue[l].issued + 1;
        end;
      end;
    end;

    -- Register the state of the next cycle
    s1 := next_s1;
    s2 := next_s2;
    s3 := next_s3;
    read_data := next_read;
    if LAST_WRITE_RULE then
      last_write := port;
    end;

    -- Count cycles that make no progress while work waits inside the slice
    if progress | quiet() | (drain_count > 0 & buffer_full) then
      stalled := 0;
    elsif !pipeline_empty() | drain_count > 0
          | exists l: lane_t do queue[l].count > 0 endexists then
      stalled := stalled + 1;
    end;
    assert stalled < STALL_LIMIT "no progress inside the slice";
  end;
end;

---------------------------------------------------------------------------
-- AXI write master and fence tickets

rule "axi aw and w"
  buffer_full & write_count < MAX_WRITES
==>
begin
  for g: gran_t do
    if buffer.strobe[g] then
      assert buffer.data[g].line = buffer.line "burst carries a byte of another line";
    end;
  end;
  writes[write_count] := buffer;
  write_count := write_count + 1;
  buffer_full := false;
  undefine buffer;
end;

rule "axi b"
  write_count > 0
==>
var w: burst_t;
begin
  w := writes[0];
  for g: gran_t do
    if w.strobe[g] then
      assert w.data[g].stamp > memory[w.line][g] "older data overwrites newer";
      memory[w.line][g] := w.data[g].stamp;
    end;
  end;
  for i: write_index_t do
    if i + 1 < write_count then
      writes[i] := writes[i + 1];
    end;
  end;
  write_count := write_count - 1;
  undefine writes[write_count];
  assert open_drains > 0 "B without a drain";
  open_drains := open_drains - 1;
  for i: fence_index_t do
    if i < fence_count & fences[i].waiting > 0 then
      fences[i].waiting := fences[i].waiting - 1;
    end;
  end;
end;

rule "fence done"
  fence_count > 0 & fences[0].waiting = 0
==>
begin
  for a: line_t do
    for g: gran_t do
      assert memory[a][g] >= fences[0].needed[a][g]
        "fence done before its lane's data is in memory";
    end;
  end;
  for i: fence_index_t do
    if i + 1 < fence_count then
      fences[i] := fences[i + 1];
    end;
  end;
  fence_count := fence_count - 1;
  undefine fences[fence_count];
end;

---------------------------------------------------------------------------
-- Properties

invariant "slot holds one line"
  forall s: slot_t do
    forall g: gran_t do
      regfile[s].valid[g] -> bank[s][g].line = regfile[s].tag
    endforall
  endforall;

invariant "every open drain is queued, buffered or in the fabric"
  open_drains = drain_count + (buffer_full ? 1 : 0) + write_count;

invariant "a fence waits only for open drains"
  forall i: fence_index_t do
    i < fence_count -> fences[i].waiting <= open_drains
  endforall;

invariant "every line drains and memory holds the last write"
  quiet() ->
    (forall s: slot_t do row_empty(regfile[s]) endforall
     & forall a: line_t do
         forall g: gran_t do
           memory[a][g] = merges[a][g]
         endforall
       endforall);
