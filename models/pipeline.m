-- SIZES
const
  BUDGET: 3;            -- slice entries in one run
  WORDS: 3;             -- words 0 and 1 in block 0, word 2 in block 1
  BLOCKS: 2;
  SAMPLES: 2;
  STATES: 2;
  FIFO: 2;              -- input and late input registers, two deep for the registered ready
  CLEAR_HIGH: 3;        -- reset clear depth (0xFFFFFF)

-- RULES UNDER CHECK
-- The Makefile turns one off at a time and expects the run to fail.
const
  CLEAR_BARRIER: true;
  FORWARD_S3_TO_S2: true;
  FORWARD_S3_TO_S1: true;
  FORWARD_WRITE_BEHIND: true;
  FILL_FROM_READ: true;

-- STATE PRESETS
-- 0 reset state: no test, no write
-- 1 depth LESS with write, stencil off (a bounded quad may be culled)
-- 2 depth ALWAYS with write, stencil ALWAYS, pass INCR, write mask 01
-- 3 depth LEQUAL without write, stencil NOTEQUAL 3, pass REPLACE, depth fail INVERT, write mask 11
const
  P_RESET: 0;
  P_LESS: 1;
  P_INCR: 2;
  P_REPLACE: 3;

type
  depth_t: 0..3;
  stencil_t: 0..3;
  mask_t: 0..3;
  sample_t: 0..SAMPLES-1;
  word_t: 0..WORDS-1;
  block_t: 0..BLOCKS-1;
  number_t: 0..STATES-1;
  preset_t: 0..3;
  budget_t: 0..BUDGET;
  fifo_index_t: 0..FIFO-1;
  fifo_count_t: 0..FIFO;

  kind_t: enum { E_TEST, E_BOUND, E_STATE, E_CLEAR };

  samples_t: record
    depth: array [sample_t] of depth_t;
    stencil: array [sample_t] of stencil_t;
  end;

  summary_t: record
    min: depth_t;
    max: depth_t;
  end;

  entry_t: record
    kind: kind_t;
    word: word_t;
    coverage: mask_t;
    z: depth_t;
    number: number_t;
    preset: preset_t;     -- state entry
    clear_value: depth_t; -- clear entry
  end;

  write_t: record
    word: word_t;
    block: block_t;
    depth_mask: mask_t;
    stencil_mask: array [sample_t] of mask_t;
    data: samples_t;
    first: boolean;
    summary_write: boolean;
    summary: summary_t;
  end;

  stage_t: record
    valid: boolean;
    entry: entry_t;
    word_flag: boolean;   -- clear flags read in S0
    block_flag: boolean;
    data: samples_t;      -- SRAM data in S1, forwarded data from S2 on
    summary: summary_t;
    expect_data: samples_t;
    expect_summary: summary_t;
    expect_pass: mask_t;
    expect_cull: boolean;
    write: write_t;       -- S3 only
  end;

  fifo_t: record
    entries: array [fifo_index_t] of entry_t;
    count: fifo_count_t;
  end;

var
  -- INPUT
  input: fifo_t;
  late_input: fifo_t;

  -- PIPELINE
  s0: stage_t;
  s1: stage_t;
  s2: stage_t;
  s3: stage_t;
  behind_valid: boolean;  -- write that the macro took at the last edge
  behind: write_t;

  -- TABLES
  sram: array [word_t] of samples_t;
  word_flag: array [word_t] of boolean;
  summary: array [block_t] of summary_t;
  block_flag: array [block_t] of boolean;
  clear_depth: depth_t;
  table: array [number_t] of preset_t;

  -- SEQUENTIAL REFERENCE
  ref_data: array [word_t] of samples_t;
  ref_summary: array [block_t] of summary_t;
  ref_table: array [number_t] of preset_t;

  -- SOURCE
  budget: budget_t;
  current: number_t;
  top_table: array [number_t] of preset_t;

-- TEST
function block_of(word: word_t): block_t;
begin
  return word / 2;
end;

function has(mask: mask_t; bit: 0..1): boolean;
begin
  return (bit = 0 ? mask % 2 : mask / 2) = 1;
end;

function with_bit(mask: mask_t; bit: 0..1): mask_t;
begin
  return has(mask, bit) ? mask : mask + (bit = 0 ? 1 : 2);
end;

