-- SIZES
const
  WORDS: 5;             -- rasterizer words in one run
  ENTRIES: 2;           -- reorder entries
  STATES: 2;            -- state numbers
  BLOCKS: 2;            -- blocks of the one slot
  QUEUE: 3;             -- slot queue entries
  RESULTS: 2;           -- result buffer entries, one credit each
  SHADER_ROOM: 2;       -- shade results the shader core holds until their late result
  RESETS: 1;

-- RULES UNDER CHECK
-- Each switch selects a rule that the model was written against. The
-- Makefile turns one off at a time and expects the run to fail.
const
  RETURN_DEPTH_WHEN_WRITES: true;
  STATE_USE_FROM_CLASSIFY: true;
  WAITING_FROM_DISPATCH: true;

type
  seq_t: 0..WORDS-1;
  ghost_t: -1..WORDS;   -- sequence number, -1 for the reset state
  tag_t: 0..ENTRIES-1;
  used_t: 0..ENTRIES;
  count_t: 0..ENTRIES+1;  -- an entry is freed at retire, before its late test
  block_t: 0..BLOCKS-1;
  state_t: 0..STATES-1;
  queue_index_t: 0..QUEUE-1;
  queue_count_t: 0..QUEUE;
  result_index_t: 0..RESULTS-1;
  result_count_t: 0..RESULTS;

  shader_t: enum { PLAIN, DISCARD, WRITES, BOUNDED };
  class_t: enum { EARLY, LATE, BOUND };
  word_kind_t: enum { W_QUAD, W_STATE, W_CLEAR };
  depth_t: enum { STALE, INTERP, SHADER };
  entry_state_t: enum { FREE, ALLOC, WAITING, RETURNED, CULLED };
  result_kind_t: enum { R_EARLY, R_SHADE, R_LATE, R_CULLED };

  word_t: record
    kind: word_kind_t;
    seq: seq_t;
    block: block_t;
    shader: shader_t;
    bounds_ok: boolean;  -- state word: the new state lets a bounded quad be culled
  end;

  slice_entry_t: record
    kind: word_kind_t;
    seq: seq_t;
    block: block_t;
    class: class_t;
    tag: tag_t;
    state: state_t;
    version: ghost_t;
  end;

  reorder_t: record
    state: entry_state_t;
    seq: seq_t;
    block: block_t;
    shader: shader_t;
    class: class_t;
    number: state_t;
    version: ghost_t;
    depth: depth_t;
    depth_owner: seq_t;
    returned_depth: boolean;
    counted: boolean;   -- holds a count on its state number
  end;

  late_entry_t: record
    seq: seq_t;
    block: block_t;
    tag: tag_t;
    number: state_t;
    version: ghost_t;
    depth: depth_t;
    depth_owner: seq_t;
    returned_depth: boolean;
    counted: boolean;
  end;

  result_t: record
    kind: result_kind_t;
    tag: tag_t;
    seq: seq_t;
  end;

var
  -- RASTERIZER AND TOP
  next_seq: 0..WORDS;
  rast_valid: boolean;
  rast: word_t;
  late_count: array [block_t] of count_t;
  state_use: array [state_t] of count_t;
  current: state_t;
  top_version: array [state_t] of ghost_t;
  top_bounds_ok: array [state_t] of boolean;

  -- REORDER BUFFER
  rob: array [tag_t] of reorder_t;
  head: tag_t;
  tail: tag_t;
  used: used_t;

  -- SLOT QUEUE AND SLICE
  queue: array [queue_index_t] of slice_entry_t;
  queue_count: queue_count_t;
  late_valid: boolean;
  late: late_entry_t;
  slice_version: array [state_t] of ghost_t;

  -- RESULT BUFFER AND DISPATCH
  results: array [result_index_t] of result_t;
  result_count: result_count_t;

  -- SHADER CORE
  pending: array [tag_t] of boolean;
  pending_writes: array [tag_t] of boolean;
  held: 0..SHADER_ROOM;

  -- REFERENCE
  last_effect: array [block_t] of ghost_t;
  resets_left: 0..RESETS;

-- FUNCTIONS
function total_late(): count_t;
var sum: count_t;
begin
  sum := 0;
  for b: block_t do
    sum := sum + late_count[b];
  end;
  return sum;
