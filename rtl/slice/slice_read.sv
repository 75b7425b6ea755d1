// S1 read stage: SRAM data with clear value and forwarding, registered before use.
module slice_read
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

  // S1 REGISTER
  input  logic                           s1_valid,
  input  logic [GROUPS-1:0]              s1_group_valid,
  input  logic [GROUPS-1:0]              s1_group_tested,
  input  logic [GROUPS-1:0]              s1_group_bounded,
  input  logic [GROUPS-1:0]              s1_group_late,
  input  logic [GROUPS-1:0]              s1_group_result,
  input  logic [GROUPS-1:0][8:0]         s1_group_key,
  input  logic [GROUPS-1:0][7:0]         s1_group_id,
  input  logic [GROUPS-1:0][TAG_W-1:0]   s1_group_tag,
  input  logic [GROUPS-1:0][1:0]         s1_group_state,
  input  logic [GROUPS-1:0][3:0]         s1_group_cover,
  input  logic [GROUPS-1:0]              s1_group_flag,
  input  logic [GROUPS-1:0][DEPTH_W-1:0] s1_group_zmin,
  input  logic [GROUPS-1:0][DEPTH_W-1:0] s1_group_zmax,
  input  logic [LANES-1:0][DEPTH_W-1:0]  s1_lane_z,
  input  logic [LANES-1:0]               s1_lane_test,
  input  logic [LANES-1:0][LANES-1:0]    s1_lane_order,
  input  logic                           s1_block_flag,
  input  logic [LANES-1:0]               s1_lane_forward1,
  input  logic [GROUPS-1:0]              s1_depth_forward2,
  input  logic [GROUPS-1:0]              s1_depth_forward3,
  input  logic                           s1_summary_forward1,
  input  logic                           s1_summary_forward2,
  input  logic                           s1_summary_forward3,
  input  logic                           s1_summary_forward4,

  // SRAM DATA, FORWARD SOURCES AND STATES
  input  logic [3:0][63:0]               depth_read_data,
  input  logic [2*DEPTH_W-1:0]           summary_read_data,
  input  logic [LANES-1:0][31:0]         s3_lane_value,
  input  logic [LANES-1:0][31:0]         w4_lane_value,
  input  logic [2*DEPTH_W-1:0]           s3_merged,
  input  logic [2*DEPTH_W-1:0]           w4_summary,
  input  logic [2*DEPTH_W-1:0]           w5_summary,
  input  logic [DEPTH_W-1:0]             clear_depth,
  input  logic [STENCIL_W-1:0]           clear_stencil,
  output logic [GROUPS-1:0][1:0]         state_read_number,
  input  logic [GROUPS-1:0][STATE_W-1:0] state_read_value,

  // S2 REGISTER
  output logic                           s2_valid,
  output logic [GROUPS-1:0]              s2_group_valid,
  output logic [GROUPS-1:0]              s2_group_tested,
  output logic [GROUPS-1:0]              s2_group_bounded,
  output logic [GROUPS-1:0]              s2_group_late,
  output logic [GROUPS-1:0]              s2_group_result,
  output logic [GROUPS-1:0][8:0]         s2_group_key,
  output logic [GROUPS-1:0][7:0]         s2_group_id,
  output logic [GROUPS-1:0][TAG_W-1:0]   s2_group_tag,
  output logic [GROUPS-1:0][STATE_W-1:0] s2_group_state,
  output logic [GROUPS-1:0][3:0]         s2_group_cover,
  output logic [GROUPS-1:0]              s2_group_flag,
  output logic [GROUPS-1:0][DEPTH_W-1:0] s2_group_zmin,
  output logic [GROUPS-1:0][DEPTH_W-1:0] s2_group_zmax,
  output logic [LANES-1:0][DEPTH_W-1:0]  s2_lane_z,
  output logic [LANES-1:0]               s2_lane_test,
  output logic [LANES-1:0][LANES-1:0]    s2_lane_order,
  output logic [LANES-1:0][31:0]         s2_lane_value,
  output logic                           s2_block_flag,
  output logic [2*DEPTH_W-1:0]           s2_summary,
  output logic [LANES-1:0]               s2_lane_forward1,
  output logic                           s2_summary_forward1
);

  logic half;

  assign half = s1_group_key[0][0];
  assign state_read_number = s1_group_state;

  // DEPTH AND STENCIL
  // The forward and clear selects come from registers, so the SRAM data
  // only pass the half select and one priority mux before the register.
  logic [LANES-1:0][31:0] lane_value;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    localparam int GROUP = lane / GROUP_LANES;
    localparam int SAMPLE = lane % GROUP_LANES;
    logic [63:0] word;
    logic [31:0] stored;

    if (SAMPLES_PER_CYCLE == 8) begin : g_pair
      assign word = depth_read_data[SAMPLE];
      assign stored = word[32 * GROUP +: 32];
    end else if (SAMPLES_PER_CYCLE == 4) begin : g_quad
      assign word = depth_read_data[SAMPLE];
      assign stored = half ? word[63:32] : word[31:0];
    end else begin : g_half
      assign word = s1_group_key[0][8] ? depth_read_data[SAMPLE + 2] : depth_read_data[SAMPLE];
      assign stored = half ? word[63:32] : word[31:0];
    end

    always_comb begin
      if (s1_depth_forward2[GROUP]) begin
        lane_value[lane] = s3_lane_value[lane];
      end else if (s1_depth_forward3[GROUP]) begin
        lane_value[lane] = w4_lane_value[lane];
      end else if (s1_group_flag[GROUP]) begin
        lane_value[lane] = {clear_stencil, clear_depth};
      end else begin
        lane_value[lane] = stored;
      end
    end
  end

  // BLOCK SUMMARY
  logic [2*DEPTH_W-1:0] summary;

  always_comb begin
    if (s1_summary_forward2) begin
      summary = s3_merged;
    end else if (s1_summary_forward3) begin
      summary = w4_summary;
    end else if (s1_summary_forward4) begin
      summary = w5_summary;
    end else if (s1_block_flag) begin
      summary = {clear_depth, clear_depth};
    end else begin
      summary = summary_read_data;
    end
  end

  // S2 REGISTER
  logic s2_clock;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  clock_gate u_s2_gate (
    .clk         (clk),
    .enable      (s1_valid | ~rst_n),
    .test_enable (test_mode),
    .gated_clk   (s2_clock)
  );

  always_ff @(posedge s2_clock) begin
    if (!rst_n) begin
      s2_group_valid <= '0;
      s2_group_tested <= '0;
      s2_group_bounded <= '0;
      s2_group_late <= '0;
      s2_group_result <= '0;
      s2_group_key <= '0;
      s2_group_id <= '0;
      s2_group_tag <= '0;
      s2_group_state <= '0;
      s2_group_cover <= '0;
      s2_group_flag <= '0;
      s2_group_zmin <= '0;
      s2_group_zmax <= '0;
      s2_lane_z <= '0;
      s2_lane_test <= '0;
      s2_lane_order <= '0;
      s2_lane_value <= '0;
      s2_block_flag <= 1'b0;
      s2_summary <= '0;
      s2_lane_forward1 <= '0;
      s2_summary_forward1 <= 1'b0;
    end else begin
      s2_group_valid <= s1_group_valid;
      s2_group_tested <= s1_group_tested;
      s2_group_bounded <= s1_group_bounded;
      s2_group_late <= s1_group_late;
      s2_group_result <= s1_group_result;
      s2_group_key <= s1_group_key;
      s2_group_id <= s1_group_id;
      s2_group_tag <= s1_group_tag;
      s2_group_state <= state_read_value;
      s2_group_cover <= s1_group_cover;
      s2_group_flag <= s1_group_flag;
      s2_group_zmin <= s1_group_zmin;
      s2_group_zmax <= s1_group_zmax;
      s2_lane_z <= s1_lane_z;
      s2_lane_test <= s1_lane_test;
      s2_lane_order <= s1_lane_order;
      s2_lane_value <= lane_value;
      s2_block_flag <= s1_block_flag;
      s2_summary <= summary;
      s2_lane_forward1 <= s1_lane_forward1;
      s2_summary_forward1 <= s1_summary_forward1;
    end
  end

endmodule
