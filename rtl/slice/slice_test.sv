// S2 test stage: sample tests with stencil and depth updates, and the block summary seen by each quad.
module slice_test
  import depth_pkg::*;
#(
  parameter int SAMPLES_PER_CYCLE = 4,
  localparam int GROUPS = (SAMPLES_PER_CYCLE == 8) ? 2 : 1,
  localparam int GROUP_LANES = (SAMPLES_PER_CYCLE == 2) ? 2 : 4,
  localparam int LANES = GROUPS * GROUP_LANES,
  localparam int STATE_W = DEPTH_STATE_W + STENCIL_STATE_W
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           test_mode,

  // S2 REGISTER
  input  logic                           s2_valid,
  input  logic [GROUPS-1:0]              s2_group_valid,
  input  logic [GROUPS-1:0]              s2_group_tested,
  input  logic [GROUPS-1:0]              s2_group_bounded,
  input  logic [GROUPS-1:0]              s2_group_late,
  input  logic [GROUPS-1:0]              s2_group_result,
  input  logic [GROUPS-1:0][8:0]         s2_group_key,
  input  logic [GROUPS-1:0][7:0]         s2_group_id,
  input  logic [GROUPS-1:0][TAG_W-1:0]   s2_group_tag,
  input  logic [GROUPS-1:0][STATE_W-1:0] s2_group_state,
  input  logic [GROUPS-1:0][3:0]         s2_group_cover,
  input  logic [GROUPS-1:0]              s2_group_flag,
  input  logic [GROUPS-1:0][DEPTH_W-1:0] s2_group_zmin,
  input  logic [GROUPS-1:0][DEPTH_W-1:0] s2_group_zmax,
  input  logic [LANES-1:0][DEPTH_W-1:0]  s2_lane_z,
  input  logic [LANES-1:0]               s2_lane_test,
  input  logic [LANES-1:0][LANES-1:0]    s2_lane_order,
  input  logic [LANES-1:0][31:0]         s2_lane_value,
  input  logic                           s2_block_flag,
  input  logic [2*DEPTH_W-1:0]           s2_summary,
  input  logic [LANES-1:0]               s2_lane_forward1,
  input  logic                           s2_summary_forward1,
  input  logic [2*DEPTH_W-1:0]           s3_merged,

  // S3 REGISTER
  output logic                           s3_valid,
  output logic [GROUPS-1:0]              s3_group_tested,
  output logic [GROUPS-1:0][8:0]         s3_group_key,
  output logic [GROUPS-1:0]              s3_group_full,
  output logic [GROUPS-1:0]              s3_group_result,
  output logic [GROUPS-1:0][RESULT_W-1:0] s3_group_result_word,
  output logic [GROUPS-1:0][3:0]         s3_group_pass,
  output logic [GROUPS-1:0][3:0]         s3_group_cull_mode,
  output logic [GROUPS-1:0]              s3_group_cull_empty,
  output logic [GROUPS-1:0][DEPTH_W-1:0] s3_group_zmin,
  output logic [GROUPS-1:0][DEPTH_W-1:0] s3_group_zmax,
  output logic [LANES-1:0][31:0]         s3_lane_value,
  output logic [LANES-1:0]               s3_lane_depth_write,
  output logic [LANES-1:0][STENCIL_W-1:0] s3_lane_stencil_mask,
  output logic [LANES-1:0][LANES-1:0]    s3_lane_order,
  output logic [2*DEPTH_W-1:0]           s3_summary,
  output logic                           s3_summary_write
);

  // SAMPLE LANES
  logic [LANES-1:0]                lane_pass;
  logic [LANES-1:0]                lane_depth_write;
  logic [LANES-1:0][STENCIL_W-1:0] lane_stencil_mask;
  logic [LANES-1:0][31:0]          lane_value;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    localparam int GROUP = lane / GROUP_LANES;
    logic [31:0]          current;
    logic [DEPTH_W-1:0]   new_depth;
    logic [STENCIL_W-1:0] new_stencil;

    // Distance 1 forward from the quad now writing in S3. Every lane has its
    // own copy of the select register to keep its fanout low.
    assign current = s2_lane_forward1[lane] ? s3_lane_value[lane] : s2_lane_value[lane];

    sample_test u_sample (
      .state          (s2_group_state[GROUP]),
      .test           (s2_lane_test[lane]),
      .stored_depth   (current[DEPTH_W-1:0]),
      .stored_stencil (current[31:DEPTH_W]),
      .depth          (s2_lane_z[lane]),
      .pass           (lane_pass[lane]),
      .depth_write    (lane_depth_write[lane]),
      .new_depth      (new_depth),
      .stencil_mask   (lane_stencil_mask[lane]),
      .new_stencil    (new_stencil)
    );

    assign lane_value[lane] = {new_stencil, new_depth};
  end

  // BLOCK SUMMARY
  // Every quad takes the summary that it sees into S3, where its own depth
  // writes are merged and its cull test is made. The merged summary of the
  // quad in S3 comes back through the mux below for the next quad of the
  // same block, so that loop is this mux and the compares of the merge.
  logic [2*DEPTH_W-1:0] summary_current;
  logic                 summary_write;

  assign summary_current = s2_summary_forward1 ? s3_merged : s2_summary;
  assign summary_write = (|s2_group_tested) & ((|lane_depth_write) | s2_block_flag);

  // RESULTS
  // The word is made as if the quad were not culled, and S3 turns it into a
  // culled result.
  logic [GROUPS-1:0][RESULT_W-1:0] result_word;
  logic [GROUPS-1:0][3:0]          group_pass;
  logic [GROUPS-1:0][3:0]          cull_mode;
  logic [GROUPS-1:0]               cull_empty;

  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    logic [2:0] func;
    logic       bounded;
    logic [3:0] lane_mask;
    logic [1:0] kind;
    logic [3:0] mask;

    assign func = s2_group_state[group][DS_FUNC_LSB +: 3];
    assign bounded = s2_group_bounded[group] & s2_group_state[group][DS_TEST_ENABLE];

    // Cull on LESS, LEQUAL, GREATER, GEQUAL
    assign cull_mode[group] = {bounded & (func == FUNC_GEQUAL),
                               bounded & (func == FUNC_GREATER),
                               bounded & (func == FUNC_LEQUAL),
                               bounded & (func == FUNC_LESS)};
    assign cull_empty[group] = s2_group_bounded[group] & (s2_group_cover[group] == 4'b0000);

    // At 2 samples per cycle the second pass adds the mask of the first,
    // which is in S3 at that moment.
    if (SAMPLES_PER_CYCLE == 2) begin : g_half
      assign lane_mask = s2_group_key[0][8] ? {lane_pass, s3_group_pass[group][1:0]} : {2'b00, lane_pass};
    end else begin : g_full
      assign lane_mask = lane_pass[4 * group +: 4];
    end

    always_comb begin
      if (s2_group_tested[group]) begin
        kind = s2_group_late[group] ? KIND_LATE : KIND_EARLY;
        mask = lane_mask;
      end else begin
        kind = KIND_SHADE;
        mask = s2_group_cover[group];
      end
    end

    // The slot field is left 0, because every slice is built the same and the
    // top fills in the number of the slice that made the result.
    assign result_word[group] = {1'b0,
                                 2'b00,
                                 s2_group_key[group][7:4],
                                 s2_group_key[group][3:0],
                                 s2_group_tag[group],
                                 mask,
                                 kind,
                                 s2_group_id[group]};
    assign group_pass[group] = lane_mask;
  end

  // S3 REGISTER
  logic s3_clock;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
    end
  end

  clock_gate u_s3_gate (
    .clk         (clk),
    .enable      (s2_valid | ~rst_n),
    .test_enable (test_mode),
    .gated_clk   (s3_clock)
  );

  always_ff @(posedge s3_clock) begin
    if (!rst_n) begin
      s3_group_tested <= '0;
      s3_group_key <= '0;
      s3_group_full <= '0;
      s3_group_result <= '0;
      s3_group_result_word <= '0;
      s3_group_pass <= '0;
      s3_group_cull_mode <= '0;
      s3_group_cull_empty <= '0;
      s3_group_zmin <= '0;
      s3_group_zmax <= '0;
      s3_lane_value <= '0;
      s3_lane_depth_write <= '0;
      s3_lane_stencil_mask <= '0;
      s3_lane_order <= '0;
      s3_summary <= '0;
      s3_summary_write <= 1'b0;
    end else begin
      s3_group_tested <= s2_group_tested;
      s3_group_key <= s2_group_key;
      s3_group_full <= s2_group_tested & s2_group_flag;
      s3_group_result <= s2_group_result & s2_group_valid;
      s3_group_result_word <= result_word;
      s3_group_pass <= group_pass;
      s3_group_cull_mode <= cull_mode;
      s3_group_cull_empty <= cull_empty;
      s3_group_zmin <= s2_group_zmin;
      s3_group_zmax <= s2_group_zmax;
      s3_lane_value <= lane_value;
      s3_lane_depth_write <= lane_depth_write;
      s3_lane_stencil_mask <= lane_stencil_mask;
      s3_lane_order <= s2_lane_order;
      s3_summary <= summary_current;
      s3_summary_write <= summary_write;
    end
  end

endmodule