end;

function next_state(): state_t;
begin
  return (current + 1) % STATES;
end;

procedure take_effect(block: block_t; seq: seq_t);
begin
  assert last_effect[block] <= seq "a test takes effect after a younger one on its pixels";
  last_effect[block] := seq;
end;

procedure push_result(kind: result_kind_t; tag: tag_t; seq: seq_t);
begin
  assert result_count < RESULTS "result without a credit";
  results[result_count].kind := kind;
  if kind = R_SHADE | kind = R_LATE | kind = R_CULLED then
    results[result_count].tag := tag;
  end;
  results[result_count].seq := seq;
  result_count := result_count + 1;
end;

procedure pop_queue();
begin
  for i: queue_index_t do
    if i < QUEUE - 1 then
      queue[i] := queue[i + 1];
    end;
  end;
  undefine queue[QUEUE - 1];
  queue_count := queue_count - 1;
end;

procedure pop_result();
begin
  for i: result_index_t do
    if i < RESULTS - 1 then
      results[i] := results[i + 1];
    end;
  end;
  undefine results[RESULTS - 1];
  result_count := result_count - 1;
end;

procedure free_entry(tag: tag_t);
begin
  undefine rob[tag];
  rob[tag].state := FREE;
end;

procedure late_done(block: block_t; number: state_t; counted: boolean);
begin
  assert late_count[block] > 0 "late done for a block with no late quad in flight";
  late_count[block] := late_count[block] - 1;
  if counted then
    assert state_use[number] > 0 "late done for an unused state";
    state_use[number] := state_use[number] - 1;
  end;
end;

procedure reset_block();
begin
  rast_valid := false;
  undefine rast;
  for b: block_t do
    late_count[b] := 0;
    last_effect[b] := next_seq - 1;
  end;
  current := 0;
  for s: state_t do
    state_use[s] := 0;
    top_version[s] := -1;
    top_bounds_ok[s] := false;
    slice_version[s] := -1;
  end;
  for t: tag_t do
    free_entry(t);
    pending[t] := false;
    undefine pending_writes[t];
  end;
  head := 0;
  tail := 0;
  used := 0;
  undefine queue;
  queue_count := 0;
  late_valid := false;
  undefine late;
  undefine results;
  result_count := 0;
  held := 0;
end;

startstate "reset"
begin
  next_seq := 0;
  resets_left := RESETS;
  reset_block();
end;

-- RASTERIZER WORDS
ruleset block: block_t; shader: shader_t do
  rule "quad arrives"
    !rast_valid & next_seq < WORDS
  ==>
  begin
    rast_valid := true;
    rast.kind := W_QUAD;
    rast.seq := next_seq;
    rast.block := block;
    rast.shader := shader;
    next_seq := next_seq + 1;
  end;
end;

ruleset bounds_ok: boolean do
  rule "state word arrives"
    !rast_valid & next_seq < WORDS
  ==>
  begin
    rast_valid := true;
    rast.kind := W_STATE;
    rast.seq := next_seq;
    rast.bounds_ok := bounds_ok;
    next_seq := next_seq + 1;
  end;
end;

rule "tile clear arrives"
  !rast_valid & next_seq < WORDS
==>
begin
  rast_valid := true;
  rast.kind := W_CLEAR;
  rast.seq := next_seq;
  next_seq := next_seq + 1;
end;

-- CLASSIFIER AND CONFIGURATION
function quad_class(): class_t;
begin
  if rast.shader = PLAIN & late_count[rast.block] = 0 then
    return EARLY;
  elsif rast.shader = BOUNDED & top_bounds_ok[current] & late_count[rast.block] = 0 then
    return BOUND;
  else
    return LATE;
  end;
end;

rule "classify quad"
  rast_valid & rast.kind = W_QUAD & queue_count < QUEUE
  & (quad_class() = EARLY | used < ENTRIES)
