package depth_model_pkg;

  import depth_pkg::*;

  // DECODED STATE
  typedef struct {
    bit depth_test;
    bit [2:0] depth_func;
    bit depth_write;
    bit bounds_test;
    bit [23:0] bounds_min;
    bit [23:0] bounds_max;
    bit stencil_test;
    bit [2:0] stencil_func;
    bit [7:0] reference;
    bit [7:0] read_mask;
    bit [7:0] write_mask;
    bit [2:0] fail_op;
    bit [2:0] depth_fail_op;
    bit [2:0] pass_op;
  } state_t;

  // SHADER RETURN DECIDED AT GENERATION
  typedef struct {
    bit [95:0] depth;
    bit [3:0] coverage;
    bit depth_written;
  } shading_t;

  // EXPECTED OUTCOME OF ONE QUAD
  typedef struct {
    bit [1:0] state_number;
    bit may_be_early;                     // writes_depth and may_discard clear
    bit may_be_bounded;                   // flags and state allow the summary test
    bit culls;                            // summary test fails, if it is made
    bit [3:0] early_mask;
    bit [3:0] late_mask;
  } outcome_t;

  function automatic bit compare(bit [2:0] func, int unsigned left, int unsigned right);
    case (func)
      FUNC_NEVER: return 1'b0;
      FUNC_LESS: return left < right;
      FUNC_EQUAL: return left == right;
      FUNC_LEQUAL: return left <= right;
      FUNC_GREATER: return left > right;
      FUNC_NOTEQUAL: return left != right;
      FUNC_GEQUAL: return left >= right;
      default: return 1'b1;
    endcase
  endfunction

  function automatic bit [7:0] stencil_op(bit [2:0] op, bit [7:0] value, bit [7:0] reference);
    case (op)
      OP_KEEP: return value;
      OP_ZERO: return 8'h00;
      OP_REPLACE: return reference;
      OP_INCR: return (value == 8'hFF) ? value : value + 8'd1;
      OP_DECR: return (value == 8'h00) ? value : value - 8'd1;
      OP_INVERT: return ~value;
      OP_INCR_WRAP: return value + 8'd1;
      default: return value - 8'd1;
    endcase
  endfunction

  function automatic state_t decode_state(bit [53:0] depth_value, bit [36:0] stencil_value);
    state_t state;
    state.depth_test = depth_value[DS_TEST_ENABLE];
    state.depth_func = depth_value[DS_FUNC_LSB +: 3];
    state.depth_write = depth_value[DS_WRITE_ENABLE];
    state.bounds_test = depth_value[DS_BOUNDS_ENABLE];
    state.bounds_min = depth_value[DS_BOUNDS_MIN_LSB +: 24];
    state.bounds_max = depth_value[DS_BOUNDS_MAX_LSB +: 24];
    state.stencil_test = stencil_value[SS_TEST_ENABLE];
    state.stencil_func = stencil_value[SS_FUNC_LSB +: 3];
    state.reference = stencil_value[SS_REF_LSB +: 8];
    state.read_mask = stencil_value[SS_READ_MASK_LSB +: 8];
    state.write_mask = stencil_value[SS_WRITE_MASK_LSB +: 8];
    state.fail_op = stencil_value[SS_FAIL_OP_LSB +: 3];
    state.depth_fail_op = stencil_value[SS_DEPTH_FAIL_OP_LSB +: 3];
    state.pass_op = stencil_value[SS_PASS_OP_LSB +: 3];
    return state;
  endfunction

  function automatic int block_of(bit [3:0] x, bit [3:0] y);
    return 8 * (y >> 1) + (x >> 1);
  endfunction

  class depth_model;

    bit [23:0] depth[SLOTS][256][4];      // slot, quad (16y + x), sample
    bit [7:0] stencil[SLOTS][256][4];
    bit [23:0] block_min[SLOTS][BLOCKS];
    bit [23:0] block_max[SLOTS][BLOCKS];
    bit [53:0] depth_value[STATES];
    bit [36:0] stencil_value[STATES];
    int current;

    function new();
      reset();
    endfunction

    // RESET AND CLEAR
    function void reset();
      for (int slot = 0; slot < SLOTS; slot++)
        clear_slot(slot, RESET_CLEAR_DEPTH, RESET_CLEAR_STENCIL);
      for (int number = 0; number < STATES; number++) begin
        depth_value[number] = '0;
        stencil_value[number] = '0;
      end
      current = 0;
    endfunction

    function void clear_slot(int slot, bit [23:0] clear_depth, bit [7:0] clear_stencil);
      for (int quad = 0; quad < 256; quad++)
        for (int sample = 0; sample < 4; sample++) begin
          depth[slot][quad][sample] = clear_depth;
          stencil[slot][quad][sample] = clear_stencil;
        end
      for (int block = 0; block < BLOCKS; block++) begin
        block_min[slot][block] = clear_depth;
        block_max[slot][block] = clear_depth;
      end
    endfunction

    // CONFIGURATION WORDS
    // Returns the register index so that the caller can follow sensor words.
    function int configure(bit [127:0] word);
      bit [7:0] index = word[C_INDEX_LSB +: 8];
      bit [63:0] value = word[63:0];
      int next = (current + 1) % STATES;
      case (index)
        REG_DEPTH_STATE: begin
          depth_value[next] = value[DEPTH_STATE_W-1:0];
          stencil_value[next] = stencil_value[current];
          current = next;
        end
        REG_STENCIL_STATE: begin
          depth_value[next] = depth_value[current];
          stencil_value[next] = value[STENCIL_STATE_W-1:0];
          current = next;
        end
        REG_TILE_CLEAR:
          clear_slot(value[TC_SLOT_LSB +: 2], value[TC_DEPTH_LSB +: 24], value[TC_STENCIL_LSB +: 8]);
        default: ;
      endcase
      return index;
    endfunction

    function state_t current_state();
      return decode_state(depth_value[current], stencil_value[current]);
    endfunction

    // SUMMARY TEST
    function bit summary_culls(bit [127:0] word, state_t state);
      bit [3:0] coverage = word[Q_COVER_LSB +: 4];
      int slot = word[Q_SLOT_LSB +: 2];
      int block = block_of(word[Q_X_LSB +: 4], word[Q_Y_LSB +: 4]);
      int unsigned low = 32'hFFFFFFFF;
      int unsigned high = 0;
      if (coverage == 4'b0000)
        return 1'b1;
      for (int sample = 0; sample < 4; sample++)
        if (coverage[sample]) begin
          int unsigned z = word[24*sample +: 24];
          if (z < low) low = z;
          if (z > high) high = z;
        end
      case (state.depth_func)
        FUNC_LESS: return low >= block_max[slot][block];
        FUNC_LEQUAL: return low > block_max[slot][block];
        FUNC_GREATER: return high <= block_min[slot][block];
        FUNC_GEQUAL: return high < block_min[slot][block];
        default: return 1'b0;
      endcase
    endfunction

    // SAMPLE TESTS
    // Tests the samples in mask with depths z and applies every update.
    function bit [3:0] test(int slot, int quad, bit [95:0] z, bit [3:0] mask, state_t state);
      bit [3:0] passed = '0;
      int block = block_of(quad % 16, quad / 16);
      for (int sample = 0; sample < 4; sample++) begin
        bit [23:0] stored = depth[slot][quad][sample];
        bit [7:0] held = stencil[slot][quad][sample];
        bit [23:0] incoming = z[24*sample +: 24];
        bit stencil_pass;
        bit depth_pass;
        bit [2:0] op;
        if (!mask[sample])
          continue;
        if (state.bounds_test && (stored < state.bounds_min || stored > state.bounds_max))
          continue;
        stencil_pass = !state.stencil_test ||
                       compare(state.stencil_func, state.reference & state.read_mask, held & state.read_mask);
        depth_pass = !state.depth_test || compare(state.depth_func, incoming, stored);
        if (state.stencil_test) begin
          op = !stencil_pass ? state.fail_op : (!depth_pass ? state.depth_fail_op : state.pass_op);
          stencil[slot][quad][sample] = (held & ~state.write_mask) |
                                        (stencil_op(op, held, state.reference) & state.write_mask);
        end
        if (state.depth_test && state.depth_write && stencil_pass && depth_pass) begin
          depth[slot][quad][sample] = incoming;
          if (incoming < block_min[slot][block]) block_min[slot][block] = incoming;
          if (incoming > block_max[slot][block]) block_max[slot][block] = incoming;
        end
        passed[sample] = stencil_pass && depth_pass;
      end
      return passed;
    endfunction

    // QUAD IN ARRIVAL ORDER
    // Early and late tests are the same test when the shading leaves depth and
    // coverage alone, so one pass serves every classification the block allows.
    function outcome_t process_quad(bit [127:0] word, shading_t shading);
      outcome_t outcome;
      state_t state = current_state();
      int slot = word[Q_SLOT_LSB +: 2];
      int quad = 16 * word[Q_Y_LSB +: 4] + word[Q_X_LSB +: 4];
      bit [3:0] coverage = word[Q_COVER_LSB +: 4];
      bit writes_depth = word[Q_WRITES_DEPTH];
      bit may_discard = word[Q_MAY_DISCARD];
      bit bounded = word[Q_DEPTH_BOUNDED];
      bit greater = word[Q_BOUND_GREATER];
      bit [95:0] late_depth = shading.depth_written ? shading.depth : word[95:0];
      bit stencil_writes = state.stencil_test && state.write_mask != 8'h00;
      bit direction_ok = ((state.depth_func == FUNC_LESS || state.depth_func == FUNC_LEQUAL) && greater) ||
                         ((state.depth_func == FUNC_GREATER || state.depth_func == FUNC_GEQUAL) && !greater);

      outcome.state_number = current;
      outcome.may_be_early = !writes_depth && !may_discard;
      outcome.may_be_bounded = writes_depth && bounded && state.depth_test && direction_ok && !stencil_writes;
      outcome.culls = outcome.may_be_bounded ? summary_culls(word, state) : 1'b0;
      if (outcome.may_be_early) begin
        outcome.early_mask = test(slot, quad, word[95:0], coverage, state);
        outcome.late_mask = outcome.early_mask;
      end else begin
        outcome.early_mask = '0;
        outcome.late_mask = test(slot, quad, late_depth, coverage & shading.coverage, state);
      end
      return outcome;
    endfunction

    // STORED VALUES FOR PROBES
    function bit [95:0] stored_depths(int slot, int x, int y);
      bit [95:0] value;
      for (int sample = 0; sample < 4; sample++)
        value[24*sample +: 24] = depth[slot][16*y + x][sample];
      return value;
    endfunction

    function bit [7:0] stored_stencil(int slot, int x, int y, int sample);
      return stencil[slot][16*y + x][sample];
    endfunction

  endclass

endpackage
