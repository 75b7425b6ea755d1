`timescale 1ns/1ps

package bench_pkg;

  import depth_pkg::*;
  import depth_model_pkg::*;

  // RANDOM NUMBERS
  // A private generator keeps every run repeatable whatever the simulator does to $urandom.
  longint unsigned random_state = 64'h9E3779B97F4A7C15;

  function automatic void seed_random(int unsigned value);
    random_state = 64'h9E3779B97F4A7C15 ^ (longint'(value) << 17) ^ longint'(value);
    if (random_state == 0)
      random_state = 1;
  endfunction

  function automatic int unsigned random_word();
    random_state ^= random_state >> 12;
    random_state ^= random_state << 25;
    random_state ^= random_state >> 27;
    return 32'((random_state * 64'h2545F4914F6CDD1D) >> 32);
  endfunction

  function automatic int unsigned below(int unsigned limit);
    return (limit == 0) ? 0 : random_word() % limit;
  endfunction

  function automatic bit chance(int percent);
    return below(100) < percent;
  endfunction

  // CLOCK, RESETS AND PORT VIEW
  real period_ns = 0.909;
  real quarter_ns = 0.227;
  event rising;
  event falling;
  event sensor_rising;
  event sensor_falling;
  logic rst_level = 1;
  logic sensor_rst_level = 1;
  logic test_mode_level = 0;
  logic over_temp_seen;
  logic droop_seen;
  logic rast_ready_seen;
  logic shd_ready_seen;
  int valid_edge[4];                      // edge after which each lane's present result went valid

  // RUN STATE
  int unsigned cycle = 0;
  bit checking = 0;                       // set once the first reset has acted
  bit verbose = 0;
  string phase_name = "start";

  bit failed = 0;

  function automatic void fail(string message);
    if (failed)
      return;
    failed = 1;
    $display("BENCH FAIL %s (phase %s, cycle %0d, time %0t)", message, phase_name, cycle, $time);
    $finish;
  endfunction

  // TRAFFIC QUEUES
  typedef struct {
    bit [3:0] valid;
    bit [511:0] data;
    int gap;                              // idle cycles before the beat is offered
    bit exact;                            // idle lanes carry data as given
  } beat_t;

  typedef struct {
    int lane;
    bit [31:0] word;
  } result_t;

  beat_t beat_queue[$];
  beat_t accepted_beats[$];
  result_t results[$];
  bit rast_busy = 0;                      // driver holds an offered beat

  // AGENT SETTINGS
  int ready_percent = 100;                // dispatch lanes ready at random
  int shader_room = 1000;                 // shade results the shader core can hold
  int return_percent = 60;                // chance of a return in a free cycle
  bit hold_returns = 0;
  int discard_percent = 50;
  int shader_write_percent = 70;          // chance that a depth-writing shader writes a sample
  bit break_contract = 0;                 // returns depth_written 0 for writes_depth quads
  int bound_step = 24'h004000;

  // STRAY RETURNS
  bit [6:0] stray_tags[$];
  int strays_accepted = 0;

  class quad_record;
    int serial;
    bit [127:0] word;
    int slot;
    int x;
    int y;
    int block;
    bit [7:0] id;
    bit [3:0] coverage;
    outcome_t outcome;
    shading_t shading;
    bit free_block;                       // no older quad of the block could be in flight
    bit only_shaded;                      // every classification leads to shading
    bit first_seen;
    int first_kind;
    int first_lane;
    bit returned;
    bit done;
    bit hold;                             // shader core keeps the return back
    bit [6:0] tag;
    int accept_cycle;
    int first_cycle;
    int return_cycle;
    int done_cycle;

    function new();
      serial = 0;
      word = '0;
      slot = 0;
      x = 0;
      y = 0;
      block = 0;
      id = 0;
      coverage = 0;
      outcome = '{default: 0};
      shading = '{default: 0};
      free_block = 0;
      only_shaded = 0;
      first_seen = 0;
      first_kind = 0;
      first_lane = 0;
      returned = 0;
      done = 0;
      hold = 0;
      tag = 0;
      accept_cycle = 0;
      first_cycle = 0;
      return_cycle = 0;
      done_cycle = 0;
    endfunction
  endclass

  quad_record shader_queue[$];            // shaded, return not yet taken

  // SHADING PLANNED AT GENERATION
  shading_t planned[SLOTS][256];
  bit planned_hold[SLOTS][256];
  bit id_in_use[SLOTS][256];
  int next_id[SLOTS];

  // SENSOR SETTINGS HELD BY THE BLOCK
  bit [18:0] held_sensor = '0;
  int held_sensor_cycle = 0;

  class scoreboard;

    depth_model model;
    quad_record by_id[SLOTS][256];
    quad_record in_flight[SLOTS][BLOCKS][$];
    quad_record tag_owner[TAGS];
    int last_first[4][SLOTS];
    int last_late[4][SLOTS];
    int serial;
    int outstanding;
    int accepted_quads;
    int results_seen;
    int early_results;
    int shade_results;
    int late_results;
    int culled_results;
    int early_latency_max;
    int early_valid_latency_max;
    int lane_use[4][SLOTS];
    int config_words;
    bit dirty_tag[TAGS];                  // depth entry holds a shader return's depths
    int dirty_reuse;                      // writes_depth clear quads given such a tag

    function new();
      model = new();
      serial = 0;
      accepted_quads = 0;
      results_seen = 0;
      early_results = 0;
      shade_results = 0;
      late_results = 0;
      culled_results = 0;
      early_latency_max = 0;
      early_valid_latency_max = 0;
      config_words = 0;
      dirty_reuse = 0;
      for (int tag = 0; tag < TAGS; tag++)
        dirty_tag[tag] = 0;
      for (int lane = 0; lane < 4; lane++)
        for (int slot = 0; slot < SLOTS; slot++)
          lane_use[lane][slot] = 0;
      reset();
    endfunction

    // BLOCK RESET
    function void reset();
      model.reset();
      for (int slot = 0; slot < SLOTS; slot++) begin
        for (int id = 0; id < 256; id++) begin
          by_id[slot][id] = null;
          id_in_use[slot][id] = 0;
          planned_hold[slot][id] = 0;
        end
        for (int block = 0; block < BLOCKS; block++)
          in_flight[slot][block].delete();
        for (int lane = 0; lane < 4; lane++) begin
          last_first[lane][slot] = -1;
          last_late[lane][slot] = -1;
        end
      end
      for (int tag = 0; tag < TAGS; tag++)
        tag_owner[tag] = null;
      shader_queue.delete();
      outstanding = 0;
      held_sensor = '0;
      held_sensor_cycle = cycle;
    endfunction

    // RASTERIZER BEAT
    function void accept(beat_t beat);
      for (int lane = 0; lane < 4; lane++) begin
        bit [127:0] word = beat.data[128*lane +: 128];
        if (!beat.valid[lane])
          continue;
        if (word[Q_KIND]) begin
          config_words++;
          if (model.configure(word) == REG_SENSOR) begin
            held_sensor = word[18:0];
            held_sensor_cycle = cycle;
          end
        end else
          accept_quad(word);
      end
    endfunction

    function void accept_quad(bit [127:0] word);
      quad_record record = new();
      record.serial = serial++;
      record.word = word;
      record.slot = word[Q_SLOT_LSB +: 2];
      record.x = word[Q_X_LSB +: 4];
      record.y = word[Q_Y_LSB +: 4];
      record.block = block_of(record.x, record.y);
      record.id = word[Q_ID_LSB +: 8];
      record.coverage = word[Q_COVER_LSB +: 4];
      record.shading = planned[record.slot][record.id];
      record.hold = planned_hold[record.slot][record.id];
      record.accept_cycle = cycle;
      if (by_id[record.slot][record.id] != null)
        fail($sformatf("bench reused quad id %0d of slot %0d", record.id, record.slot));
      by_id[record.slot][record.id] = record;
      outstanding++;
      accepted_quads++;

      // Older quads whose late or culled result has been seen were written back
      // before this beat was taken, and early ones never count.
      for (int index = in_flight[record.slot][record.block].size() - 1; index >= 0; index--)
        if (in_flight[record.slot][record.block][index].done ||
            (in_flight[record.slot][record.block][index].first_seen &&
             in_flight[record.slot][record.block][index].first_kind == KIND_EARLY))
          in_flight[record.slot][record.block].delete(index);
      record.free_block = in_flight[record.slot][record.block].size() == 0;

      record.outcome = model.process_quad(word, record.shading);
      if (record.outcome.may_be_bounded && record.outcome.culls && record.outcome.late_mask != 0)
        fail($sformatf("bench shading breaks the depth bound of quad %0d slot %0d", record.id, record.slot));
      record.only_shaded = !record.outcome.may_be_early &&
                           !(record.outcome.may_be_bounded && record.outcome.culls);
      if (record.free_block && record.outcome.may_be_bounded && !record.outcome.culls)
        record.only_shaded = 1;
      if (!(record.free_block && record.outcome.may_be_early))
        in_flight[record.slot][record.block].push_back(record);
    endfunction

    // SHADER RETURN
    function void returned(quad_record record);
      record.returned = 1;
      record.return_cycle = cycle;
    endfunction

    // An older late quad whose return was not yet taken when this quad's first
    // result left was certainly in flight when this quad was classified.
    function bit block_busy(quad_record record);
      foreach (in_flight[record.slot][record.block][index]) begin
        quad_record older = in_flight[record.slot][record.block][index];
        if (older.serial >= record.serial)
          break;
        if (older.done)
          continue;
        if (!(older.only_shaded || (older.first_seen && older.first_kind == KIND_SHADE)))
          continue;
        if (!older.returned || older.return_cycle >= cycle)
          return 1;
      end
      return 0;
    endfunction

    function string describe(quad_record record);
      return $sformatf("quad id %0d slot %0d x %0d y %0d serial %0d accepted at cycle %0d (coverage %04b, writes_depth %0d, may_discard %0d, bounded %0d, state %0d, return coverage %04b, depth_written %0d)",
                       record.id, record.slot, record.x, record.y, record.serial, record.accept_cycle,
                       record.coverage, record.word[Q_WRITES_DEPTH], record.word[Q_MAY_DISCARD],
                       record.word[Q_DEPTH_BOUNDED], record.outcome.state_number, record.shading.coverage,
                       record.shading.depth_written);
    endfunction

    // DISPATCH RESULT
    function void observe(result_t result);
      bit [31:0] word = result.word;
      int slot = word[R_SLOT_LSB +: 2];
      int id = word[R_ID_LSB +: 8];
      int kind = word[R_KIND_LSB +: 2];
      bit [3:0] mask = word[R_MASK_LSB +: 4];
      bit [6:0] tag = word[R_TAG_LSB +: 7];
      int x = word[R_X_LSB +: 4];
      int y = word[R_Y_LSB +: 4];
      quad_record record = by_id[slot][id];
      string text = $sformatf("result %08h on lane %0d", word, result.lane);

      results_seen++;
      lane_use[result.lane][slot]++;
      if (word[31])
        fail({text, ": reserved bit set"});
      if (record == null)
        fail({text, ": no quad of this slot and id is outstanding"});
      if (record.x != x || record.y != y)
        fail({text, ": position differs from ", describe(record)});

      if (kind == KIND_LATE) begin
        if (!record.first_seen || record.first_kind != KIND_SHADE)
          fail({text, ": late result without a shade result, ", describe(record)});
        if (!record.returned)
          fail({text, ": late result before the shader return, ", describe(record)});
        if (tag != record.tag)
          fail({text, $sformatf(": tag %0d, shade result had %0d, ", tag, record.tag), describe(record)});
        if (mask != record.outcome.late_mask)
          fail({text, $sformatf(": late mask %04b, model %04b, ", mask, record.outcome.late_mask), describe(record)});
        if (record.serial < last_late[result.lane][slot])
          fail({text, ": late result out of classification order, ", describe(record)});
        last_late[result.lane][slot] = record.serial;
        late_results++;
        if (tag_owner[record.tag] == record)
          tag_owner[record.tag] = null;
        finish(record);
        return;
      end

      if (record.first_seen)
        fail({text, ": second first-pass result, ", describe(record)});
      if (record.serial < last_first[result.lane][slot])
        fail({text, ": result out of slice order, ", describe(record)});
      last_first[result.lane][slot] = record.serial;
      record.first_seen = 1;
      record.first_kind = kind;
      record.first_lane = result.lane;
      record.first_cycle = cycle;

      case (kind)
        KIND_EARLY: begin
          if (!record.outcome.may_be_early)
            fail({text, ": early result for a quad whose shader writes depth or discards, ", describe(record)});
          if (block_busy(record))
            fail({text, ": early result while an older late quad of the block is in flight (case DR2), ",
                  describe(record)});
          if (mask != record.outcome.early_mask)
            fail({text, $sformatf(": early mask %04b, model %04b, ", mask, record.outcome.early_mask),
                  describe(record)});
          if (tag != 0)
            fail({text, ": early result with a nonzero tag, ", describe(record)});
          early_results++;
          if (cycle - record.accept_cycle > early_latency_max)
            early_latency_max = cycle - record.accept_cycle;
          if (valid_edge[result.lane] - record.accept_cycle > early_valid_latency_max)
            early_valid_latency_max = valid_edge[result.lane] - record.accept_cycle;
          finish(record);
        end
        KIND_SHADE: begin
          if (record.free_block && record.outcome.may_be_early)
            fail({text, ": shade result for an early quad in a block with nothing in flight, ", describe(record)});
          if (record.free_block && record.outcome.may_be_bounded && record.outcome.culls)
            fail({text, ": bounded quad not culled although the summary fails it, ", describe(record)});
          if (mask != record.coverage)
            fail({text, $sformatf(": shade mask %04b, coverage %04b, ", mask, record.coverage), describe(record)});
          if (tag_owner[tag] != null && !tag_owner[tag].returned)
            fail({text, $sformatf(": tag %0d is still waiting for the return of ", tag), describe(tag_owner[tag])});
          tag_owner[tag] = record;
          record.tag = tag;
          if (record.word[Q_WRITES_DEPTH])
            dirty_tag[tag] = 1;
          else if (dirty_tag[tag]) begin
            dirty_reuse++;
            dirty_tag[tag] = 0;
          end
          shade_results++;
          shader_queue.push_back(record);
        end
        KIND_CULLED: begin
          if (!(record.outcome.may_be_bounded && record.outcome.culls))
            fail({text, ": culled result for a quad that the summary does not fail, ", describe(record)});
          if (block_busy(record))
            fail({text, ": bounded quad culled while an older late quad of the block is in flight (case DR3), ",
                  describe(record)});
          if (mask != 0)
            fail({text, ": culled result with a nonzero mask"});
          if (tag_owner[tag] != null && !tag_owner[tag].returned)
            fail({text, $sformatf(": culled quad holds tag %0d, still waiting for the return of ", tag),
                  describe(tag_owner[tag])});
          culled_results++;
          finish(record);
        end
        default:
          fail({text, ": late result kind on a first pass, ", describe(record)});
      endcase
    endfunction

    function void finish(quad_record record);
      record.done = 1;
      record.done_cycle = cycle;
      by_id[record.slot][record.id] = null;
      id_in_use[record.slot][record.id] = 0;
      outstanding--;
    endfunction

    // REPORT FOR A STALL
    function string oldest();
      quad_record found = null;
      for (int slot = 0; slot < SLOTS; slot++)
        for (int id = 0; id < 256; id++)
          if (by_id[slot][id] != null && (found == null || by_id[slot][id].serial < found.serial))
            found = by_id[slot][id];
      if (found == null)
        return "none";
      return $sformatf("%s, first result %0s, returned %0d", describe(found),
                       found.first_seen ? $sformatf("kind %0d", found.first_kind) : "not seen", found.returned);
    endfunction

  endclass

  scoreboard board = null;

  // EDGE PROCESSING
  // Called just after every rising edge, in a fixed order: beats, then returns, then results.
  quad_record returns_taken[$];

  function automatic void process_edge();
    if (verbose) begin
      foreach (accepted_beats[index])
        $display("%0d beat %04b %h", cycle, accepted_beats[index].valid, accepted_beats[index].data);
      foreach (returns_taken[index])
        $display("%0d return tag %0d", cycle, returns_taken[index].tag);
      foreach (results[index])
        $display("%0d result lane %0d %08h", cycle, results[index].lane, results[index].word);
    end
    while (accepted_beats.size() != 0)
      board.accept(accepted_beats.pop_front());
    while (returns_taken.size() != 0)
      board.returned(returns_taken.pop_front());
    while (results.size() != 0)
      board.observe(results.pop_front());
  endfunction

  // QUAD IDS
  function automatic bit [7:0] allocate_id(int slot);
    for (int step = 0; step < 256; step++) begin
      int id = (next_id[slot] + step) % 256;
      if (!id_in_use[slot][id]) begin
        id_in_use[slot][id] = 1;
        next_id[slot] = (id + 1) % 256;
        return id;
      end
    end
    fail($sformatf("no free quad id in slot %0d", slot));
    return 0;
  endfunction

  function automatic void initialize(int unsigned seed);
    seed_random(seed);
    verbose = $test$plusargs("verbose");
    break_contract = $test$plusargs("break_contract");
    beat_queue.delete();
    accepted_beats.delete();
    results.delete();
    returns_taken.delete();
    stray_tags.delete();
    for (int slot = 0; slot < SLOTS; slot++)
      next_id[slot] = 0;
    board = new();
  endfunction

endpackage