-- Bits of value where mask is set, bits of old elsewhere.
function masked(old: mask_t; value: mask_t; mask: mask_t): mask_t;
var result: mask_t;
begin
  result := 0;
  for b: 0..1 do
    if has(mask, b) ? has(value, b) : has(old, b) then
      result := with_bit(result, b);
    end;
  end;
  return result;
end;

function compare(func: 0..7; a: depth_t; b: depth_t): boolean;
begin
  switch func
  case 1: return a < b;
  case 3: return a <= b;
  case 5: return a != b;
  case 7: return true;
  else return false;
  end;
end;

function depth_func(preset: preset_t): 0..7;
begin
  switch preset
  case P_LESS: return 1;
  case P_INCR: return 7;
  case P_REPLACE: return 3;
  else return 0;
  end;
end;

function stencil_result(preset: preset_t; old: stencil_t; stencil_pass: boolean; depth_pass: boolean): stencil_t;
begin
  if preset = P_INCR then
    return (old < 3) ? old + 1 : 3;
  elsif preset = P_REPLACE then
    if !stencil_pass then
      return old;
    elsif !depth_pass then
      return 3 - old;
    else
      return 3;
    end;
  else
    return old;
  end;
end;

function stencil_write_mask(preset: preset_t): mask_t;
begin
  switch preset
  case P_INCR: return 1;
  case P_REPLACE: return 3;
  else return 0;
  end;
end;

function stencil_passes(preset: preset_t; stencil: stencil_t): boolean;
begin
  return preset != P_REPLACE | stencil != 3;
end;

function depth_passes(preset: preset_t; z: depth_t; depth: depth_t): boolean;
begin
  return preset = P_RESET | compare(depth_func(preset), z, depth);
end;

function pass_mask(entry: entry_t; preset: preset_t; data: samples_t): mask_t;
var mask: mask_t;
begin
  mask := 0;
  for s: sample_t do
    if has(entry.coverage, s)
       & stencil_passes(preset, data.stencil[s])
       & depth_passes(preset, entry.z, data.depth[s]) then
      mask := with_bit(mask, s);
    end;
  end;
  return mask;
end;

function culled(entry: entry_t; bounds: summary_t): boolean;
begin
  return entry.z >= bounds.max;
end;

-- Sequential semantics of one test, shared by the reference and S2.
function tested(entry: entry_t; preset: preset_t; data: samples_t; bounds: summary_t): write_t;
var result: write_t;
var stencil_pass: boolean;
var depth_pass: boolean;
var value: stencil_t;
begin
  result.word := entry.word;
  result.block := block_of(entry.word);
  result.depth_mask := 0;
  result.data := data;
  result.summary := bounds;
  result.summary_write := false;
  result.first := false;
  for s: sample_t do
    result.stencil_mask[s] := 0;
    if has(entry.coverage, s) then
      stencil_pass := stencil_passes(preset, data.stencil[s]);
      depth_pass := depth_passes(preset, entry.z, data.depth[s]);
      if preset = P_INCR | preset = P_REPLACE then
        value := stencil_result(preset, data.stencil[s], stencil_pass, depth_pass);
        result.stencil_mask[s] := stencil_write_mask(preset);
        result.data.stencil[s] := masked(data.stencil[s], value, result.stencil_mask[s]);
      end;
      if (preset = P_LESS | preset = P_INCR) & stencil_pass & depth_pass then
        result.depth_mask := with_bit(result.depth_mask, s);
        result.data.depth[s] := entry.z;
        result.summary_write := true;
        if entry.z < result.summary.min then
          result.summary.min := entry.z;
        end;
        if entry.z > result.summary.max then
          result.summary.max := entry.z;
        end;
      end;
    end;
  end;
  return result;
end;

function writes(write: write_t): boolean;
begin
  return write.depth_mask != 0
         | exists s: sample_t do write.stencil_mask[s] != 0 end;
end;

-- FORWARDING
function merged(data: samples_t; write: write_t): samples_t;
var result: samples_t;
begin
  result := data;
  for s: sample_t do
    if has(write.depth_mask, s) then
      result.depth[s] := write.data.depth[s];
    end;
    result.stencil[s] := masked(data.stencil[s], write.data.stencil[s], write.stencil_mask[s]);
  end;
  return result;
end;

procedure forward(var stage: stage_t; write: write_t);
begin
  if write.word = stage.entry.word then
    stage.data := merged(stage.data, write);
  end;
  if write.summary_write & write.block = block_of(stage.entry.word) then
    stage.summary := write.summary;
  end;
end;

