// S0 issue stage with entry selection, clear barrier, hazard check and SRAM read request.
module slice_issue
  import depth_pkg::*;
#(
  parameter int SAMPLES_PER_CYCLE = 4,
  localparam int GROUPS = (SAMPLES_PER_CYCLE == 8) ? 2 : 1,
  localparam int GROUP_LANES = (SAMPLES_PER_CYCLE == 2) ? 2 : 4,
  localparam int LANES = GROUPS * GROUP_LANES,
  localparam int SAMPLES = GROUPS * 4,
  localparam int ENTRY_BITS = ENTRY_W - 1,
  localparam int QUEUE_WIDTH = (SAMPLES_PER_CYCLE == 8) ? 2 * ENTRY_BITS + 1 : ENTRY_BITS,
  localparam int STATE_W = DEPTH_STATE_W + STENCIL_STATE_W,
  localparam int CREDIT_W = $clog2(RESULT_CREDITS + 1)
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           test_mode,

  // INPUT BUFFERS
  input  logic                           queue_valid,
  input  logic [QUEUE_WIDTH-1:0]         queue_data,
  output logic                           queue_pop,
  input  logic                           late_valid,
  input  logic [LATE_W-1:0]              late_data,
  output logic                           late_pop,

  // CREDITS, STATES AND CLEAR FLAGS
  input  logic [CREDIT_W-1:0]            credits,
  output logic [1:0]                     credit_consume,
  output logic                           state_write,
  output logic [1:0]                     state_write_number,
  output logic [STATE_W-1:0]             state_write_value,
  output logic                           clear_execute,
  output logic [DEPTH_W-1:0]             clear_depth_value,
  output logic [STENCIL_W-1:0]           clear_stencil_value,
  output logic [GROUPS-1:0][7:0]         quad_index,
  output logic [GROUPS-1:0]              quad_drop,
  input  logic [GROUPS-1:0]              quad_flag,
  output logic [5:0]                     block_index,
  output logic                           block_drop,
  input  logic                           block_flag,

  // SRAM READ
  output logic [3:0]                     depth_read_enable,
  output logic [6:0]                     depth_read_address,
  output logic                           summary_read_enable,
  output logic [5:0]                     summary_read_address,

  // OLDER STAGES
  input  logic                           s2_valid,
  input  logic [GROUPS-1:0]              s2_group_tested,
  input  logic [GROUPS-1:0][8:0]         s2_group_key,
  input  logic                           s3_valid,
  input  logic [GROUPS-1:0]              s3_group_tested,
  input  logic [GROUPS-1:0][8:0]         s3_group_key,
  input  logic                           w4_tested,
  input  logic [5:0]                     w4_block,

  // S1 REGISTER
  output logic                           s1_valid,
  output logic [GROUPS-1:0]              s1_group_valid,
  output logic [GROUPS-1:0]              s1_group_tested,
  output logic [GROUPS-1:0]              s1_group_bounded,
  output logic [GROUPS-1:0]              s1_group_late,
  output logic [GROUPS-1:0]              s1_group_result,
  output logic [GROUPS-1:0][8:0]         s1_group_key,
  output logic [GROUPS-1:0][7:0]         s1_group_id,
  output logic [GROUPS-1:0][TAG_W-1:0]   s1_group_tag,
  output logic [GROUPS-1:0][1:0]         s1_group_state,
  output logic [GROUPS-1:0][3:0]         s1_group_cover,
  output logic [GROUPS-1:0]              s1_group_flag,
  output logic [GROUPS-1:0][DEPTH_W-1:0] s1_group_zmin,
  output logic [GROUPS-1:0][DEPTH_W-1:0] s1_group_zmax,
  output logic [LANES-1:0][DEPTH_W-1:0]  s1_lane_z,
  output logic [LANES-1:0]               s1_lane_test,
  output logic [LANES-1:0][LANES-1:0]    s1_lane_order,
  output logic                           s1_block_flag,
  output logic [LANES-1:0]               s1_lane_forward1,    // S3 into S2, one copy per lane
  output logic [GROUPS-1:0]              s1_depth_forward2,   // S3 into S1
  output logic [GROUPS-1:0]              s1_depth_forward3,   // W4 into S1
  output logic                           s1_summary_forward1,
  output logic                           s1_summary_forward2,
  output logic                           s1_summary_forward3,
  output logic                           s1_summary_forward4
);

  // S0 REGISTER
  logic                              s0_valid;
  logic                              s0_late;
  logic [GROUPS-1:0]                 s0_group_valid;
  logic [GROUPS-1:0][ENTRY_BITS-1:0] s0_entry;
  logic                              s0_phase;             // second pass of a quad at 2 samples per cycle
  logic [GROUPS-1:0]                 s0_held_quad_flag;
  logic                              s0_held_block_flag;
  logic                              s0_clock;
  logic                              s0_done;

  // ENTRY SELECTION
  // A late entry goes first. At 8 samples per cycle a quad sits in the group
  // of its word half, so a single quad with odd x takes group 1.
  logic                              load;
  logic [ENTRY_BITS-1:0]             late_entry;
  logic [ENTRY_BITS-1:0]             chosen_entry;
  logic [GROUPS-1:0]                 next_group_valid;
  logic [GROUPS-1:0][ENTRY_BITS-1:0] next_entry;

  assign late_entry = {late_data[L_STATE_LSB +: 2],
                       late_data[L_TAG_LSB +: TAG_W],
                       CLASS_LATE,
                       late_data[L_ID_LSB +: 8],
                       late_data[L_Y_LSB +: 4],
                       late_data[L_X_LSB +: 4],
                       late_data[L_MASK_LSB +: 4],
                       late_data[L_DEPTH_LSB +: 4*DEPTH_W],
                       ENTRY_QUAD};

  assign late_pop = (~s0_valid | s0_done) & late_valid;
  assign queue_pop = (~s0_valid | s0_done) & ~late_valid & queue_valid;
  assign load = late_pop | queue_pop;
  assign chosen_entry = late_valid ? late_entry : queue_data[ENTRY_BITS-1:0];

  if (GROUPS == 2) begin : g_pair
    logic chosen_quad;
    logic odd;

    assign chosen_quad = late_valid | (queue_data[E_TYPE_LSB +: 2] == ENTRY_QUAD);
    assign odd = chosen_quad & chosen_entry[E_X_LSB];
    assign next_entry[0] = chosen_entry;
    assign next_entry[1] = (odd | late_valid) ? chosen_entry : queue_data[ENTRY_BITS +: ENTRY_BITS];
    assign next_group_valid[0] = ~odd;
    assign next_group_valid[1] = odd | (~late_valid & chosen_quad & queue_data[2*ENTRY_BITS]);
  end else begin : g_single
    assign next_entry[0] = chosen_entry;
    assign next_group_valid[0] = 1'b1;
  end

  // ENTRY DECODE
  logic [1:0]                 entry_type;
  logic                       is_quad;
  logic                       is_state;
  logic                       is_clear;
  logic                       phase_bit;
  logic [GROUPS-1:0]          group_quad;
  logic [GROUPS-1:0]          group_tested;
  logic [GROUPS-1:0]          group_bounded;
  logic [GROUPS-1:0][8:0]     group_key;
  logic [GROUPS-1:0][TAG_W-1:0] group_tag;
  logic [5:0]                 block;
  logic                       slot_tested;
  logic                       slot_bounded;

  assign entry_type = s0_entry[0][E_TYPE_LSB +: 2];
  assign is_quad = s0_late | (entry_type == ENTRY_QUAD);
  assign is_state = ~s0_late & (entry_type == ENTRY_STATE);
  assign is_clear = ~s0_late & (entry_type == ENTRY_CLEAR);
  assign phase_bit = (SAMPLES_PER_CYCLE == 2) & s0_phase;

  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    logic [1:0] class_code;
    logic       early;

    assign class_code = s0_entry[group][E_CLASS_LSB +: 2];
    assign early = ~s0_late & (class_code == CLASS_EARLY);
    assign group_quad[group] = is_quad & s0_group_valid[group];
    assign group_tested[group] = group_quad[group] & (s0_late | early);
    assign group_bounded[group] = group_quad[group] & ~s0_late & (class_code == CLASS_BOUNDED);
    assign group_key[group] = {phase_bit, s0_entry[group][E_Y_LSB +: 4], s0_entry[group][E_X_LSB +: 4]};
    assign group_tag[group] = early ? '0 : s0_entry[group][E_TAG_LSB +: TAG_W];
    assign quad_index[group] = group_key[group][7:0];
  end

  // Group 0 always holds entry 0, which is valid and shares the word with entry 1.
  assign block = {group_key[0][7:5], group_key[0][3:1]};
  assign slot_tested = |group_tested;
  assign slot_bounded = |group_bounded;

  // ADVANCE
  // A tested quad at 2 samples per cycle passes twice, samples 0 and 1 then
  // 2 and 3. Its credit and clear flags are taken on the first pass.
  logic       two_pass;
  logic       first_pass;
  logic       last_pass;
  logic [1:0] result_count;
  logic       pipeline_empty;
  logic       advance;
  logic       issue;

  always_comb begin
    result_count = 2'd0;
    for (int group = 0; group < GROUPS; group++) begin
      result_count = result_count + {1'b0, group_quad[group]};
    end
  end

  assign two_pass = (SAMPLES_PER_CYCLE == 2) & slot_tested;
  assign first_pass = ~s0_phase;
  assign last_pass = ~two_pass | s0_phase;
  assign pipeline_empty = ~s1_valid & ~s2_valid & ~s3_valid;
  assign credit_consume = (advance & first_pass) ? result_count : 2'd0;
  assign advance = s0_valid & (~first_pass | (credits >= CREDIT_W'(result_count))) & (~is_clear | pipeline_empty);
  assign s0_done = advance & last_pass;
  assign issue = advance & is_quad;

  // STATE AND CLEAR ENTRIES
  assign state_write = advance & is_state;
  assign state_write_number = s0_entry[0][E_STATE_NUMBER_LSB +: 2];
  assign state_write_value = s0_entry[0][E_DEPTH_STATE_LSB +: STATE_W];
  assign clear_execute = advance & is_clear;
  assign clear_depth_value = s0_entry[0][E_CLEAR_DEPTH_LSB +: DEPTH_W];
  assign clear_stencil_value = s0_entry[0][E_CLEAR_STENCIL_LSB +: STENCIL_W];

  // CLEAR FLAGS
  // A tested quad drops its flags when it issues and then always writes its
  // whole half and the block summary. Younger quads of the same word reach
  // those values by forwarding until the write has landed.
  logic [GROUPS-1:0] flag_now;
  logic              block_flag_now;

  assign flag_now = first_pass ? quad_flag : s0_held_quad_flag;
  assign block_flag_now = first_pass ? block_flag : s0_held_block_flag;
  assign quad_drop = {GROUPS{advance & first_pass}} & group_tested;
  assign block_drop = advance & first_pass & slot_tested;
  assign block_index = block;

  // SAMPLE ORDER AND CULL RANGE
  logic [SAMPLES-1:0][DEPTH_W-1:0] sample_z;
  logic [SAMPLES-1:0]              sample_cover;
  logic [SAMPLES-1:0][SAMPLES-1:0] order;
  logic [GROUPS-1:0][DEPTH_W-1:0]  group_zmin;
  logic [GROUPS-1:0][DEPTH_W-1:0]  group_zmax;

  for (genvar sample = 0; sample < SAMPLES; sample++) begin : g_sample
    assign sample_z[sample] = s0_entry[sample / 4][E_DEPTH_LSB + DEPTH_W * (sample % 4) +: DEPTH_W];
    assign sample_cover[sample] = s0_entry[sample / 4][E_COVER_LSB + sample % 4];
  end

  always_comb begin
    order = '0;
    for (int first = 0; first < SAMPLES; first++) begin
      for (int second = first + 1; second < SAMPLES; second++) begin
        order[first][second] = sample_z[first] <= sample_z[second];
      end
    end
  end

  for (genvar group = 0; group < GROUPS; group++) begin : g_range
    always_comb begin
      logic min_pick;
      logic max_pick;

      group_zmin[group] = '0;
      group_zmax[group] = '0;
      for (int sample = 4 * group; sample < 4 * group + 4; sample++) begin
        min_pick = sample_cover[sample];
        max_pick = sample_cover[sample];
        for (int other = 4 * group; other < 4 * group + 4; other++) begin
          if (other > sample) begin
            min_pick = min_pick & (~sample_cover[other] | order[sample][other]);
            max_pick = max_pick & (~sample_cover[other] | ~order[sample][other]);
          end else if (other < sample) begin
            min_pick = min_pick & (~sample_cover[other] | ~order[other][sample]);
            max_pick = max_pick & (~sample_cover[other] | order[other][sample]);
          end
        end
        group_zmin[group] = group_zmin[group] | ({DEPTH_W{min_pick}} & sample_z[sample]);
        group_zmax[group] = group_zmax[group] | ({DEPTH_W{max_pick}} & sample_z[sample]);
      end
    end
  end

  // LANES
  logic [LANES-1:0][DEPTH_W-1:0] lane_z;
  logic [LANES-1:0]              lane_test;
  logic [LANES-1:0][LANES-1:0]   lane_order;

  if (SAMPLES_PER_CYCLE == 2) begin : g_half_lanes
    for (genvar lane = 0; lane < 2; lane++) begin : g_lane
      assign lane_z[lane] = s0_phase ? sample_z[lane + 2] : sample_z[lane];
      assign lane_test[lane] = group_tested[0] & (s0_phase ? sample_cover[lane + 2] : sample_cover[lane]);
    end
    assign lane_order = {2'b00, s0_phase ? order[2][3] : order[0][1], 1'b0};
  end else begin : g_full_lanes
    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      assign lane_z[lane] = sample_z[lane];
      assign lane_test[lane] = group_tested[lane / 4] & sample_cover[lane];
    end
    assign lane_order = order;
  end

  // HAZARD CHECK
  // The forward number is the issue distance to the older quad. At 1 its
  // result is taken from S3 into S2, at 2 from S3 into S1 and at 3 from the
  // write register W4 into S1. At 4 the depth SRAM read already returns it,
  // but the summary is written one cycle later and comes from W5. A lane
  // takes the distance 1 forward only when the older quad tests it or writes
  // its whole half, since any other lane keeps the value that this quad reads
  // anyway. That also gives every lane its own select register.
  logic [GROUPS-1:0] depth_forward1;
  logic [GROUPS-1:0] depth_forward2;
  logic [GROUPS-1:0] depth_forward3;
  logic [5:0]        s1_block;
  logic [5:0]        s2_block;
  logic [5:0]        s3_block;

  for (genvar group = 0; group < GROUPS; group++) begin : g_hazard
    assign depth_forward1[group] = s1_valid & s1_group_tested[group] & (s1_group_key[group] == group_key[group]);
    assign depth_forward2[group] = s2_valid & s2_group_tested[group] & (s2_group_key[group] == group_key[group]);
    assign depth_forward3[group] = s3_valid & s3_group_tested[group] & (s3_group_key[group] == group_key[group]);
  end

  assign s1_block = {s1_group_key[0][7:5], s1_group_key[0][3:1]};
  assign s2_block = {s2_group_key[0][7:5], s2_group_key[0][3:1]};
  assign s3_block = {s3_group_key[0][7:5], s3_group_key[0][3:1]};

  // SRAM READ
  for (genvar macro = 0; macro < 4; macro++) begin : g_read
    if (SAMPLES_PER_CYCLE == 2) begin : g_half
      assign depth_read_enable[macro] = issue & slot_tested & ((macro >= 2) == s0_phase);
    end else begin : g_full
      assign depth_read_enable[macro] = issue & slot_tested;
    end
  end

  assign depth_read_address = group_key[0][7:1];
  assign summary_read_enable = issue & (slot_tested | slot_bounded);
  assign summary_read_address = block;

  // S0 CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s0_valid <= 1'b0;
      s0_phase <= 1'b0;
      s0_held_quad_flag <= '0;
      s0_held_block_flag <= 1'b0;
    end else begin
      s0_valid <= load | (s0_valid & ~s0_done);
      s0_phase <= s0_phase ? ~advance : (advance & two_pass);
      if (advance & first_pass) begin
        s0_held_quad_flag <= quad_flag;
        s0_held_block_flag <= block_flag;
      end
    end
  end

  // S0 DATA
  clock_gate u_s0_gate (
    .clk         (clk),
    .enable      (load | ~rst_n),
    .test_enable (test_mode),
    .gated_clk   (s0_clock)
  );

  always_ff @(posedge s0_clock) begin
    if (!rst_n) begin
      s0_late <= 1'b0;
      s0_group_valid <= '0;
      s0_entry <= '0;
    end else begin
      s0_late <= late_valid;
      s0_group_valid <= next_group_valid;
      s0_entry <= next_entry;
    end
  end

  // S1 REGISTER
  logic s1_clock;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= issue;
    end
  end

  clock_gate u_s1_gate (
    .clk         (clk),
    .enable      (issue | ~rst_n),
    .test_enable (test_mode),
    .gated_clk   (s1_clock)
  );

  always_ff @(posedge s1_clock) begin
    if (!rst_n) begin
      s1_group_valid <= '0;
      s1_group_tested <= '0;
      s1_group_bounded <= '0;
      s1_group_late <= '0;
      s1_group_result <= '0;
      s1_group_key <= '0;
      s1_group_id <= '0;
      s1_group_tag <= '0;
      s1_group_state <= '0;
      s1_group_cover <= '0;
      s1_group_flag <= '0;
      s1_group_zmin <= '0;
      s1_group_zmax <= '0;
      s1_lane_z <= '0;
      s1_lane_test <= '0;
      s1_lane_order <= '0;
      s1_block_flag <= 1'b0;
      s1_lane_forward1 <= '0;
      s1_depth_forward2 <= '0;
      s1_depth_forward3 <= '0;
      s1_summary_forward1 <= 1'b0;
      s1_summary_forward2 <= 1'b0;
      s1_summary_forward3 <= 1'b0;
      s1_summary_forward4 <= 1'b0;
    end else begin
      s1_group_valid <= group_quad;
      s1_group_tested <= group_tested;
      s1_group_bounded <= group_bounded;
      s1_group_late <= {GROUPS{s0_late}} & group_quad;
      s1_group_result <= group_quad & ~{GROUPS{two_pass & ~s0_phase}};
      s1_group_key <= group_key;
      for (int group = 0; group < GROUPS; group++) begin
        s1_group_id[group] <= s0_entry[group][E_ID_LSB +: 8];
        s1_group_state[group] <= s0_entry[group][E_STATE_LSB +: 2];
        s1_group_cover[group] <= s0_entry[group][E_COVER_LSB +: 4];
      end
      s1_group_tag <= group_tag;
      s1_group_flag <= flag_now;
      s1_group_zmin <= group_zmin;
      s1_group_zmax <= group_zmax;
      s1_lane_z <= lane_z;
      s1_lane_test <= lane_test;
      s1_lane_order <= lane_order;
      s1_block_flag <= block_flag_now;
      for (int lane = 0; lane < LANES; lane++) begin
        s1_lane_forward1[lane] <= depth_forward1[lane / GROUP_LANES] & (s1_lane_test[lane] | s1_group_flag[lane / GROUP_LANES]);
      end
      s1_depth_forward2 <= depth_forward2;
      s1_depth_forward3 <= depth_forward3;
      s1_summary_forward1 <= s1_valid & (|s1_group_tested) & (s1_block == block);
      s1_summary_forward2 <= s2_valid & (|s2_group_tested) & (s2_block == block);
      s1_summary_forward3 <= s3_valid & (|s3_group_tested) & (s3_block == block);
      s1_summary_forward4 <= w4_tested & (w4_block == block);
    end
  end

endmodule
