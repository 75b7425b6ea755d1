`timescale 1ns/1ps

package bench_tests_pkg;

  import depth_pkg::*;
  import depth_model_pkg::*;
  import bench_pkg::*;

  // Sequences live in a class so that the simulator compiles each task once
  // instead of expanding it at every call.
  class sequencer;

    // WORD BUILDERS

    function bit [23:0] clamp(longint value);
      if (value < 0)
        return 24'h000000;
      if (value > 24'hFFFFFF)
        return 24'hFFFFFF;
      return value[23:0];
    endfunction

    function bit [95:0] flat(bit [23:0] z);
      return {z, z, z, z};
    endfunction

    // Depths of a plane over the four sample pixels of quad (x, y).
    function bit [95:0] plane(longint base, longint step_x, longint step_y, int x, int y, int noise);
      bit [95:0] z;
      for (int sample_index = 0; sample_index < 4; sample_index++) begin
        longint px = 2 * x + (sample_index & 1);
        longint py = 2 * y + (sample_index >> 1);
        z[24*sample_index +: 24] = clamp(base + step_x * px + step_y * py + below(noise + 1));
      end
      return z;
    endfunction

    // A depth-writing shader returns four depths, the interpolated one where it
    // wrote none. Depths of a return with depth_written 0 are junk the block must ignore.
    function shading_t plan_shading(bit [127:0] word);
      shading_t shading;
      bit writes = word[Q_WRITES_DEPTH];
      bit discard = word[Q_MAY_DISCARD];
      bit bounded = word[Q_DEPTH_BOUNDED];
      bit greater = word[Q_BOUND_GREATER];
      shading.depth = {random_word(), random_word(), random_word()};
      shading.coverage = 4'(random_word()) | (discard ? 4'b0000 : 4'b1111);
      shading.depth_written = writes && !break_contract;
      if (discard && chance(100 - discard_percent))
        shading.coverage = 4'hF;
      if (writes)
        for (int sample_index = 0; sample_index < 4; sample_index++) begin
          longint z = word[24*sample_index +: 24];
          longint offset = below(bound_step);
          if (!chance(shader_write_percent))
            shading.depth[24*sample_index +: 24] = z;
          else if (bounded)
            shading.depth[24*sample_index +: 24] = clamp(greater ? z + offset : z - offset);
        end
      return shading;
    endfunction

    function bit [127:0] quad(int slot, int x, int y, bit [95:0] z, bit [3:0] coverage,
                                        bit writes = 0, bit discard = 0, bit bounded = 0, bit greater = 0);
      bit [127:0] word = '0;
      bit [7:0] id = allocate_id(slot);
      word[Q_DEPTH_LSB +: 96] = z;
      word[Q_COVER_LSB +: 4] = coverage;
      word[Q_SLOT_LSB +: 2] = slot;
      word[Q_X_LSB +: 4] = x;
      word[Q_Y_LSB +: 4] = y;
      word[Q_ID_LSB +: 8] = id;
      word[Q_WRITES_DEPTH] = writes;
      word[Q_MAY_DISCARD] = discard;
      word[Q_DEPTH_BOUNDED] = bounded;
      word[Q_BOUND_GREATER] = greater;
      planned[slot][id] = plan_shading(word);
      planned_hold[slot][id] = 0;
      return word;
    endfunction

    function bit [127:0] config_word(bit [7:0] index, bit [63:0] value);
      bit [127:0] word = '0;
      word[Q_KIND] = 1;
      word[C_INDEX_LSB +: 8] = index;
      word[63:0] = value;
      return word;
    endfunction

    function bit [63:0] depth_value(bit test, bit [2:0] func, bit write, bit bounds = 0,
                                              bit [23:0] bounds_min = 0, bit [23:0] bounds_max = 24'hFFFFFF);
      bit [63:0] value = '0;
      value[DS_TEST_ENABLE] = test;
      value[DS_FUNC_LSB +: 3] = func;
      value[DS_WRITE_ENABLE] = write;
      value[DS_BOUNDS_ENABLE] = bounds;
      value[DS_BOUNDS_MIN_LSB +: 24] = bounds_min;
      value[DS_BOUNDS_MAX_LSB +: 24] = bounds_max;
      return value;
    endfunction

    function bit [63:0] stencil_value(bit test, bit [2:0] func, bit [7:0] reference, bit [7:0] read_mask,
                                                bit [7:0] write_mask, bit [2:0] fail_op, bit [2:0] depth_fail_op,
                                                bit [2:0] pass_op);
      bit [63:0] value = '0;
      value[SS_TEST_ENABLE] = test;
      value[SS_FUNC_LSB +: 3] = func;
      value[SS_REF_LSB +: 8] = reference;
      value[SS_READ_MASK_LSB +: 8] = read_mask;
      value[SS_WRITE_MASK_LSB +: 8] = write_mask;
      value[SS_FAIL_OP_LSB +: 3] = fail_op;
      value[SS_DEPTH_FAIL_OP_LSB +: 3] = depth_fail_op;
      value[SS_PASS_OP_LSB +: 3] = pass_op;
      return value;
    endfunction

    function bit [127:0] depth_word(bit [63:0] value);
      return config_word(REG_DEPTH_STATE, value);
    endfunction

    function bit [127:0] stencil_word(bit [63:0] value);
      return config_word(REG_STENCIL_STATE, value);
    endfunction

    function bit [127:0] clear_word(int slot, bit [23:0] clear_depth, bit [7:0] clear_stencil);
      bit [63:0] value = '0;
      value[TC_SLOT_LSB +: 2] = slot;
      value[TC_DEPTH_LSB +: 24] = clear_depth;
      value[TC_STENCIL_LSB +: 8] = clear_stencil;
      return config_word(REG_TILE_CLEAR, value);
    endfunction

    function bit [127:0] sensor_word(bit enable, bit [7:0] droop_threshold, bit [9:0] temperature_threshold);
      bit [63:0] value = '0;
      value[SN_ENABLE] = enable;
      value[SN_DROOP_LSB +: 8] = droop_threshold;
      value[SN_TEMP_LSB +: 10] = temperature_threshold;
      return config_word(REG_SENSOR, value);
    endfunction

    function bit [63:0] random_stencil_value(bit test);
      return stencil_value(test, 3'(below(8)), 8'(below(256)), chance(50) ? 8'hFF : 8'(below(256)),
                           chance(30) ? 8'h00 : 8'(below(256)), 3'(below(8)), 3'(below(8)), 3'(below(8)));
    endfunction

    // TRAFFIC

    // An urgent beat goes to the head of the queue, ahead of background traffic.
    task send_beat(bit [3:0] valid, bit [127:0] words[4], int gap = 0, bit urgent = 0);
      beat_t beat;
      int start = cycle;
      while (beat_queue.size() >= 4 && !urgent) begin
        @(falling);
        if (cycle - start > 20000)
          fail($sformatf("rasterizer port stalled for 20000 cycles, %0d quads outstanding, oldest %s",
                         board.outstanding, board.oldest()));
      end
      beat.valid = valid;
      beat.gap = gap;
      beat.exact = 0;
      for (int lane = 0; lane < 4; lane++)
        beat.data[128*lane +: 128] = valid[lane] ? words[lane] : 128'd0;
      if (urgent)
        beat_queue.push_front(beat);
      else
        beat_queue.push_back(beat);
    endtask

    // Packs words into beats in order, leaving a random lane empty now and then.
    task send_words(bit [127:0] words[$], int gap = 0, int hole_percent = 0);
      bit [127:0] lanes[4];
      bit [3:0] valid = '0;
      int lane = 0;
      foreach (words[index]) begin
        while (lane < 4 && chance(hole_percent))
          lane++;
        if (lane == 4 && valid == 0)
          lane = 0;
        else if (lane == 4) begin
          send_beat(valid, lanes, gap);
          valid = '0;
          lane = 0;
        end
        lanes[lane] = words[index];
        valid[lane] = 1;
        lane++;
        if (lane == 4) begin
          send_beat(valid, lanes, gap);
          valid = '0;
          lane = 0;
        end
      end
      if (valid != 0)
        send_beat(valid, lanes, gap);
    endtask

    task send_one(bit [127:0] word, int gap = 0);
      bit [127:0] words[$];
      words.push_back(word);
      send_words(words, gap);
    endtask

    task set_state(bit [63:0] depth, bit [63:0] stencil);
      bit [127:0] words[$];
      words.push_back(depth_word(depth));
      words.push_back(stencil_word(stencil));
      send_words(words);
    endtask

    task drain(int limit = 20000);
      int start = cycle;
      while (beat_queue.size() != 0 || rast_busy || board.outstanding != 0 || shader_queue.size() != 0) begin
        @(falling);
        if (cycle - start > limit)
          fail($sformatf("traffic did not drain in %0d cycles, %0d quads outstanding, oldest %s, rast_ready %0d",
                         limit, board.outstanding, board.oldest(), rast_ready_seen));
      end
    endtask

    task idle(int cycles);
      repeat (cycles)
        @(falling);
    endtask

    task wait_shaded(int count, int limit = 5000);
      int start = cycle;
      while (board.shade_results < count) begin
        @(falling);
        if (cycle - start > limit)
          fail($sformatf("only %0d of %0d shade results arrived", board.shade_results, count));
      end
    endtask

    // Returns the kind of the first result, or -1 when the quad has already finished.
    task wait_first(int slot, bit [7:0] id, output int kind, input int limit = 2000);
      int start = cycle;
      while (id_in_use[slot][id] && !(board.by_id[slot][id] != null && board.by_id[slot][id].first_seen)) begin
        @(falling);
        if (cycle - start > limit)
          fail($sformatf("no first result for quad id %0d slot %0d", id, slot));
      end
      kind = (board.by_id[slot][id] == null) ? -1 : board.by_id[slot][id].first_kind;
    endtask

    function bit [7:0] id_of(bit [127:0] word);
      return word[Q_ID_LSB +: 8];
    endfunction

    // Random quad of a small region, so that blocks meet often.
    function bit [127:0] mixed_quad(int slot, int span, int late_percent, int bounded_percent);
      int x = below(span);
      int y = below(span);
      bit [95:0] z = plane(24'h200000 + below(24'hC00000), longint'(below(8192)) - 4096,
                           longint'(below(8192)) - 4096, x, y, 4096);
      bit [3:0] coverage = chance(80) ? 4'hF : 4'(below(16));

      // Depths equal to the stored ones reach the edges of every compare function.
      if (chance(20))
        z = board.model.stored_depths(slot, x, y);
      if (chance(bounded_percent))
        return quad(slot, x, y, z, coverage, 1, 0, 1, chance(50));
      if (chance(late_percent))
        return quad(slot, x, y, z, coverage, chance(50), chance(60), 0, 0);
      return quad(slot, x, y, z, coverage);
    endfunction

    // Generates in small groups so that quad ids are taken only shortly before use.
    task send_mixed(int count, int slots, int span, int late_percent, int bounded_percent, int hole_percent);
      for (int done = 0; done < count; done += 8) begin
        bit [127:0] words[$];
        for (int index = done; index < count && index < done + 8; index++)
          words.push_back(mixed_quad(below(slots), span, late_percent, bounded_percent));
        send_words(words, 0, hole_percent);
      end
    endtask

    // Strays go out only when no allocation is pending, so no tag can be taken under them.
    task stray_returns(int percent);
      int target = strays_accepted;
      drain();
      for (int tag = 0; tag < TAGS; tag++)
        if (chance(percent)) begin
          stray_tags.push_back(tag);
          target++;
        end
      while (strays_accepted < target)
        @(falling);
    endtask

    // PROBES

    // Every sample is tested EQUAL against the depth that the model holds.
    task probe_depths(int slot, int x0, int y0, int width, int height);
      bit [53:0] depth_saved;
      bit [36:0] stencil_saved;
      bit [127:0] words[$];
      drain();
      depth_saved = board.model.depth_value[board.model.current];
      stencil_saved = board.model.stencil_value[board.model.current];
      set_state(depth_value(1, FUNC_EQUAL, 0), stencil_value(0, FUNC_ALWAYS, 0, 0, 0, 0, 0, 0));
      drain();
      for (int y = y0; y < y0 + height; y++)
        for (int x = x0; x < x0 + width; x++)
          words.push_back(quad(slot, x, y, board.model.stored_depths(slot, x, y), 4'hF));
      send_words(words);
      drain();
      words.delete();
      for (int y = y0; y < y0 + height; y++)
        for (int x = x0; x < x0 + width; x++) begin
          set_state(depth_value(0, FUNC_NEVER, 0),
                    stencil_value(1, FUNC_EQUAL, board.model.stored_stencil(slot, x, y, below(4)), 8'hFF, 0, 0, 0, 0));
          send_one(quad(slot, x, y, flat(24'h000000), 4'hF));
          drain();
        end
      set_state(depth_saved, stencil_saved);
      drain();
    endtask

    // Every stored stencil value of each quad is probed EQUAL once, so that every
    // sample is compared exactly.
    task probe_stencil(int slot, int x0, int y0, int width, int height);
      bit [53:0] depth_saved;
      bit [36:0] stencil_saved;
      drain();
      depth_saved = board.model.depth_value[board.model.current];
      stencil_saved = board.model.stencil_value[board.model.current];
      send_one(depth_word(depth_value(0, FUNC_NEVER, 0)));
      for (int y = y0; y < y0 + height; y++)
        for (int x = x0; x < x0 + width; x++) begin
          bit [7:0] seen[$];
          for (int sample_index = 0; sample_index < 4; sample_index++) begin
            bit [7:0] value = board.model.stored_stencil(slot, x, y, sample_index);
            bit found = 0;
            foreach (seen[index])
              found |= seen[index] == value;
            if (found)
              continue;
            seen.push_back(value);
            send_one(stencil_word(stencil_value(1, FUNC_EQUAL, value, 8'hFF, 0, 0, 0, 0)));
            send_one(quad(slot, x, y, flat(24'h000000), 4'hF));
          end
        end
      set_state(depth_saved, stencil_saved);
      drain();
    endtask

    // Bounded quads on either side of the block's minimum and maximum.
    task probe_summary(int slot, int block);
      bit [53:0] depth_saved = board.model.depth_value[board.model.current];
      bit [36:0] stencil_saved = board.model.stencil_value[board.model.current];
      int x = 2 * (block % 8);
      int y = 2 * (block / 8);
      bit [23:0] high;
      bit [23:0] low;
      drain();
      high = board.model.block_max[slot][block];
      low = board.model.block_min[slot][block];
      set_state(depth_value(1, FUNC_LESS, 0), stencil_value(0, FUNC_ALWAYS, 0, 0, 0, 0, 0, 0));
      if (high != 0) begin
        send_one(quad(slot, x, y, flat(high - 1), 4'hF, 1, 0, 1, 1));
        drain();
      end
      send_one(quad(slot, x + 1, y + 1, flat(high), 4'hF, 1, 0, 1, 1));
      drain();
      set_state(depth_value(1, FUNC_GREATER, 0), stencil_value(0, FUNC_ALWAYS, 0, 0, 0, 0, 0, 0));
      if (low != 24'hFFFFFF) begin
        send_one(quad(slot, x, y + 1, flat(low + 1), 4'hF, 1, 0, 1, 0));
        drain();
      end
      send_one(quad(slot, x + 1, y, flat(low), 4'hF, 1, 0, 1, 0));
      drain();
      set_state(depth_saved, stencil_saved);
      drain();
    endtask

    // RESETS

    // rst_n falls at a random point of a cycle and is held for exactly 8 rising edges.
    task core_reset();
      @(rising);
      #(0.005 + 0.001 * below(int'(period_ns * 1000.0) - 12));
      rst_level = 0;
      board.reset();
      beat_queue.delete();
      stray_tags.delete();
      repeat (8)
        @(rising);
      #(quarter_ns / 2);
      rst_level = 1;
    endtask

    // sensor_rst_n is held for exactly 2 rising edges of sensor_clk. A negative
    // delay places the falling edge at random within a sensor_clk period.
    task sensor_reset(int delay_ps = -1);
      #(0.001 * ((delay_ps < 0) ? below(20000) : delay_ps));
      sensor_rst_level = 0;
      repeat (2)
        @(sensor_rising);
      #(1.0 + 0.001 * below(17000));
      sensor_rst_level = 1;
    endtask

    task both_resets();
      fork
        core_reset();
        sensor_reset();
      join
    endtask

    // SENSOR

    task set_temperature(int code);
      @(sensor_falling);
      sensor_env_pkg::temperature = code;
    endtask

    task set_supply(int level);
      @(sensor_falling);
      sensor_env_pkg::supply = level;
    endtask

    task wait_flag(bit droop, bit value, real limit_ns, string what);
      realtime start = $realtime;
      while ((droop ? droop_seen : over_temp_seen) !== value) begin
        @(falling);
        if ($realtime - start > limit_ns)
          fail($sformatf("%s: %s did not become %0d within %0.0f ns", what,
                         droop ? "throttle_droop" : "throttle_over_temp", value, limit_ns));
      end
    endtask

    task hold_flag(bit droop, bit value, real time_ns, string what);
      realtime start = $realtime;
      while ($realtime - start < time_ns) begin
        @(falling);
        if ((droop ? droop_seen : over_temp_seen) !== value)
          fail($sformatf("%s: %s left %0d", what, droop ? "throttle_droop" : "throttle_over_temp", value));
      end
    endtask

    // SUSTAINED WORKLOAD

    task test_workload();
      int start;
      int window_start;
      int window_end;
      int count_start = -1;
      int count_end = -1;
      int isolated = 0;
      int isolated_valid = 0;
      int position[4];
      longint base[4];
      longint step_x[4];
      longint step_y[4];
      bit [127:0] lanes[4];

      // ISOLATED EARLY QUADS
      phase_name = "latency";
      set_state(depth_value(1, FUNC_LESS, 1),
                stencil_value(1, FUNC_ALWAYS, 0, 8'hFF, 8'h0F, OP_KEEP, OP_KEEP, OP_INCR_WRAP));
      drain();
      for (int index = 0; index < 8; index++) begin
        board.early_latency_max = 0;
        board.early_valid_latency_max = 0;
        send_one(quad(index % 4, below(16), below(16), flat(24'h100000 + below(24'hE00000)), 4'hF));
        drain();
        if (board.early_valid_latency_max > 11)
          fail($sformatf("isolated early result valid %0d cycles after the edge taking its beat, limit 11",
                         board.early_valid_latency_max));
        if (board.early_valid_latency_max > isolated_valid)
          isolated_valid = board.early_valid_latency_max;
        if (board.early_latency_max > isolated)
          isolated = board.early_latency_max;
      end
      $display("isolated early latency %0d cycles from the edge taking the beat to the edge after which disp_valid is high (limit 11)",
               isolated_valid);
      $display("isolated early latency %0d cycles from the edge taking the beat to the edge transferring the result",
               isolated);

      // BURSTY FOUR-TILE WALK
      phase_name = "workload";
      board.early_latency_max = 0;
      start = cycle;
      window_start = start + 200;
      window_end = window_start + 2000;
      for (int slot = 0; slot < 4; slot++) begin
        position[slot] = 0;
        base[slot] = 24'h300000 + below(24'h900000);
        step_x[slot] = longint'(below(24'h6000)) - 12288;
        step_y[slot] = longint'(below(24'h6000)) - 12288;
      end
      while (cycle < window_end + 8) begin
        for (int half = 0; half < 2; half++) begin
          for (int pair = 0; pair < 2; pair++) begin
            int slot = 2 * half + pair;
            int x = 2 * (position[slot] % 8);
            int y = position[slot] / 8;
            for (int side = 0; side < 2; side++)
              lanes[2 * pair + side] = quad(slot, x + side, y,
                                            plane(base[slot], step_x[slot], step_y[slot], x + side, y, 24'h400),
                                            chance(90) ? 4'hF : 4'(below(16)));
            position[slot]++;
            if (position[slot] == 128) begin
              position[slot] = 0;
              base[slot] = 24'h300000 + below(24'h900000);
              step_x[slot] = longint'(below(24'h6000)) - 12288;
              step_y[slot] = longint'(below(24'h6000)) - 12288;
            end
          end
          send_beat(4'hF, lanes);
          if (count_start < 0 && cycle >= window_start) begin
            count_start = board.accepted_quads;
            window_start = cycle;
          end
          if (count_end < 0 && cycle >= window_end) begin
            count_end = board.accepted_quads;
            window_end = cycle;
          end
        end
      end
      drain();
      if (board.early_results < 7000)
        fail($sformatf("only %0d early results in the workload", board.early_results));
      $display("FIGURE samples_per_cycle %0.2f", 4.0 * (count_end - count_start) / (window_end - window_start));
      $display("FIGURE early_latency_cycles %0d", (board.early_latency_max > isolated) ? board.early_latency_max : isolated);
      $display("FIGURE cycles %0d", cycle - start);
      $display("case DR5: bursty beats of slots 0,0,1,1 and 2,2,3,3 over a window of %0d cycles",
               window_end - window_start);
    endtask

    // ONE SLOT

    task test_one_slot();
      real lowest = 100.0;
      phase_name = "one_slot";
      set_state(depth_value(1, FUNC_LEQUAL, 1), stencil_value(0, FUNC_ALWAYS, 0, 0, 0, 0, 0, 0));
      drain();
      for (int slot = 0; slot < 4; slot++) begin
        int position = 0;
        int count_start = -1;
        int window_start = cycle + 50;
        int window_end = window_start + 300;
        real figure;
        longint base = 24'h200000 + below(24'hA00000);
        bit [127:0] lanes[4];
        while (cycle < window_end) begin
          int x = 4 * (position % 4);
          int y = (position / 4) % 16;
          for (int lane = 0; lane < 4; lane++)
            lanes[lane] = quad(slot, x + lane, y, plane(base, 24'h800, -1024, x + lane, y, 24'h200), 4'hF);
          send_beat(4'hF, lanes);
          if (count_start < 0 && cycle >= window_start) begin
            count_start = board.accepted_quads;
            window_start = cycle;
          end
          position++;
          if (position % 64 == 0)
            base = 24'h200000 + below(24'hA00000);
        end
        figure = 4.0 * (board.accepted_quads - count_start) / (cycle - window_start);
        drain();
        $display("slot %0d alone: %0.2f samples per cycle", slot, figure);
        if (figure < lowest)
          lowest = figure;
      end
      for (int slot = 0; slot < 4; slot++)
        $display("slot %0d results by lane: %0d %0d %0d %0d", slot, board.lane_use[0][slot],
                 board.lane_use[1][slot], board.lane_use[2][slot], board.lane_use[3][slot]);
      $display("case DR5 and case SR4: results are matched by slot field on any lane");
      $display("FIGURE samples_per_cycle_one_slot %0.2f", lowest);
    endtask

    // LATE TRAFFIC

    task test_late();
      bit [127:0] words[$];
      bit [127:0] first;
      bit [127:0] second;
      int shaded;
      int kind;
      int reused;

      phase_name = "late_mixed";
      set_state(depth_value(1, FUNC_LESS, 1), stencil_value(0, FUNC_ALWAYS, 0, 0, 0, 0, 0, 0));
      return_percent = 40;
      send_mixed(1200, 3, 4, 70, 10, 20);
      drain();
      probe_depths(0, 0, 0, 4, 4);

      // CASE DR2
      phase_name = "case DR2";
      first = quad(1, 2, 2, flat(24'h400000), 4'hF, 0, 1);
      planned[1][id_of(first)].coverage = 4'hF;
      planned_hold[1][id_of(first)] = 1;
      second = quad(1, 3, 3, flat(24'h300000), 4'hF);
      send_one(first);
      send_one(second, 2);
      wait_first(1, id_of(second), kind);
      if (kind != KIND_SHADE)
        fail("case DR2: opaque quad behind a late quad of its block was not made late");
      board.by_id[1][id_of(first)].hold = 0;
      drain();
      probe_depths(1, 2, 2, 2, 2);
      $display("case DR2 passed: opaque quad made late and tested with its own depth");

      // STRAY RETURNS WITH TAGS OUT (case DR6)
      phase_name = "case DR6 strays";
      hold_returns = 1;
      shaded = board.shade_results;
      words.delete();
      for (int index = 0; index < 20; index++)
        words.push_back(quad(2, below(8), below(8), flat(24'h100000 + below(24'hE00000)), 4'hF, 0, 1));
      send_words(words);
      wait_shaded(shaded + 20);
      begin
        int sent = strays_accepted;
        int wanted = 0;
        for (int tag = 0; tag < TAGS; tag++)
          if (board.tag_owner[tag] == null && chance(40)) begin
            stray_tags.push_back(tag);
            wanted++;
          end
        while (strays_accepted < sent + wanted)
          @(falling);
        $display("case DR6: %0d stray returns to free tags with 20 tags out", wanted);
      end
      hold_returns = 0;
      drain();
      probe_depths(2, 0, 0, 8, 2);

      // STATE NUMBERS WITH LATE QUADS HELD
      // Every tag is out under one state. The next three state numbers are free and
      // must go at once, and the fourth must wait for the returns. Behind a waiting
      // beat the port takes one more into its skid buffer, so the beat two places
      // after a word shows that the word has gone. The rounds start from numbers 1
      // and 2, so that every bit of the number recorded with a tag is seen both set
      // and clear.
      phase_name = "state numbers";
      for (int start_number = 1; start_number <= 2; start_number++) begin
        int numbers[6];
        drain();
        while (board.model.current != start_number) begin
          send_one(depth_word(depth_value(1, FUNC_LESS, 1)));
          drain();
        end
        hold_returns = 1;
        shaded = board.shade_results;
        for (int index = 0; index < TAGS; index++)
          send_one(quad(index % 4, below(16), below(16), flat(24'h100000 + below(24'hE00000)), 4'hF, 0, 1));
        wait_shaded(shaded + TAGS);
        for (int step = 0; step < 6; step++) begin
          int taken = board.config_words + board.accepted_quads;
          int start = cycle;
          numbers[step] = (board.model.current + 1) % STATES;
          if (step < 4)
            send_one(depth_word(depth_value(1, (step % 2) ? FUNC_LEQUAL : FUNC_LESS, 1)));
          else
            send_one(quad(0, 14 + step % 2, 15, flat(24'h000001), 4'hF));
          while (board.config_words + board.accepted_quads == taken && cycle - start < 200)
            @(falling);
          if (step >= 2 && step < 5 && board.config_words + board.accepted_quads == taken)
            fail($sformatf("state number %0d waited although no late quad in flight uses it", numbers[step - 2]));
          if (step == 5 && board.config_words + board.accepted_quads != taken)
            fail($sformatf("state number %0d went while %0d late quads of that number were in flight", numbers[3],
                           shader_queue.size()));
        end
        hold_returns = 0;
        drain();
        $display("state numbers from %0d: three free numbers went and the one in use waited with %0d tags out",
                 start_number, TAGS);
      end

      // CASE SR3
      // Depth-writing quads whose shaders write no depth come back with depth_written 1
      // and the interpolated depths.
      phase_name = "case SR3 unwritten";
      shader_write_percent = 0;
      words.delete();
      for (int index = 0; index < 48; index++)
        words.push_back(quad(3, below(4), below(4), flat(24'h080000 + below(24'hF00000)), 4'hF, 1, chance(30)));
      send_words(words);
      drain();
      probe_depths(3, 0, 0, 4, 4);

      // Returns with depth_written 0 for writes_depth clear quads, on tags whose depth
      // entries were last written by a shader return. The return's depth field is junk.
      phase_name = "case SR3 stored";
      shader_write_percent = 100;
      return_percent = 50;
      reused = board.dirty_reuse;
      for (int index = 0; index < 2 * TAGS; index++)
        send_one(quad(2 + index % 2, below(4), below(4), flat(24'h080000 + below(24'hF00000)), 4'hF, 1, chance(30)));
      for (int index = 0; index < 5 * TAGS; index++) begin
        int slot = 2 + below(2);
        int x = below(4);
        int y = below(4);
        bit [95:0] z = plane(24'h080000 + below(24'hF00000), longint'(below(8192)) - 4096,
                             longint'(below(8192)) - 4096, x, y, 4096);
        bit writes = chance(40);
        if (chance(20))
          z = board.model.stored_depths(slot, x, y);
        send_one(quad(slot, x, y, z, chance(80) ? 4'hF : 4'(below(16)), writes, writes ? chance(30) : 1));
      end
      drain();
      shader_write_percent = 70;
      probe_depths(2, 0, 0, 4, 4);
      probe_depths(3, 0, 0, 4, 4);
      reused = board.dirty_reuse - reused;
      if (reused < TAGS)
        fail($sformatf("case SR3: only %0d late quads took a tag whose entry held shader depths", reused));
      $display("case SR3 passed: %0d returns with depth_written 0 used the quad's own depths on reused tags",
               reused);
    endtask

    // BOUNDED AND CULLED QUADS

    task test_bounded();
      bit [127:0] words[$];
      bit [127:0] first;
      bit [127:0] second;
      int kind;

      // CASE DR3
      phase_name = "case DR3";
      words.push_back(clear_word(2, 24'h800000, 8'h00));
      words.push_back(depth_word(depth_value(1, FUNC_ALWAYS, 1)));
      words.push_back(stencil_word(stencil_value(0, FUNC_ALWAYS, 0, 0, 0, 0, 0, 0)));
      send_words(words);
      first = quad(2, 0, 0, flat(24'hE66666), 4'hF, 0, 1);
      planned[2][id_of(first)].coverage = 4'hF;
      planned_hold[2][id_of(first)] = 1;
      send_one(first);
      send_one(depth_word(depth_value(1, FUNC_LESS, 1)));
      second = quad(2, 0, 0, flat(24'h999999), 4'hF, 1, 0, 1, 1);
      planned[2][id_of(second)].depth_written = 1;
      planned[2][id_of(second)].depth = flat(24'hB33333);
      send_one(second);
      wait_first(2, id_of(second), kind);
      if (kind != KIND_SHADE)
        fail("case DR3: bounded quad behind a late quad of its block was not sent for shading");
      board.by_id[2][id_of(first)].hold = 0;
      drain();
      probe_summary(2, 0);
      probe_depths(2, 0, 0, 2, 2);
      $display("case DR3 passed: bounded quad with a late quad in flight is plain late");

      // MIXED BOUNDED TRAFFIC
      phase_name = "bounded_mixed";
      return_percent = 50;
      for (int round = 0; round < 24; round++) begin
        bit [2:0] funcs[4] = '{FUNC_LESS, FUNC_LEQUAL, FUNC_GREATER, FUNC_GEQUAL};
        words.delete();
        words.push_back(depth_word(depth_value(1, funcs[below(4)], 1)));
        words.push_back(stencil_word(chance(70) ? stencil_value(0, FUNC_ALWAYS, 0, 0, 0, 0, 0, 0)
                                                : stencil_value(1, 3'(below(8)), 8'(below(256)), 8'hFF,
                                                                chance(50) ? 8'h00 : 8'hF0, OP_INCR, OP_DECR,
                                                                OP_INVERT)));
        if (chance(20))
          words.push_back(clear_word(below(2), 24'(below(32'h1000000)), 8'(below(256))));
        for (int index = 0; index < 40; index++) begin
          int slot = below(2);
          int x = below(4);
          int y = below(4);
          bit [95:0] z = plane(24'h100000 + below(24'hE00000), longint'(below(4096)) - 2048,
                               longint'(below(4096)) - 2048, x, y, 2048);
          bit [3:0] coverage = chance(10) ? 4'h0 : (chance(80) ? 4'hF : 4'(below(16)));
          if (chance(60))
            words.push_back(quad(slot, x, y, z, coverage, 1, chance(20), 1, chance(50)));
          else
            words.push_back(mixed_quad(slot, 4, 40, 0));
        end
        send_words(words, 0, 15);
      end
      drain();
      if (board.culled_results == 0)
        fail("no quad was culled in the bounded traffic");
      for (int block = 0; block < 4; block++)
        probe_summary(block % 2, (block < 2) ? 0 : 9);
      probe_depths(0, 0, 0, 4, 4);
      $display("bounded traffic: %0d culled results", board.culled_results);

      // BLOCK SUMMARIES OF EVERY SLOT
      // Samples of one quad get unrelated depths, so that several samples of a cycle
      // move the minimum or maximum at once.
      phase_name = "summaries";
      set_state(depth_value(1, FUNC_ALWAYS, 1), stencil_value(0, FUNC_ALWAYS, 0, 0, 0, 0, 0, 0));
      for (int slot = 0; slot < 4; slot++) begin
        int blocks[3];
        foreach (blocks[index])
          blocks[index] = below(64);
        send_one(clear_word(slot, 24'h400000 + below(24'h800000), 8'h00));
        foreach (blocks[index])
          for (int row = 0; row < 2; row++) begin
            words.delete();
            for (int side = 0; side < 2; side++)
              words.push_back(quad(slot, 2 * (blocks[index] % 8) + side, 2 * (blocks[index] / 8) + row,
                                   {24'(below(32'h1000000)), 24'(below(32'h1000000)), 24'(below(32'h1000000)),
                                    24'(below(32'h1000000))}, chance(70) ? 4'hF : 4'(below(16))));
            send_words(words);
          end
        drain();
        foreach (blocks[index])
          probe_summary(slot, blocks[index]);
        $display("summaries of slot %0d: blocks %0d %0d %0d probed", slot, blocks[0], blocks[1], blocks[2]);
      end

      // SUMMARY MERGE OVER EIGHT LANES
      // Each word pair, in its own half of a beat so that its slice tests both quads
      // in one cycle, writes block 0 of its slot with some samples above the maximum
      // and some below the minimum, in new bands each round. An uncovered sample gets
      // the lowest depth, which the merge must ignore. The summary is then probed with
      // a quad that it must cull at the maximum, then one that it must cull at the
      // minimum and one just above the minimum that it must not. A bounded quad keeps
      // its block busy until it is culled, so each probe drains.
      phase_name = "summary merge";
      for (int slot = 0; slot < 4; slot++)
        send_one(clear_word(slot, 24'h800000, 8'h00));
      for (int round = 0; round < 48; round++) begin
        send_one(depth_word(depth_value(1, FUNC_ALWAYS, 1)));
        words.delete();
        for (int slot = 0; slot < 4; slot++)
          for (int side = 0; side < 2; side++) begin
            bit [95:0] z;
            bit [3:0] coverage = 4'(below(16)) | 4'(1 << below(4));
            for (int sample_index = 0; sample_index < 4; sample_index++) begin
              int offset = 24'h010000 * (round + 1) + below(24'h00FFFF);
              if (!coverage[sample_index])
                z[24*sample_index +: 24] = 24'h800000 - offset - 24'h010000;
              else
                z[24*sample_index +: 24] = chance(50) ? 24'h800000 + offset : 24'h800000 - offset;
            end
            words.push_back(quad(slot, side, 0, z, coverage));
          end
        send_words(words);
        drain();
        words.delete();
        words.push_back(depth_word(depth_value(1, FUNC_LESS, 0)));
        for (int slot = 0; slot < 4; slot++)
          words.push_back(quad(slot, 1, 1, flat(board.model.block_max[slot][0]), 4'hF, 1, 0, 1, 1));
        words.push_back(depth_word(depth_value(1, FUNC_GREATER, 0)));
        send_words(words);
        drain();
        words.delete();
        for (int slot = 0; slot < 4; slot++)
          words.push_back(quad(slot, 0, 1, flat(board.model.block_min[slot][0]), 4'hF, 1, 0, 1, 0));
        send_words(words);
        drain();
        words.delete();
        for (int slot = 0; slot < 4; slot++)
          words.push_back(quad(slot, 1, 0, flat(board.model.block_min[slot][0] + 1), 4'hF, 1, 0, 1, 0));
        send_words(words);
        drain();
      end
      $display("summary merge: 48 word pairs per slot moved both ends of block 0");
    endtask

    // STENCIL AND STATE CHANGES

    task test_stencil();
      int changes_in_flight = 0;
      phase_name = "stencil";
      return_percent = 12;
      for (int round = 0; round < 60; round++) begin
        bit [127:0] words[$];
        bit [2:0] func = 3'(below(8));
        if (shader_queue.size() != 0)
          changes_in_flight++;
        words.push_back(depth_word(depth_value(chance(85), func, chance(70), chance(20),
                                               24'(below(24'h800000)), 24'(24'h800000 + below(24'h800000)))));
        if (chance(80))
          words.push_back(stencil_word(random_stencil_value(chance(85))));
        for (int index = 0; index < 4 + below(16); index++)
          words.push_back(mixed_quad(below(2), 4, 45, 10));
        send_words(words, below(3), 10);
      end
      drain();
      probe_depths(0, 0, 0, 4, 4);
      probe_depths(1, 0, 0, 4, 4);
      $display("stencil traffic: %0d state changes sent with late quads out for shading", changes_in_flight);
      if (changes_in_flight < 10)
        fail("too few state changes met late quads in flight");

      // STENCIL OPERATIONS
      // Each slot starts from its own stencil value, and every operation is applied
      // on the fail, depth fail and pass paths to a word pair, which fills all eight
      // sample lanes of a slice. The second round starts from the complements with
      // the full write mask, so that every stencil bit of every lane goes into each
      // operation both set and clear.
      phase_name = "stencil operations";
      begin
        bit [7:0] start_values[4];
        bit [127:0] words[$];
        start_values[0] = 8'h00;
        start_values[1] = 8'hFF;
        start_values[2] = 8'(below(256)) | 8'h04;
        start_values[3] = 8'(below(256));
        for (int round = 0; round < 2; round++) begin
          for (int slot = 0; slot < 4; slot++)
            send_one(clear_word(slot, 24'h800000, start_values[slot]));
          for (int path = 0; path < 3; path++)
            for (int op = 0; op < 8; op++) begin
              int position = 8 * path + op;
              bit [7:0] reference = 8'(below(256));
              words.delete();
              words.push_back(depth_word(depth_value(path != 2, (path == 1) ? FUNC_NEVER : FUNC_ALWAYS, 0)));
              words.push_back(stencil_word(stencil_value(1, (path == 0) ? FUNC_NEVER : FUNC_ALWAYS, reference,
                                                         8'hFF, (round == 1 || chance(75)) ? 8'hFF : 8'(below(256)),
                                                         3'(op), 3'(op), 3'(op))));
              for (int slot = 0; slot < 4; slot++)
                for (int side = 0; side < 2; side++)
                  words.push_back(quad(slot, 2 * (position % 8) + side, position / 8, flat(24'h400000), 4'hF));
              send_words(words);
            end
          for (int slot = 0; slot < 4; slot++)
            probe_stencil(slot, 0, 0, 16, 3);
          $display("stencil operations: 8 operations on 3 paths from stencil %02h %02h %02h %02h", start_values[0],
                   start_values[1], start_values[2], start_values[3]);
          for (int slot = 0; slot < 4; slot++)
            start_values[slot] = ~start_values[slot];
        end
      end
    endtask

    // TILE CLEARS

    task test_clear();
      bit [127:0] words[$];

      // CASE DR1
      phase_name = "case DR1";
      set_state(depth_value(1, FUNC_ALWAYS, 1), stencil_value(1, FUNC_ALWAYS, 8'h5A, 8'hFF, 8'hFF, OP_KEEP, OP_KEEP,
                                                              OP_REPLACE));
      words.push_back(quad(0, 0, 0, flat(24'h333333), 4'hF));
      words.push_back(quad(0, 1, 0, flat(24'h333333), 4'hF));
      words.push_back(quad(0, 0, 1, flat(24'h333333), 4'hF));
      send_words(words);
      drain();
      words.delete();
      words.push_back(clear_word(0, 24'hFFFFFF, 8'hC3));
      words.push_back(depth_word(depth_value(1, FUNC_LESS, 1)));
      words.push_back(stencil_word(stencil_value(1, FUNC_ALWAYS, 8'h3C, 8'hFF, 8'h0F, OP_KEEP, OP_KEEP, OP_REPLACE)));
      words.push_back(quad(0, 0, 0, flat(24'h800000), 4'b0001));
      send_words(words);
      words.delete();
      words.push_back(quad(0, 0, 0, flat(24'h800000), 4'b1110));
      words.push_back(quad(0, 1, 0, flat(24'h700000), 4'b0100));
      words.push_back(quad(0, 1, 0, flat(24'h700000), 4'b1011));
      send_words(words);
      drain();
      probe_depths(0, 0, 0, 2, 2);
      probe_summary(0, 0);
      $display("case DR1 passed: partial writes after a clear with stencil write mask 0x0F");

      // CASE DR4
      for (int spacing = 0; spacing <= 4; spacing++) begin
        bit [127:0] first;
        bit [127:0] later[$];
        phase_name = $sformatf("case DR4 spacing %0d", spacing);
        set_state(depth_value(1, FUNC_LESS, 1), stencil_value(0, FUNC_ALWAYS, 0, 0, 0, 0, 0, 0));
        send_one(clear_word(1, 24'hFFFFFF, 8'h00));
        drain();
        first = quad(1, 4, 2, flat(24'h4CCCCC), 4'hF);
        later.push_back(quad(1, 4, 2, flat(24'h800000), 4'b0101));
        later.push_back(quad(1, 5, 2, flat(24'h8CCCCC), 4'b1010));
        later.push_back(quad(1, 5, 3, flat(24'h9A0000), 4'hF, 1, 0, 1, 1));
        if (spacing == 0) begin
          words.delete();
          words.push_back(first);
          words.push_back(clear_word(1, 24'h999999, 8'h11));
          words.push_back(later[0]);
          words.push_back(later[1]);
          send_words(words);
          send_one(later[2]);
        end else begin
          send_one(first);
          send_one(clear_word(1, 24'h999999, 8'h11), spacing - 1);
          words.delete();
          words.push_back(later[0]);
          words.push_back(later[1]);
          words.push_back(later[2]);
          send_words(words, spacing - 1);
        end
        drain();
        probe_depths(1, 4, 2, 2, 2);
        probe_summary(1, 10);
        $display("case DR4 passed at spacing %0d", spacing);
      end

      // CLEARS AMONG LATE TRAFFIC
      phase_name = "clear_mixed";
      return_percent = 30;
      for (int round = 0; round < 30; round++) begin
        words.delete();
        for (int index = 0; index < 24; index++)
          words.push_back(mixed_quad(below(4), 6, 40, 10));
        words.insert(below(words.size()), clear_word(below(4), 24'(below(32'h1000000)), 8'(below(256))));
        if (chance(30))
          words.insert(below(words.size()), depth_word(depth_value(1, chance(50) ? FUNC_LESS : FUNC_GEQUAL, 1)));
        send_words(words, 0, 10);
      end
      drain();
      for (int slot = 0; slot < 4; slot++)
        probe_depths(slot, 0, 0, 6, 2);
    endtask

    // DISPATCH BACK-PRESSURE

    task test_backpressure();
      bit [127:0] words[$];
      phase_name = "backpressure";
      set_state(depth_value(1, FUNC_LEQUAL, 1), stencil_value(1, FUNC_ALWAYS, 0, 8'hFF, 8'h03, 0, 0, OP_INCR));
      ready_percent = 40;
      return_percent = 50;
      send_mixed(1500, 4, 8, 40, 10, 10);
      drain(40000);
      ready_percent = 100;
      probe_depths(0, 0, 0, 4, 4);

      // CASE SR2
      phase_name = "case SR2";
      shader_room = 3;
      return_percent = 30;
      send_mixed(600, 4, 8, 80, 10, 10);
      drain(40000);
      shader_room = 1000;
      probe_depths(3, 0, 0, 4, 4);
      $display("case SR2 passed: shader core with room for 3 quads holds only shade results");

      // A shader core with room for every tag holds all its returns until 128 late
      // quads are out, while early quads of other blocks keep flowing to random
      // back-pressure.
      phase_name = "case SR2 all tags";
      ready_percent = 50;
      hold_returns = 1;
      begin
        int shaded = board.shade_results;
        int early = board.early_results;
        for (int index = 0; index < 3 * TAGS / 2; index++) begin
          int slot = below(4);
          if (index % 3 == 2)
            send_one(quad(slot, below(16), 8 + below(8), flat(24'(below(32'h1000000))), 4'hF));
          else
            send_one(quad(slot, below(16), below(8), flat(24'(below(32'h1000000))), 4'hF, chance(30), 1));
        end
        wait_shaded(shaded + TAGS);
        while (board.early_results < early + TAGS / 2)
          @(falling);
        $display("case SR2: %0d late quads out with every return held, %0d early results through",
                 board.shade_results - shaded, board.early_results - early);
      end
      hold_returns = 0;
      ready_percent = 100;
      drain();
      $display("case SR2 passed: 128 late quads out and disp_ready never waited for a late result");
    endtask

    // RESETS

    // Traffic runs until stop is set, so that a reset can land anywhere.
    bit traffic_stop;

    task background_traffic(int late_percent);
      while (!traffic_stop) begin
        bit [127:0] words[$];
        if (!rst_level) begin
          @(falling);
          continue;
        end
        if (chance(5))
          words.push_back(depth_word(depth_value(1, chance(50) ? FUNC_LESS : FUNC_LEQUAL, 1)));
        for (int index = 0; index < 4; index++)
          words.push_back(mixed_quad(below(4), 8, late_percent, 10));
        send_words(words, 0, 20);
      end
    endtask

    task restart_after_reset();
      bit [127:0] words[4];
      words[0] = quad(below(4), below(16), below(16), flat(24'(below(32'h1000000))), 4'hF);
      words[1] = depth_word(depth_value(1, FUNC_LESS, 1));
      send_beat(4'b0011, words, 0, 1);
    endtask

    task test_reset();
      bit [127:0] words[$];

      // CORE RESET IN TRAFFIC (case DR8)
      phase_name = "core reset in traffic";
      set_state(depth_value(1, FUNC_LESS, 1), stencil_value(0, FUNC_ALWAYS, 0, 0, 0, 0, 0, 0));
      for (int round = 0; round < 8; round++) begin
        traffic_stop = 0;
        fork
          background_traffic(50);
        join_none
        idle(60 + below(300));
        core_reset();
        restart_after_reset();
        idle(40 + below(100));
        traffic_stop = 1;
        drain();
      end
      $display("case DR8: 8 core resets in traffic at random points of a cycle");

      // CASE DR6
      phase_name = "case DR6";
      begin
        int shaded = board.shade_results;
        int target;
        hold_returns = 1;
        for (int index = 0; index < 112; index++)
          words.push_back(quad(index % 4, below(16), below(16), flat(24'(below(32'h1000000))), 4'hF, chance(50), 1));
        send_words(words);
        wait_shaded(shaded + 100, 20000);
        $display("case DR6: %0d tags out when rst_n falls", shader_queue.size());
        core_reset();
        target = strays_accepted;
        for (int tag = 0; tag < TAGS; tag++)
          if (chance(50)) begin
            stray_tags.push_back(tag);
            target++;
          end
        hold_returns = 0;
        set_state(depth_value(1, FUNC_LESS, 1), stencil_value(0, FUNC_ALWAYS, 0, 0, 0, 0, 0, 0));
        while (strays_accepted < target)
          @(falling);
        send_mixed(300, 4, 8, 70, 10, 10);
        drain();
        probe_depths(0, 0, 0, 8, 2);
        $display("case DR6 passed: stray returns after the reset had no effect");
      end

      // SENSOR RESET IN TRAFFIC
      phase_name = "sensor reset in traffic";
      send_one(sensor_word(1, 8'h40, 10'd200));
      for (int round = 0; round < 3; round++) begin
        traffic_stop = 0;
        fork
          background_traffic(30);
        join_none
        idle(40 + below(200));
        sensor_reset();
        begin
          bit [127:0] words[4];
          words[0] = sensor_word(1, 8'h40, 10'd200);
          send_beat(4'b0001, words, 0, 1);
        end
        idle(60);
        traffic_stop = 1;
        drain();
      end

      // BOTH RESETS IN TRAFFIC
      phase_name = "both resets in traffic";
      for (int round = 0; round < 3; round++) begin
        traffic_stop = 0;
        fork
          background_traffic(50);
        join_none
        idle(60 + below(300));
        both_resets();
        restart_after_reset();
        idle(60);
        traffic_stop = 1;
        drain();
      end

      // TEST MODE RESET
      // Test mode bypasses both synchronizer stages, so shd_ready must rise two
      // edges sooner after rst_n than in function. Open clock gates load data
      // registers without their enables, so a reset in function mode follows
      // before any traffic.
      phase_name = "test mode reset";
      begin
        int edges[2];
        for (int mode = 1; mode >= 0; mode--) begin
          @(rising);
          #(quarter_ns / 2);
          rst_level = 0;
          board.reset();
          test_mode_level = mode;
          repeat (8) begin
            @(falling);
            if (rast_ready_seen !== 0 || shd_ready_seen !== 0)
              fail($sformatf("rast_ready or shd_ready high under rst_n with test_mode %0d", mode));
          end
          @(rising);
          #(quarter_ns / 2);
          rst_level = 1;
          edges[mode] = 0;
          while (shd_ready_seen !== 1) begin
            @(falling);
            edges[mode]++;
            if (edges[mode] > 16)
              fail($sformatf("shd_ready still low 16 edges after rst_n rose with test_mode %0d", mode));
          end
        end
        if (edges[0] != edges[1] + 2)
          fail($sformatf("shd_ready rose %0d edges after rst_n in test mode and %0d in function, not 2 sooner",
                         edges[1], edges[0]));
        $display("test mode: shd_ready rose %0d edges after rst_n, %0d in function", edges[1], edges[0]);
        restart_after_reset();
        send_mixed(200, 4, 8, 50, 10, 10);
        drain();
      end
      probe_depths(below(4), 0, 0, 8, 2);
    endtask

    // SENSOR

    // Each settings word flips the expected over-temperature flag, so its arrival is seen.
    task sensor_settings_check(int index, string what);
      bit on = index % 2;
      wait_flag(0, on, 3000.0, $sformatf("%s, step %0d", what, index));
    endtask

    task test_sensor();
      int words_before;
      realtime crossed;
      realtime risen;

      // TEMPERATURE RAMP
      phase_name = "temperature ramp";
      set_supply(8'hC0);
      set_temperature(560);
      send_one(sensor_word(1, 8'h40, 10'd600));
      idle(1200);
      if (over_temp_seen !== 0 || droop_seen !== 0)
        fail("throttle flag high below both thresholds");
      risen = 0;
      for (int code = 560; code <= 640; code++) begin
        set_temperature(code);
        if (code == 600)
          crossed = $realtime;
        repeat (40) begin
          @(falling);
          if (code < 600 && over_temp_seen !== 0)
            fail($sformatf("throttle_over_temp high at code %0d below threshold 600", code));
          if (over_temp_seen === 1 && risen == 0)
            risen = $realtime;
        end
      end
      if (risen == 0 || risen - crossed > 1000.0)
        fail("temperature ramp: throttle_over_temp not high within 1000 ns of the crossing");
      $display("throttle_over_temp high %0.0f ns after the code reached the threshold", risen - crossed);
      for (int code = 640; code >= 560; code--) begin
        set_temperature(code);
        repeat (2) begin
          @(sensor_falling);
          if (code >= 600 && over_temp_seen !== 1)
            fail($sformatf("throttle_over_temp low at code %0d above threshold 600", code));
        end
      end
      wait_flag(0, 0, 1000.0, "temperature ramp down");

      // DROOP AND CASE DR7
      phase_name = "case DR7";
      set_supply(8'h30);
      wait_flag(1, 1, 1000.0, "droop event");
      sensor_reset();
      wait_flag(1, 1, 3000.0, "droop after a sensor reset");
      sensor_rst_level = 0;
      #300;
      if (droop_seen !== 0)
        fail("case DR7: throttle_droop high through a sensor reset");
      sensor_rst_level = 1;
      wait_flag(1, 1, 3000.0, "droop after a long sensor reset");
      set_supply(8'hC0);
      wait_flag(1, 0, 1000.0, "droop end");
      $display("case DR7 passed: droop flag follows the sensor reset");

      // THRESHOLD BITS
      // Each bit of both thresholds is tested set and clear, with the input one step
      // on either side of the threshold.
      phase_name = "sensor thresholds";
      for (int step = 0; step < 20; step++) begin
        bit [9:0] temperature_threshold = (step < 10) ? 10'(1 << step) : ~10'(1 << (step - 10));
        bit [7:0] droop_threshold = (step % 16 < 8) ? 8'(1 << (step % 8)) : ~8'(1 << (step % 8));
        string what = $sformatf("thresholds %03h and %02h", temperature_threshold, droop_threshold);
        set_temperature(temperature_threshold - 1);
        set_supply(droop_threshold);
        send_one(sensor_word(1, droop_threshold, temperature_threshold));
        idle(330);
        if (over_temp_seen !== 0 || droop_seen !== 0)
          fail($sformatf("%s: throttle flag high one step below the temperature and at the droop threshold", what));
        set_temperature(temperature_threshold);
        set_supply(droop_threshold - 1);
        wait_flag(0, 1, 1000.0, what);
        wait_flag(1, 1, 1000.0, what);
      end
      set_supply(8'hC0);
      set_temperature(300);
      $display("sensor thresholds: every bit of both thresholds tested set and clear");

      // CASE SR1
      phase_name = "case SR1";
      core_reset();
      set_temperature(650);
      send_one(sensor_word(1, 8'h40, 10'd700));
      idle(20);
      sensor_reset();
      for (int code = 650; code <= 760; code += 5)
        set_temperature(code);
      wait_flag(0, 1, 3000.0, "case SR1: sensor reset after one settings word");
      $display("case SR1 passed: sensor enabled after a sensor reset that followed one settings word");

      // CASE DR9
      phase_name = "case DR9";
      set_temperature(800);
      sensor_rst_level = 0;
      #100;
      for (int step = 0; step < 2; step++) begin
        bit [127:0] words[$];
        int start = cycle;
        words_before = board.config_words;
        for (int index = 0; index < 6; index++)
          words.push_back(mixed_quad(below(4), 8, 0, 0));
        words.push_back(sensor_word(1, 8'h40, step ? 10'd900 : 10'd700));
        send_words(words);
        while (board.config_words == words_before) begin
          @(falling);
          if (cycle - start > 64)
            fail("case DR9: settings word stalled while the sensor domain is in reset");
        end
      end
      sensor_rst_level = 1;
      wait_flag(0, 0, 3000.0, "case DR9: held settings after the sensor reset");
      hold_flag(0, 0, 500.0, "case DR9: held settings after the sensor reset");

      // SENSOR RESET RELEASE AROUND A SETTINGS WORD
      for (int offset = -6; offset <= 6; offset++) begin
        int index = offset + 7;
        phase_name = $sformatf("case DR9 release at %0d", offset);
        sensor_rst_level = 0;
        repeat (2)
          @(sensor_rising);
        @(falling);
        if (offset < 0) begin
          idle(-offset);
          sensor_rst_level = 1;
          idle(6 + offset);
          send_one(sensor_word(1, 8'h40, (index % 2) ? 10'd700 : 10'd900));
        end else begin
          words_before = board.config_words;
          send_one(sensor_word(1, 8'h40, (index % 2) ? 10'd700 : 10'd900));
          while (board.config_words == words_before)
            @(falling);
          idle(offset);
          sensor_rst_level = 1;
        end
        sensor_settings_check(index, "sensor reset release around a settings word");
      end
      $display("case DR9 passed: settings words move during a sensor reset and land after it");

      // RESETS IN EACH CYCLE OF A SETTINGS TRANSFER
      for (int kind = 0; kind < 3; kind++)
        for (int offset = 0; offset < 150; offset += (kind == 2) ? 3 : 1) begin
          int index = offset + 1;
          phase_name = $sformatf("transfer reset %s at %0d",
                                 (kind == 0) ? "rst_n" : ((kind == 1) ? "sensor_rst_n" : "both"), offset);
          words_before = board.config_words;
          send_one(sensor_word(1, 8'h40, (index % 2) ? 10'd700 : 10'd900));
          while (board.config_words == words_before)
            @(falling);
          idle(offset);
          case (kind)
            0: core_reset();
            1: sensor_reset(0);
            default: both_resets();
          endcase
          if (kind != 1) begin
            hold_flag(0, 0, 20.0, "settings after rst_n");
            send_one(sensor_word(1, 8'h40, (index % 2) ? 10'd700 : 10'd900));
          end
          sensor_settings_check(index, phase_name);
        end
      $display("sensor settings transfer survived a reset in each of its first 150 cycles");
    endtask

    // IDLE LANES

    // A quad word that is never sent as a valid lane, so it takes no quad id. Its id
    // is one that no quad of the run uses before it, so a result made from it fails
    // the scoreboard.
    function bit [127:0] idle_quad(int slot, int x, int y, bit [23:0] z);
      bit [127:0] word = '0;
      word[Q_DEPTH_LSB +: 96] = flat(z);
      word[Q_COVER_LSB +: 4] = 4'hF;
      word[Q_SLOT_LSB +: 2] = slot;
      word[Q_X_LSB +: 4] = x;
      word[Q_Y_LSB +: 4] = y;
      word[Q_ID_LSB +: 8] = 8'hF0;
      return word;
    endfunction

    // Beat A has lanes 0 and 1 valid and a quad word on idle lane 2 that would
    // complete a pair with lane 1. Beat B follows at the next edge with lane 2 alone.
    // Both go straight to the driver, so they are taken at consecutive edges.
    task idle_partner_beats(bit [127:0] first[2], bit [127:0] idle_word, bit [127:0] later);
      beat_t beat;
      drain();
      beat.valid = 4'b0011;
      beat.gap = 0;
      beat.exact = 1;
      beat.data = {128'd0, idle_word, first[1], first[0]};
      beat_queue.push_back(beat);
      beat.valid = 4'b0100;
      beat.data = {128'd0, later, first[1], first[0]};
      beat_queue.push_back(beat);
      drain();
    endtask

    task test_idle_lanes();
      bit [127:0] first[2];
      bit [127:0] words[$];

      // QUAD ON THE LANE AFTER AN IDLE PARTNER
      phase_name = "idle partner quad";
      set_state(depth_value(1, FUNC_LESS, 1), stencil_value(0, FUNC_ALWAYS, 0, 0, 0, 0, 0, 0));
      drain();
      first[0] = quad(0, 8, 5, flat(24'hF00000), 4'hF);
      first[1] = quad(0, 2, 0, flat(24'hF00000), 4'hF);
      idle_partner_beats(first, idle_quad(0, 3, 0, 24'hF00000), quad(0, 11, 7, flat(24'h100000), 4'hF));
      send_one(quad(0, 11, 7, flat(24'h200000), 4'hF));
      drain();
      probe_depths(0, 2, 0, 2, 1);
      probe_depths(0, 11, 7, 1, 1);
      $display("idle lanes: quad after an idle partner lane tested at its own place");

      // STATE WORD ON THE LANE AFTER AN IDLE PARTNER
      // Every state number first holds a state with the test under change switched
      // off, so a slice that misses the new state passes what the others fail.
      for (int kind = 0; kind < 2; kind++) begin
        bit [127:0] change;
        phase_name = kind ? "stencil state" : "depth state";
        words.delete();
        for (int number = 0; number < STATES; number++)
          words.push_back(kind ? stencil_word(stencil_value(0, FUNC_ALWAYS, 0, 0, 0, 0, 0, 0))
                               : depth_word(depth_value(0, FUNC_NEVER, 0)));
        send_words(words);
        drain();
        change = kind ? stencil_word(stencil_value(1, FUNC_NEVER, 8'h00, 8'hFF, 8'h00, OP_KEEP, OP_KEEP, OP_KEEP))
                      : depth_word(depth_value(1, FUNC_LESS, 1));
        first[0] = quad(0, 8, 9 + kind, flat(24'hF00000), 4'hF);
        first[1] = quad(0, 4, 2 + 2 * kind, flat(24'hF00000), 4'hF);
        idle_partner_beats(first, idle_quad(0, 5, 2 + 2 * kind, 24'hF00000), change);

        // New state in every slice
        for (int slot = 0; slot < 4; slot++) begin
          words.delete();
          words.push_back(quad(slot, 6, 4 + kind, flat(24'h100000), 4'hF));
          send_words(words);
          drain();
          send_one(quad(slot, 6, 4 + kind, flat(24'h200000), 4'hF));
          drain();
        end
        $display("idle lanes: %s word after an idle partner lane applied by every slice", phase_name);
      end
      set_state(depth_value(1, FUNC_LESS, 1), stencil_value(0, FUNC_ALWAYS, 0, 0, 0, 0, 0, 0));
      for (int slot = 0; slot < 4; slot++)
        probe_depths(slot, 6, 4, 1, 2);
    endtask

    // LANE LENDING

    // Pairs of early quads of slot a on lanes 0 and 1 and of slot b on lanes 2 and
    // 3, one beat every cycle. Each slice tests one pair a cycle, so each makes two
    // results a cycle and the two lanes of the other slots carry the second ones.
    // The last case takes slots 0, 1 and 2 in turn.
    task test_lane_lending();
      real lowest = 100.0;
      string lowest_case;
      phase_name = "lane lending";
      set_state(depth_value(1, FUNC_LEQUAL, 1), stencil_value(0, FUNC_ALWAYS, 0, 0, 0, 0, 0, 0));
      drain();
      for (int pairing = 0; pairing < 7; pairing++) begin
        int first_slot[7] = '{0, 0, 0, 1, 1, 2, 0};
        int second_slot[7] = '{1, 2, 3, 2, 3, 3, 1};
        int position[4] = '{0, 0, 0, 0};
        longint base[4];
        int beats = 0;
        int count_start = -1;
        int window_start = cycle + 50;
        int window_end = window_start + 300;
        real figure;
        string what = (pairing < 6) ? $sformatf("slots %0d and %0d", first_slot[pairing], second_slot[pairing])
                                    : "slots 0, 1 and 2 in turn";
        bit [127:0] lanes[4];
        for (int slot = 0; slot < 4; slot++)
          base[slot] = 24'h200000 + below(24'hA00000);
        phase_name = {"lane lending ", what};
        while (cycle < window_end) begin
          int slots[2];
          slots[0] = (pairing < 6) ? first_slot[pairing] : beats % 3;
          slots[1] = (pairing < 6) ? second_slot[pairing] : (beats + 1) % 3;
          for (int pair = 0; pair < 2; pair++) begin
            int slot = slots[pair];
            int x = 2 * (position[slot] % 8);
            int y = (position[slot] / 8) % 16;
            for (int side = 0; side < 2; side++)
              lanes[2 * pair + side] = quad(slot, x + side, y, plane(base[slot], 24'h800, -1024, x + side, y, 24'h200),
                                            4'hF);
            position[slot]++;
          end
          send_beat(4'hF, lanes);
          beats++;
          if (count_start < 0 && cycle >= window_start) begin
            count_start = board.accepted_quads;
            window_start = cycle;
          end
        end
        figure = 4.0 * (board.accepted_quads - count_start) / (cycle - window_start);
        drain();
        $display("lane lending, %s: %0.2f samples per cycle", what, figure);
        if (figure < lowest) begin
          lowest = figure;
          lowest_case = what;
        end
      end
      $display("FIGURE samples_per_cycle_lent_lanes %0.2f", lowest);
      if (lowest < 15.95)
        fail($sformatf("lane lending: %0.2f samples per cycle with %s, one beat a cycle gives 16",
                       lowest, lowest_case));
    endtask

    // SENSOR RESET AGAINST SETTINGS WORDS

    // The settings give over-temperature at the model's temperature code for threshold
    // 0 and never for 1023, so the flag shows which settings the sensor domain ended with.
    function bit [127:0] flag_word(bit on);
      return sensor_word(1, 8'h00, on ? 10'd0 : 10'd1023);
    endfunction

    task wait_config_words(int count, string what, int limit = 4000);
      int start = cycle;
      while (board.config_words < count) begin
        @(falling);
        if (cycle - start > limit)
          fail($sformatf("%s: settings word not taken within %0d cycles", what, limit));
      end
    endtask

    task settle_flag(bit on, string what);
      wait_flag(0, on, 3000.0, what);
      hold_flag(0, on, 200.0, what);
    endtask

    task test_sensor_reset_words();
      int words_before;
      bit on = 0;
      set_temperature(300);
      set_supply(8'hC0);

      // RESET DURING A TRANSFER WITH A WORD WAITING
      // The second word waits behind the first word's transfer, and sensor_rst_n
      // falls at each of the 160 cycles after the first word is taken.
      for (int offset = 0; offset < 160; offset++) begin
        phase_name = $sformatf("sensor reset %0d cycles after a settings word", offset);
        on = !on;
        words_before = board.config_words;
        send_one(flag_word(!on));
        send_one(flag_word(on));
        wait_config_words(words_before + 1, phase_name);
        idle(offset);
        sensor_reset(0);
        wait_config_words(words_before + 2, phase_name);
        settle_flag(on, phase_name);
      end
      $display("sensor reset in each of the 160 cycles after a settings word, with a second word waiting");

      // WORDS TAKEN BEFORE THE FIRST EDGE UNDER RESET
      // sensor_rst_n falls just after a sensor_clk edge while a transfer is in
      // flight, and four words follow, in one beat or in four.
      for (int round = 0; round < 8; round++) begin
        bit [127:0] words[4];
        int early = 0;
        phase_name = $sformatf("settings words under sensor reset, round %0d", round);
        on = !on;
        words_before = board.config_words;
        send_one(flag_word(on));
        wait_config_words(words_before + 1, phase_name);
        idle(2 + round);
        @(sensor_rising);
        #(0.2 + 0.5 * round);
        sensor_rst_level = 0;
        words_before = board.config_words;
        for (int index = 0; index < 4; index++)
          words[index] = flag_word((index % 2 == 1) ? on : !on);
        if (round % 2 == 0)
          send_beat(4'b1111, words);
        else
          for (int index = 0; index < 4; index++) begin
            bit [127:0] single[4];
            single[0] = words[index];
            send_beat(4'b0001, single);
          end
        @(sensor_rising);
        early = board.config_words - words_before;
        @(sensor_rising);
        #(1.0 + 0.001 * below(17000));
        sensor_rst_level = 1;
        wait_config_words(words_before + 4, phase_name);
        settle_flag(on, phase_name);
        $display("round %0d: %0d of 4 settings words taken before the first sensor_clk edge under reset",
                 round, early);
        if (early == 0)
          fail("no settings word was taken before the first sensor_clk edge under reset");
      end
    endtask

    // RANDOM MIX

    task test_random();
      phase_name = "random";
      for (int round = 0; round < 100; round++) begin
        bit [127:0] words[$];
        ready_percent = chance(30) ? 50 + below(50) : 100;
        return_percent = 10 + below(80);
        discard_percent = below(100);
        if (chance(40))
          words.push_back(depth_word(depth_value(chance(90), 3'(below(8)), chance(80), chance(15),
                                                 24'(below(24'h400000)), 24'(24'hC00000 + below(24'h400000)))));
        if (chance(30))
          words.push_back(stencil_word(random_stencil_value(chance(60))));
        if (chance(15))
          words.push_back(clear_word(below(4), 24'(below(32'h1000000)), 8'(below(256))));
        for (int index = 0; index < 20 + below(60); index++)
          words.push_back(mixed_quad(below(4), 2 + below(14), below(80), below(30)));

        // Indices 4 to 255 carry random values and must change nothing.
        if (chance(25))
          words.insert(below(words.size()), config_word(8'(4 + below(252)), {random_word(), random_word()}));
        send_words(words, chance(20) ? below(3) : 0, below(30));
        if (chance(10))
          stray_returns(10);
      end
      ready_percent = 100;
      drain();
      for (int slot = 0; slot < 4; slot++)
        probe_depths(slot, 0, 0, 4, 2);
    endtask

  endclass

endpackage