function carries_data(stage: stage_t): boolean;
begin
  return stage.valid & (stage.entry.kind = E_TEST | stage.entry.kind = E_BOUND);
end;

function s3_writes(): boolean;
begin
  return s3.valid & s3.entry.kind = E_TEST & writes(s3.write);
end;

-- REFERENCE
procedure issue(var stage: stage_t; entry: entry_t);
var write: write_t;
var preset: preset_t;
begin
  undefine stage;
  stage.valid := true;
  stage.entry := entry;
  switch entry.kind
  case E_TEST, E_BOUND:
    stage.expect_data := ref_data[entry.word];
    stage.expect_summary := ref_summary[block_of(entry.word)];
    preset := ref_table[entry.number];
    if entry.kind = E_TEST then
      stage.expect_pass := pass_mask(entry, preset, stage.expect_data);
      write := tested(entry, preset, stage.expect_data, stage.expect_summary);
      ref_data[entry.word] := write.data;
      ref_summary[block_of(entry.word)] := write.summary;
    else
      stage.expect_cull := culled(entry, stage.expect_summary);
    end;
  case E_STATE:
    ref_table[entry.number] := entry.preset;
  case E_CLEAR:
    for w: word_t do
      for s: sample_t do
        ref_data[w].depth[s] := entry.clear_value;
        ref_data[w].stencil[s] := 0;
      end;
    end;
    for b: block_t do
      ref_summary[b].min := entry.clear_value;
      ref_summary[b].max := entry.clear_value;
    end;
  end;
end;

procedure push(var fifo: fifo_t; entry: entry_t);
begin
  fifo.entries[fifo.count] := entry;
  fifo.count := fifo.count + 1;
end;

procedure pop(var fifo: fifo_t);
begin
  for i: fifo_index_t do
    if i < FIFO - 1 then
      fifo.entries[i] := fifo.entries[i + 1];
    end;
  end;
  undefine fifo.entries[FIFO - 1];
  fifo.count := fifo.count - 1;
end;

procedure idle(var stage: stage_t);
begin
  undefine stage;
  stage.valid := false;
end;

-- SOURCE
-- Queue choice: 0 idle, 1 to 18 quad test (word, coverage, z), 19 to 24 bounded
-- quad with full coverage (word, z), 25 to 27 state entry (preset), 28 and 29 clear
-- to depth 0 or 3. Late choice: 0 idle, 1 to 12 late test with full coverage
-- (word, z, number), since partial coverage is already taken by the queue.
function queue_entry(choice: 1..29): entry_t;
var entry: entry_t;
var index: 0..35;
begin
  undefine entry;
  if choice <= 18 then
    index := choice - 1;
    entry.kind := E_TEST;
    entry.word := index % 3;
    entry.coverage := (index / 3) % 3 + 1;
    entry.z := index / 9 + 1;
    entry.number := current;
  elsif choice <= 24 then
    index := choice - 19;
    entry.kind := E_BOUND;
    entry.word := index % 3;
    entry.coverage := 3;
    entry.z := index / 3 + 1;
    entry.number := current;
  elsif choice <= 27 then
    entry.kind := E_STATE;
    entry.number := (current + 1) % STATES;
    entry.preset := choice - 24;
  else
    entry.kind := E_CLEAR;
    entry.clear_value := (choice = 28) ? 0 : CLEAR_HIGH;
  end;
  return entry;
end;

function late_entry(choice: 1..12): entry_t;
var entry: entry_t;
var index: 0..11;
begin
  undefine entry;
  index := choice - 1;
  entry.kind := E_TEST;
  entry.word := index % 3;
  entry.coverage := 3;
  entry.z := (index / 3) % 2 + 1;
  entry.number := index / 6;
  return entry;
end;

-- The top holds a state entry while a late quad uses its number, and a late
-- quad of a number exists only once the state entry of that number has passed.
function late_uses(number: number_t): boolean;
begin
  return (exists i: fifo_index_t do i < late_input.count & late_input.entries[i].number = number end)
         | s0.valid & s0.entry.kind = E_TEST & s0.entry.number = number
         | s1.valid & s1.entry.kind = E_TEST & s1.entry.number = number
         | s2.valid & s2.entry.kind = E_TEST & s2.entry.number = number
         | s3.valid & s3.entry.kind = E_TEST & s3.entry.number = number;
end;

function state_queued(number: number_t): boolean;
begin
  return exists i: fifo_index_t do
    i < input.count & input.entries[i].kind = E_STATE & input.entries[i].number = number
  end;