==>
var class: class_t;
begin
  class := quad_class();
  queue[queue_count].kind := W_QUAD;
  queue[queue_count].seq := rast.seq;
  queue[queue_count].block := rast.block;
  queue[queue_count].class := class;
  queue[queue_count].state := current;
  queue[queue_count].version := top_version[current];

  if class != EARLY then
    assert rob[tail].state = FREE "allocation of an entry that has an owner";
    rob[tail].state := ALLOC;
    rob[tail].seq := rast.seq;
    rob[tail].block := rast.block;
    rob[tail].shader := rast.shader;
    rob[tail].class := class;
    rob[tail].number := current;
    rob[tail].version := top_version[current];
    rob[tail].returned_depth := false;

    -- Interpolated depths are kept only for shaders that do not write depth.
    if rast.shader = PLAIN | rast.shader = DISCARD then
      rob[tail].depth := INTERP;
      rob[tail].depth_owner := rast.seq;
    else
      rob[tail].depth := STALE;
    end;

    rob[tail].counted := class = LATE | STATE_USE_FROM_CLASSIFY;
    if rob[tail].counted then
      state_use[current] := state_use[current] + 1;
    end;
    late_count[rast.block] := late_count[rast.block] + 1;

    queue[queue_count].tag := tail;
    tail := (tail + 1) % ENTRIES;
    used := used + 1;
  end;

  queue_count := queue_count + 1;
  rast_valid := false;
  undefine rast;
end;

rule "apply state word"
  rast_valid & rast.kind = W_STATE & queue_count < QUEUE & state_use[next_state()] = 0
==>
begin
  current := next_state();
  top_version[current] := rast.seq;
  top_bounds_ok[current] := rast.bounds_ok;
  queue[queue_count].kind := W_STATE;
  queue[queue_count].seq := rast.seq;
  queue[queue_count].state := current;
  queue[queue_count].version := rast.seq;
  queue_count := queue_count + 1;
  rast_valid := false;
  undefine rast;
end;

rule "apply tile clear"
  rast_valid & rast.kind = W_CLEAR & queue_count < QUEUE & total_late() = 0
==>
begin
  queue[queue_count].kind := W_CLEAR;
  queue[queue_count].seq := rast.seq;
  queue_count := queue_count + 1;
  rast_valid := false;
  undefine rast;
end;

-- SLICE PASS
-- The late input has priority over the slot queue.
ruleset cull: boolean do
  rule "slice takes queue entry"
    queue_count > 0 & !late_valid
    & (cull -> queue[0].kind = W_QUAD & queue[0].class = BOUND)
    & (queue[0].kind != W_QUAD | result_count < RESULTS)
  ==>
  var entry: slice_entry_t;
  begin
    entry := queue[0];
    pop_queue();

    switch entry.kind
    case W_STATE:
      slice_version[entry.state] := entry.version;

    case W_CLEAR:
      for b: block_t do
        take_effect(b, entry.seq);
      end;

    case W_QUAD:
      assert slice_version[entry.state] = entry.version "quad pass with the state of another draw";
      switch entry.class
      case EARLY:
        take_effect(entry.block, entry.seq);
        push_result(R_EARLY, 0, entry.seq);

      case LATE:
        assert rob[entry.tag].state = ALLOC & rob[entry.tag].seq = entry.seq "shade pass of an entry it does not own";
        push_result(R_SHADE, entry.tag, entry.seq);
        if !WAITING_FROM_DISPATCH then
          rob[entry.tag].state := WAITING;
        end;

      case BOUND:
        assert rob[entry.tag].state = ALLOC & rob[entry.tag].seq = entry.seq "bounded pass of an entry it does not own";
        take_effect(entry.block, entry.seq);
        if cull then
          push_result(R_CULLED, entry.tag, entry.seq);
          late_done(entry.block, entry.state, rob[entry.tag].counted);
          rob[entry.tag].state := CULLED;
        else
          push_result(R_SHADE, entry.tag, entry.seq);
          rob[entry.tag].class := LATE;
          if !rob[entry.tag].counted then
            rob[entry.tag].counted := true;
            state_use[entry.state] := state_use[entry.state] + 1;
          end;
          if !WAITING_FROM_DISPATCH then
            rob[entry.tag].state := WAITING;
          end;
        end;
      end;
    end;
  end;
end;

rule "slice takes late entry"
  late_valid & result_count < RESULTS
