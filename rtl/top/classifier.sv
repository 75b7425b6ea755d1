// Quad classification, tag allocation and the writes of each beat into the slot queues.
module classifier
  import depth_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,

  // beat register
  input  logic                       beat_valid,
  input  logic [3:0]                 beat_lanes,
  input  logic [4*QUAD_W-1:0]        beat_data,
  input  logic [4*32-1:0]            beat_block_row,
  input  logic [4*8-1:0]             beat_block_column,
  output logic                       beat_release,

  // late counts
  input  logic [SLOTS*BLOCKS-1:0]    block_busy,
  input  logic                       pending_valid,
  input  logic [1:0]                 pending_slot,
  input  logic [5:0]                 pending_block,
  output logic                       increment_valid,
  output logic [1:0]                 increment_slot,
  output logic [5:0]                 increment_block,
  output logic [SLOTS-1:0]           slot_busy,

  // configuration
  output logic                       config_valid,
  output logic [QUAD_W-1:0]          config_word,
  output logic [SLOTS-1:0]           queue_space,
  input  logic                       config_done,
  input  logic [SLOTS-1:0]           config_queues,
  input  logic [ENTRY_W-1:0]         config_entry,
  input  logic [1:0]                 state_number,
  input  logic [DEPTH_STATE_W-1:0]   depth_state,
  input  logic [STENCIL_STATE_W-1:0] stencil_state,

  // slot queues
  input  logic [4*SLOTS-1:0]         bank_idle,
  input  logic [4*SLOTS-1:0]         bank_head,
  input  logic [4*SLOTS-1:0]         bank_next,
  input  logic [2*SLOTS-1:0]         in_ready,
  output logic [3:0]                 write_lanes,
  output logic [3:0]                 write_valid,
  output logic [4*SLOTS-1:0]         write_queues,
  output logic [4*ENTRY_W-1:0]       write_entry,

  // reorder allocation
  input  logic                       alloc_ready,
  input  logic                       depth_write_busy,
  input  logic [TAG_W-1:0]           alloc_tag,
  output logic                       alloc_valid,
  output logic [QUAD_W-1:0]          alloc_quad,
  output logic [1:0]                 alloc_class,
  output logic [3:0]                 alloc_lane,
  output logic [1:0]                 alloc_state
);

  logic [3:0] done_q;

  logic [QUAD_W-1:0] word [4];
  logic [3:0] remaining;
  logic [3:0] is_config;
  logic [3:0] first;
  logic [3:0] window;
  logic [3:0] shader_flags;
  logic [3:0] lookup_busy;
  logic [3:0] busy;
  logic [3:0] counted;
  logic [3:0] bounded;
  logic [3:0] blocked;
  logic [3:0] processed;
  logic [3:0] eligible;                 // processed if the queues have space
  logic [3:0] first_counted;
  logic [3:0] lane_done;
  logic [3:0] config_lane;
  logic [7:0] count_index [4];
  logic [1:0] lane_slot [4];
  logic [1:0] lane_class [4];
  logic [7:0] pending_index;
  logic space_ok;
  logic bounds_state_ok;
  logic [2:0] depth_func;
  logic stencil_writes;

  // LANE FIELDS
  for (genvar lane = 0; lane < 4; lane++) begin : g_fields
    assign word[lane] = beat_data[QUAD_W*lane +: QUAD_W];
    assign remaining[lane] = beat_valid && beat_lanes[lane] && !done_q[lane];
    assign is_config[lane] = word[lane][Q_KIND];
    assign lane_slot[lane] = word[lane][Q_SLOT_LSB +: 2];
    assign count_index[lane] = {word[lane][Q_SLOT_LSB +: 2], word[lane][Q_Y_LSB + 1 +: 3], word[lane][Q_X_LSB + 1 +: 3]};
    assign shader_flags[lane] = word[lane][Q_WRITES_DEPTH] || word[lane][Q_MAY_DISCARD];
  end

  // LANE ORDER
  // Quads are taken in one cycle up to the first configuration word, which
  // is then taken alone once it is the oldest remaining lane.
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      first[lane] = remaining[lane];
      window[lane] = remaining[lane] && !is_config[lane];
      for (int older = 0; older < lane; older++) begin
        if (remaining[older]) begin
          first[lane] = 1'b0;
        end
        if (remaining[older] && is_config[older]) begin
          window[lane] = 1'b0;
        end
      end
    end
  end

  assign config_lane = first & is_config;
  assign config_valid = |config_lane;

  always_comb begin
    config_word = '0;
    for (int lane = 0; lane < 4; lane++) begin
      config_word = config_word | ({QUAD_W{config_lane[lane]}} & word[lane]);
    end
  end

  // COUNT LOOKUP
  // The row and column selects come one-hot from the beat register, so the
  // lookup is a shallow AND-OR tree instead of a mux tree behind the index.
  assign pending_index = {pending_slot, pending_block};

  for (genvar lane = 0; lane < 4; lane++) begin : g_lookup
    logic [7:0] column_busy;

    for (genvar column = 0; column < 8; column++) begin : g_column
      logic [31:0] column_blocks;

      for (genvar row = 0; row < 32; row++) begin : g_row
        assign column_blocks[row] = block_busy[8*row + column];
      end

      assign column_busy[column] = |(column_blocks & beat_block_row[32*lane +: 32]);
    end

    assign lookup_busy[lane] = |(column_busy & beat_block_column[8*lane +: 8])
                            || (pending_valid && pending_index == count_index[lane]);
  end

  // An older quad of the beat in the same block makes the block busy only
  // through its own shader flags, because a quad made late by the count
  // shares that count with every younger quad of its block.
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      busy[lane] = lookup_busy[lane];
      for (int older = 0; older < lane; older++) begin
        if (window[older] && shader_flags[older] && count_index[older] == count_index[lane]) begin
          busy[lane] = 1'b1;
        end
      end
    end
  end

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      slot_busy[slot] = (|block_busy[BLOCKS*slot +: BLOCKS]) || (pending_valid && pending_slot == 2'(slot));
    end
  end

  // CLASSIFICATION
  assign depth_func = depth_state[DS_FUNC_LSB +: 3];
  assign stencil_writes = stencil_state[SS_TEST_ENABLE] && stencil_state[SS_WRITE_MASK_LSB +: 8] != 8'd0;
  assign bounds_state_ok = depth_state[DS_TEST_ENABLE] && !stencil_writes;

  for (genvar lane = 0; lane < 4; lane++) begin : g_class
    logic toward_greater;
    logic toward_less;

    assign toward_greater = (depth_func == FUNC_LESS || depth_func == FUNC_LEQUAL) && word[lane][Q_BOUND_GREATER];
    assign toward_less = (depth_func == FUNC_GREATER || depth_func == FUNC_GEQUAL) && !word[lane][Q_BOUND_GREATER];
    assign bounded[lane] = bounds_state_ok
                        && word[lane][Q_WRITES_DEPTH]
                        && word[lane][Q_DEPTH_BOUNDED]
                        && (toward_greater || toward_less)
                        && !busy[lane];
    assign counted[lane] = window[lane] && (shader_flags[lane] || busy[lane]);

    always_comb begin
      if (!counted[lane]) begin
        lane_class[lane] = CLASS_EARLY;
      end else if (bounded[lane]) begin
        lane_class[lane] = CLASS_BOUNDED;
      end else begin
        lane_class[lane] = CLASS_LATE;
      end
    end
  end

  // QUEUE SPACE
  // Lane i of a beat always lands in bank i of its queue. Every quad of the
  // window needs its bank before any quad is written, so a beat split at a
  // late quad holds its later banks a little early.
  // in_ready of the slices arrives late, so each slot first works out from
  // registers whether its banks are free now, once entry 0 is taken, or once
  // a pair is taken, and in_ready picks one of the three at the end.
  always_comb begin
    logic [SLOTS-1:0] free_now;
    logic [SLOTS-1:0] free_first;
    logic [SLOTS-1:0] free_pair;
    logic [SLOTS-1:0] slot_ok;

    for (int slot = 0; slot < SLOTS; slot++) begin
      free_now[slot] = 1'b1;
      free_first[slot] = 1'b1;
      free_pair[slot] = 1'b1;
      for (int lane = 0; lane < 4; lane++) begin
        if ((window[lane] && lane_slot[lane] == 2'(slot)) || config_lane[lane]) begin
          free_now[slot] = free_now[slot] && bank_idle[4*slot + lane];
          free_first[slot] = free_first[slot] && (bank_idle[4*slot + lane] || bank_head[4*slot + lane]);
          free_pair[slot] = free_pair[slot] && (bank_idle[4*slot + lane] || bank_head[4*slot + lane] || bank_next[4*slot + lane]);
        end
      end
      slot_ok[slot] = free_now[slot]
                   || (in_ready[2*slot] && free_first[slot])
                   || (in_ready[2*slot] && in_ready[2*slot+1] && free_pair[slot]);
    end

    space_ok = &slot_ok;
    queue_space = slot_ok;
  end

  // LANES TAKEN
  // At most one late or bounded quad is taken a cycle, since each takes a tag.
  // A quad that stores its interpolated depths also waits for a cycle in
  // which no return writes depth.
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      blocked[lane] = counted[lane] && (!alloc_ready || (depth_write_busy && !word[lane][Q_WRITES_DEPTH]));
      for (int older = 0; older < lane; older++) begin
        if (counted[older] && counted[lane]) begin
          blocked[lane] = 1'b1;
        end
      end
    end
  end

  // Queue space depends on what the slices take in this cycle and arrives
  // late, so it is applied after the rest of the lane logic.
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      eligible[lane] = window[lane];
      for (int older = 0; older <= lane; older++) begin
        if (blocked[older]) begin
          eligible[lane] = 1'b0;
        end
      end
    end
  end

  assign processed = eligible & {4{space_ok}};

  assign lane_done = processed | (config_lane & {4{config_done}});
  // A configuration word is taken alone, so the late queue space terms
  // enter the release at its last gate.
  assign beat_release = config_valid ? config_done && remaining == config_lane
                                     : space_ok && (remaining & ~eligible) == 4'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_q <= 4'd0;
    end else if (beat_release) begin
      done_q <= 4'd0;
    end else begin
      done_q <= done_q | lane_done;
    end
  end

  // ALLOCATION
  // Only the oldest counted lane can allocate, so the allocation fields are
  // selected by it alone and alloc_valid qualifies them.
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      first_counted[lane] = counted[lane];
      for (int older = 0; older < lane; older++) begin
        if (counted[older]) begin
          first_counted[lane] = 1'b0;
        end
      end
    end
  end

  always_comb begin
    alloc_quad = '0;
    alloc_class = '0;
    increment_slot = '0;
    increment_block = '0;
    for (int lane = 0; lane < 4; lane++) begin
      if (first_counted[lane]) begin
        alloc_quad = alloc_quad | word[lane];
        alloc_class = alloc_class | lane_class[lane];
        increment_slot = increment_slot | count_index[lane][7:6];
        increment_block = increment_block | count_index[lane][5:0];
      end
    end
  end

  assign alloc_lane = first_counted;
  assign alloc_valid = space_ok && (|(counted & eligible));
  assign alloc_state = state_number;
  assign increment_valid = alloc_valid;

  // QUEUE WRITES
  assign write_lanes = remaining;
  assign write_valid = lane_done;

  for (genvar lane = 0; lane < 4; lane++) begin : g_write
    logic [ENTRY_W-1:0] quad_entry;
    logic [SLOTS-1:0] quad_queue;
    logic [SLOTS-1:0] lane_queues;

    always_comb begin
      quad_entry = '0;
      quad_entry[E_TYPE_LSB +: 2] = ENTRY_QUAD;
      quad_entry[E_DEPTH_LSB +: 100] = word[lane][Q_DEPTH_LSB +: 100];
      quad_entry[E_X_LSB +: 16] = word[lane][Q_X_LSB +: 16];
      quad_entry[E_CLASS_LSB +: 2] = lane_class[lane];
      quad_entry[E_TAG_LSB +: TAG_W] = counted[lane] ? alloc_tag : '0;
      quad_entry[E_STATE_LSB +: 2] = state_number;
    end

    assign quad_queue = SLOTS'(1) << lane_slot[lane];

    assign write_entry[ENTRY_W*lane +: ENTRY_W] = is_config[lane] ? config_entry : quad_entry;

    // A lane without a word selects no queue, whatever data it holds.
    always_comb begin
      if (!remaining[lane]) begin
        lane_queues = '0;
      end else if (is_config[lane]) begin
        lane_queues = config_lane[lane] ? config_queues : '0;
      end else begin
        lane_queues = quad_queue;
      end
    end

    assign write_queues[4*lane +: 4] = lane_queues;
  end

endmodule