end;

function queue_legal(choice: 0..29): boolean;
var entry: entry_t;
begin
  if choice = 0 then
    return true;
  end;
  entry := queue_entry(choice);
  switch entry.kind
  case E_BOUND:
    return top_table[current] = P_LESS;
  case E_STATE:
    return !late_uses(entry.number);
  else
    return true;
  end;
end;

function late_legal(queue_choice: 0..29; late_choice: 0..12): boolean;
var entry: entry_t;
begin
  if late_choice = 0 then
    return true;
  end;
  entry := late_entry(late_choice);
  return !state_queued(entry.number)
         & !(queue_choice >= 25 & queue_choice <= 27 & entry.number = (current + 1) % STATES);
end;

procedure start(preset: preset_t; old_tile: boolean);
begin
  undefine input;
  input.count := 0;
  undefine late_input;
  late_input.count := 0;
  idle(s0);
  idle(s1);
  idle(s2);
  idle(s3);
  behind_valid := false;
  undefine behind;
  clear_depth := CLEAR_HIGH;
  for w: word_t do
    for s: sample_t do
      -- Flagged words hold unrelated data that must never be seen.
      sram[w].depth[s] := old_tile ? 2 : 1;
      sram[w].stencil[s] := old_tile ? 3 : 2;
      ref_data[w].depth[s] := old_tile ? 2 : CLEAR_HIGH;
      ref_data[w].stencil[s] := old_tile ? 3 : 0;
    end;
    word_flag[w] := !old_tile;
  end;
  for b: block_t do
    summary[b].min := old_tile ? 2 : 1;
    summary[b].max := old_tile ? 2 : 1;
    ref_summary[b].min := old_tile ? 2 : CLEAR_HIGH;
    ref_summary[b].max := old_tile ? 2 : CLEAR_HIGH;
    block_flag[b] := !old_tile;
  end;
  for n: number_t do
    table[n] := (n = 0) ? preset : P_RESET;
    ref_table[n] := table[n];
    top_table[n] := table[n];
  end;
  budget := BUDGET;
  current := 0;
end;

startstate "after reset"
begin
  start(P_RESET, false);
end;

ruleset preset: 1..3 do
  startstate "old tile"
  begin
    start(preset, true);
  end;
end;