==>
begin
  take_effect(late.block, late.seq);
  assert slice_version[late.number] = late.version "late test with the state of another draw";
  if late.returned_depth then
    assert late.depth = SHADER & late.depth_owner = late.seq "late test without its shader depth";
  else
    assert late.depth = INTERP & late.depth_owner = late.seq "late test without its interpolated depth";
  end;
  push_result(R_LATE, late.tag, late.seq);
  late_done(late.block, late.number, late.counted);
  late_valid := false;
  undefine late;
end;

-- REORDER RETIRE
rule "retire entry"
  used > 0
  & (rob[head].state = CULLED | rob[head].state = RETURNED & !late_valid)
==>
begin
  if rob[head].state = RETURNED then
    late_valid := true;
    late.seq := rob[head].seq;
    late.block := rob[head].block;
    late.tag := head;
    late.number := rob[head].number;
    late.version := rob[head].version;
    late.depth := rob[head].depth;
    if rob[head].depth != STALE then
      late.depth_owner := rob[head].depth_owner;
    end;
    late.returned_depth := rob[head].returned_depth;
    late.counted := rob[head].counted;
  end;
  free_entry(head);
  head := (head + 1) % ENTRIES;
  used := used - 1;
end;

-- DISPATCH
-- Dispatch never waits for a late result. It waits only for room in the
-- shader core, which frees a place when the late result of a quad is taken.
rule "dispatch takes result"
  result_count > 0 & (results[0].kind != R_SHADE | held < SHADER_ROOM)
==>
var result: result_t;
begin
  result := results[0];
  pop_result();
  switch result.kind
  case R_SHADE:
    assert !pending[result.tag] "shade result for a tag the shader core holds";
    if WAITING_FROM_DISPATCH then
      assert rob[result.tag].state = ALLOC & rob[result.tag].seq = result.seq "shade result of an entry it does not own";
      rob[result.tag].state := WAITING;
    end;
    pending[result.tag] := true;
    pending_writes[result.tag] := rob[result.tag].shader = WRITES | rob[result.tag].shader = BOUNDED;
    held := held + 1;
  case R_LATE:
    assert held > 0 "late result for a quad the shader core does not hold";
    held := held - 1;
  else
  end;
end;

-- SHADER RETURNS
ruleset tag: tag_t; written: boolean do
  rule "shader returns"
    pending[tag] & (written -> pending_writes[tag])
    & (RETURN_DEPTH_WHEN_WRITES & pending_writes[tag] -> written)
  ==>
  begin
    assert rob[tag].state = WAITING "return for an entry that is not waiting";
    rob[tag].state := RETURNED;
    rob[tag].returned_depth := written;
    if written then
      rob[tag].depth := SHADER;
      rob[tag].depth_owner := rob[tag].seq;
    end;
    pending[tag] := false;
    undefine pending_writes[tag];
  end;
end;

-- A return that the shader core does not owe, such as one left over from
-- before a reset, must be dropped.
ruleset tag: tag_t do
  rule "stale return"
    !pending[tag]
  ==>
  begin
    if rob[tag].state = WAITING then
      error "stale return lands in a waiting entry";
    end;
  end;
end;

-- RESET
rule "clk domain reset"
  resets_left > 0 & next_seq > 0
==>
begin
  resets_left := resets_left - 1;
  reset_block();
end;

-- PROPERTIES
function late_in_flight(block: block_t): count_t;
var sum: count_t;
begin
  sum := 0;
  for t: tag_t do
    if (rob[t].state = ALLOC | rob[t].state = WAITING | rob[t].state = RETURNED)
       & rob[t].block = block then
      sum := sum + 1;
    end;
  end;
  if late_valid & late.block = block then
    sum := sum + 1;
  end;
  return sum;
end;

invariant "late counts match the quads in flight"
  forall b: block_t do
    late_count[b] = late_in_flight(b)
  end;

invariant "a waiting entry is owed a return"
  forall t: tag_t do
    rob[t].state = WAITING -> pending[t]
  end;

invariant "the shader core holds no more than its room"
  held <= SHADER_ROOM;

liveness "all work drains"
  !rast_valid & queue_count = 0 & !late_valid & result_count = 0 & used = 0
  & forall t: tag_t do !pending[t] end;
