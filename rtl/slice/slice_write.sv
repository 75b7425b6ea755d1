// S3 write stage: SRAM writes, summary merge and cull, write registers for forwarding and result output register.
module slice_write
  import depth_pkg::*;
#(
  parameter int SAMPLES_PER_CYCLE = 4,
  localparam int GROUPS = (SAMPLES_PER_CYCLE == 8) ? 2 : 1,
  localparam int GROUP_LANES = (SAMPLES_PER_CYCLE == 2) ? 2 : 4,
  localparam int LANES = GROUPS * GROUP_LANES
) (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            test_mode,

  // S3 REGISTER
  input  logic                            s3_valid,
  input  logic [GROUPS-1:0][8:0]          s3_group_key,
  input  logic [GROUPS-1:0]               s3_group_full,
  input  logic [GROUPS-1:0]               s3_group_result,
  input  logic [GROUPS-1:0]               s3_group_tested,
  input  logic [GROUPS-1:0][RESULT_W-1:0] s3_group_result_word,
  input  logic [GROUPS-1:0][3:0]          s3_group_cull_mode,
  input  logic [GROUPS-1:0]               s3_group_cull_empty,
  input  logic [GROUPS-1:0][DEPTH_W-1:0]  s3_group_zmin,
  input  logic [GROUPS-1:0][DEPTH_W-1:0]  s3_group_zmax,
  input  logic [LANES-1:0][31:0]          s3_lane_value,
  input  logic [LANES-1:0]                s3_lane_depth_write,
  input  logic [LANES-1:0][STENCIL_W-1:0] s3_lane_stencil_mask,
  input  logic [LANES-1:0][LANES-1:0]     s3_lane_order,
  input  logic [2*DEPTH_W-1:0]            s3_summary,
  input  logic                            s3_summary_write,
  output logic [2*DEPTH_W-1:0]            s3_merged,

  // SRAM WRITE
  output logic [3:0]                      depth_write_enable,
  output logic [6:0]                      depth_write_address,
  output logic [3:0][63:0]                depth_write_data,
  output logic [3:0][63:0]                depth_write_mask,
  output logic                            summary_write_enable,
  output logic [5:0]                      summary_write_address,
  output logic [63:0]                     summary_write_data,
  output logic [63:0]                     summary_write_mask,

  // WRITE REGISTERS
  output logic [LANES-1:0][31:0]          w4_lane_value,
  output logic                            w4_tested,
  output logic [5:0]                      w4_block,
  output logic [2*DEPTH_W-1:0]            w4_summary,
  output logic [2*DEPTH_W-1:0]            w5_summary,

  // RESULTS
  output logic [1:0]                      out_valid,
  output logic [2*RESULT_W-1:0]           out_data
);

  logic half;

  assign half = s3_group_key[0][0];

  // LANE MASKS
  // A quad that was flagged as cleared writes every bit of its half.
  logic [LANES-1:0][31:0] lane_mask;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    localparam int GROUP = lane / GROUP_LANES;

    assign lane_mask[lane] = s3_group_full[GROUP] ? '1 : {s3_lane_stencil_mask[lane], {DEPTH_W{s3_lane_depth_write[lane]}}};
  end

  // DEPTH MACROS
  for (genvar macro = 0; macro < 4; macro++) begin : g_macro
    if (SAMPLES_PER_CYCLE == 8) begin : g_pair
      assign depth_write_data[macro] = {s3_lane_value[macro + 4], s3_lane_value[macro]};
      assign depth_write_mask[macro] = {lane_mask[macro + 4], lane_mask[macro]};
    end else if (SAMPLES_PER_CYCLE == 4) begin : g_quad
      assign depth_write_data[macro] = {s3_lane_value[macro], s3_lane_value[macro]};
      assign depth_write_mask[macro] = half ? {lane_mask[macro], 32'h0} : {32'h0, lane_mask[macro]};
    end else begin : g_half
      localparam int LANE = macro % 2;
      logic active;

      assign active = (macro >= 2) == s3_group_key[0][8];
      assign depth_write_data[macro] = {s3_lane_value[LANE], s3_lane_value[LANE]};
      assign depth_write_mask[macro] = ~active ? '0 : half ? {lane_mask[LANE], 32'h0} : {32'h0, lane_mask[LANE]};
    end

    assign depth_write_enable[macro] = s3_valid & (|depth_write_mask[macro]);
  end

  assign depth_write_address = s3_group_key[0][7:1];

  // SUMMARY MERGE
  logic [DEPTH_W-1:0] merged_min;
  logic [DEPTH_W-1:0] merged_max;
  logic [LANES-1:0][DEPTH_W-1:0] lane_depth;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_depth
    assign lane_depth[lane] = s3_lane_value[lane][DEPTH_W-1:0];
  end

  summary_merge #(
    .LANES (LANES)
  ) u_merge (
    .current_min (s3_summary[2*DEPTH_W-1:DEPTH_W]),
    .current_max (s3_summary[DEPTH_W-1:0]),
    .depth       (lane_depth),
    .write       (s3_lane_depth_write),
    .order       (s3_lane_order),
    .merged_min  (merged_min),
    .merged_max  (merged_max)
  );

  assign s3_merged = {merged_min, merged_max};

  // CULL
  logic [GROUPS-1:0][RESULT_W-1:0] result_word;

  for (genvar group = 0; group < GROUPS; group++) begin : g_cull
    logic zmin_above;
    logic zmin_equal;
    logic zmax_below;
    logic zmax_equal;
    logic culled;

    assign zmin_above = s3_group_zmin[group] > s3_summary[DEPTH_W-1:0];
    assign zmin_equal = s3_group_zmin[group] == s3_summary[DEPTH_W-1:0];
    assign zmax_below = s3_group_zmax[group] < s3_summary[2*DEPTH_W-1:DEPTH_W];
    assign zmax_equal = s3_group_zmax[group] == s3_summary[2*DEPTH_W-1:DEPTH_W];
    assign culled = s3_group_cull_empty[group]
                  | (s3_group_cull_mode[group][0] & (zmin_above | zmin_equal))
                  | (s3_group_cull_mode[group][1] & zmin_above)
                  | (s3_group_cull_mode[group][2] & (zmax_below | zmax_equal))
                  | (s3_group_cull_mode[group][3] & zmax_below);

    always_comb begin
      result_word[group] = s3_group_result_word[group];
      if (culled) begin
        result_word[group][R_KIND_LSB +: 2] = KIND_CULLED;
        result_word[group][R_MASK_LSB +: 4] = 4'b0000;
      end
    end
  end

  // WRITE REGISTERS
  // The summary is written one cycle after S3, from W4, and W5 keeps it for
  // the younger quad whose SRAM read was made at that write.
  logic w4_clock;
  logic w5_clock;
  logic w4_summary_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w4_tested <= 1'b0;
      w4_summary_write <= 1'b0;
    end else begin
      w4_tested <= s3_valid & (|s3_group_tested);
      w4_summary_write <= s3_valid & s3_summary_write;
    end
  end

  clock_gate u_w4_gate (
    .clk         (clk),
    .enable      (s3_valid | ~rst_n),
    .test_enable (test_mode),
    .gated_clk   (w4_clock)
  );

  always_ff @(posedge w4_clock) begin
    if (!rst_n) begin
      w4_lane_value <= '0;
      w4_block <= '0;
      w4_summary <= '0;
    end else begin
      w4_lane_value <= s3_lane_value;
      w4_block <= {s3_group_key[0][7:5], s3_group_key[0][3:1]};
      w4_summary <= s3_merged;
    end
  end

  clock_gate u_w5_gate (
    .clk         (clk),
    .enable      (w4_tested | ~rst_n),
    .test_enable (test_mode),
    .gated_clk   (w5_clock)
  );

  always_ff @(posedge w5_clock) begin
    if (!rst_n) begin
      w5_summary <= '0;
    end else begin
      w5_summary <= w4_summary;
    end
  end

  // SUMMARY MACRO
  assign summary_write_enable = w4_summary_write;
  assign summary_write_address = w4_block;
  assign summary_write_data = {16'h0000, w4_summary};
  assign summary_write_mask = {16'h0000, {2*DEPTH_W{1'b1}}};

  // OUTPUT REGISTER
  // Result 0 is always the older quad of the slot.
  logic [GROUPS-1:0]     result_valid;
  logic [1:0]            next_valid;
  logic [2*RESULT_W-1:0] next_data;
  logic                  out_clock;

  assign result_valid = {GROUPS{s3_valid}} & s3_group_result;

  if (GROUPS == 2) begin : g_pair_out
    assign next_valid = {&result_valid, |result_valid};
    assign next_data = {result_word[1], result_valid[0] ? result_word[0] : result_word[1]};
  end else begin : g_single_out
    assign next_valid = {1'b0, result_valid[0]};
    assign next_data = {{RESULT_W{1'b0}}, result_word[0]};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 2'b00;
    end else begin
      out_valid <= next_valid;
    end
  end

  clock_gate u_out_gate (
    .clk         (clk),
    .enable      ((|result_valid) | ~rst_n),
    .test_enable (test_mode),
    .gated_clk   (out_clock)
  );

  always_ff @(posedge out_clock) begin
    if (!rst_n) begin
      out_data <= '0;
    end else begin
      out_data <= next_data;
    end
  end

endmodule