-- CLOCK
ruleset queue_choice: 0..29; late_choice: 0..12 do
  rule "cycle"
    (queue_choice = 0 | input.count < FIFO & budget > 0)
    & (late_choice = 0 | late_input.count < FIFO & budget > (queue_choice = 0 ? 0 : 1))
    & queue_legal(queue_choice) & late_legal(queue_choice, late_choice)
  ==>
  var next_s1: stage_t;
  var next_s2: stage_t;
  var next_s3: stage_t;
  var entry: entry_t;
  var preset: preset_t;
  var bounds: summary_t;
  var s0_leaves: boolean;
  begin
    -- S1: forward writes the macro did not return, oldest first
    next_s2 := s1;
    if carries_data(s1) then
      if s1.word_flag then
        for s: sample_t do
          next_s2.data.depth[s] := clear_depth;
          next_s2.data.stencil[s] := 0;
        end;
      end;
      if s1.block_flag then
        next_s2.summary.min := clear_depth;
        next_s2.summary.max := clear_depth;
      end;
      if FORWARD_WRITE_BEHIND & behind_valid then
        forward(next_s2, behind);
      end;
      if FORWARD_S3_TO_S1 & s3_writes() then
        forward(next_s2, s3.write);
      end;
    end;

    -- S2: test with the S3 write forwarded
    next_s3 := s2;
    if carries_data(s2) then
      if FORWARD_S3_TO_S2 & s3_writes() then
        forward(next_s3, s3.write);
      end;
      assert next_s3.data = s2.expect_data "quad sees depth or stencil that sequential order does not give";
      assert next_s3.summary = s2.expect_summary "quad sees a block summary that sequential order does not give";
      preset := table[s2.entry.number];
      if s2.entry.kind = E_TEST then
        assert pass_mask(s2.entry, preset, next_s3.data) = s2.expect_pass "result mask differs from sequential order";
        next_s3.write := tested(s2.entry, preset, next_s3.data, next_s3.summary);
        if s2.word_flag & writes(next_s3.write) then
          -- First write after a clear fills the whole half.
          next_s3.write.first := true;
          for s: sample_t do
            if !FILL_FROM_READ then
              if !has(next_s3.write.depth_mask, s) then
                next_s3.write.data.depth[s] := clear_depth;
              end;
              next_s3.write.data.stencil[s] := masked(0, next_s3.write.data.stencil[s], next_s3.write.stencil_mask[s]);
            end;
            next_s3.write.stencil_mask[s] := 3;
          end;
          next_s3.write.depth_mask := 3;
        end;
      else
        assert culled(s2.entry, next_s3.summary) = s2.expect_cull "cull decision differs from sequential order";
      end;
    end;

    -- S0: clear flags and SRAM read, which returns the old word when S3 writes it at the same edge
    idle(next_s1);
    s0_leaves := true;
    if s0.valid then
      switch s0.entry.kind
      case E_TEST, E_BOUND:
        next_s1 := s0;
        next_s1.word_flag := word_flag[s0.entry.word];
        next_s1.block_flag := block_flag[block_of(s0.entry.word)];
        next_s1.data := sram[s0.entry.word];
        next_s1.summary := summary[block_of(s0.entry.word)];
      case E_STATE:
      case E_CLEAR:
        s0_leaves := !CLEAR_BARRIER | !s1.valid & !s2.valid & !s3.valid;
      end;
    end;

    -- S3: depth, stencil and summary write
    behind_valid := s3_writes();
    if behind_valid then
      behind := s3.write;
      sram[s3.write.word] := merged(sram[s3.write.word], s3.write);
      if s3.write.first then
        word_flag[s3.write.word] := false;
      end;
      if s3.write.summary_write then
        summary[s3.write.block] := s3.write.summary;
        block_flag[s3.write.block] := false;
      end;
    else
      undefine behind;
    end;

    -- S0: state and clear entries take effect at the same edge
    if s0.valid & s0_leaves then
      if s0.entry.kind = E_STATE then
        table[s0.entry.number] := s0.entry.preset;
      elsif s0.entry.kind = E_CLEAR then
        clear_depth := s0.entry.clear_value;
        for w: word_t do
          word_flag[w] := true;
        end;
        for b: block_t do
          block_flag[b] := true;
        end;
      end;
    end;

    -- ADVANCE
    s3 := next_s3;
    if !s3.valid | s3.entry.kind != E_TEST then
      undefine s3.write;
    end;
    if s3.valid then
      undefine s3.expect_data;
      undefine s3.expect_summary;
      undefine s3.expect_pass;
      undefine s3.expect_cull;
      undefine s3.word_flag;
      undefine s3.block_flag;
      undefine s3.data;
      undefine s3.summary;
    end;
    s2 := next_s2;
    if s0_leaves then
      s1 := next_s1;
      idle(s0);
      if late_input.count > 0 then
        issue(s0, late_input.entries[0]);
        pop(late_input);
      elsif input.count > 0 then
        issue(s0, input.entries[0]);
        pop(input);
      end;
    else
      idle(s1);
    end;

    -- SOURCE
    if queue_choice != 0 then
      entry := queue_entry(queue_choice);
      push(input, entry);
      budget := budget - 1;
      if entry.kind = E_STATE then
        current := entry.number;
        top_table[current] := entry.preset;
      end;
    end;
    if late_choice != 0 then
      push(late_input, late_entry(late_choice));
      budget := budget - 1;
    end;
  end;
end;

-- PROPERTIES
function effective(word: word_t): samples_t;
var result: samples_t;
begin
  result := sram[word];
  if word_flag[word] then
    for s: sample_t do
      result.depth[s] := clear_depth;
      result.stencil[s] := 0;
    end;
  end;
  return result;
end;

function effective_summary(block: block_t): summary_t;
var result: summary_t;
begin
  result := summary[block];
  if block_flag[block] then
    result.min := clear_depth;
    result.max := clear_depth;
  end;
  return result;
end;

-- Record results are taken into variables first, because the verifier that
-- rumur generates does not compile a record call inside a comparison.
function tables_match(): boolean;
var data: samples_t;
var bounds: summary_t;
begin
  for w: word_t do
    data := effective(w);
    if data != ref_data[w] then
      return false;
    end;
  end;
  for b: block_t do
    bounds := effective_summary(b);
    if bounds != ref_summary[b] then
      return false;
    end;
  end;
  return forall n: number_t do table[n] = ref_table[n] end;
end;

invariant "an empty pipeline holds the tables of sequential order"
  s0.valid | s1.valid | s2.valid | s3.valid | tables_match();
