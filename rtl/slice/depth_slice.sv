// Slice partition: depth and stencil test pipeline of one resident tile with its SRAMs.
module depth_slice
  import depth_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic                      test_mode,
  input  logic [SLICE_CHAINS-1:0]   scan_in,
  output logic [SLICE_CHAINS-1:0]   scan_out,
  input  logic [1:0]                in_valid,
  input  logic [2*ENTRY_W-1:0]      in_data,
  output logic [1:0]                in_ready,
  input  logic                      late_valid,
  input  logic [LATE_W-1:0]         late_data,
  output logic                      late_ready,
  output logic [1:0]                out_valid,
  output logic [2*RESULT_W-1:0]     out_data,
  input  logic [1:0]                out_credit
);

  localparam int SAMPLES_PER_CYCLE = 8;
  localparam int GROUPS = (SAMPLES_PER_CYCLE == 8) ? 2 : 1;
  localparam int LANES = SAMPLES_PER_CYCLE;
  localparam int ENTRY_BITS = ENTRY_W - 1;
  localparam int QUEUE_WIDTH = (SAMPLES_PER_CYCLE == 8) ? 2 * ENTRY_BITS + 1 : ENTRY_BITS;
  localparam int STATE_W = DEPTH_STATE_W + STENCIL_STATE_W;
  localparam int CREDIT_W = $clog2(RESULT_CREDITS + 1);

  // Scan chains are stitched after synthesis.
  assign scan_out = '0;

  // INPUT
  logic                   queue_valid;
  logic [QUEUE_WIDTH-1:0] queue_data;
  logic                   queue_pop;
  logic                   late_head_valid;
  logic [LATE_W-1:0]      late_head_data;
  logic                   late_pop;

  slice_input #(
    .SAMPLES_PER_CYCLE (SAMPLES_PER_CYCLE)
  ) u_input (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .in_valid        (in_valid),
    .in_data         (in_data),
    .in_ready        (in_ready),
    .late_valid      (late_valid),
    .late_data       (late_data),
    .late_ready      (late_ready),
    .queue_valid     (queue_valid),
    .queue_data      (queue_data),
    .queue_pop       (queue_pop),
    .late_head_valid (late_head_valid),
    .late_head_data  (late_head_data),
    .late_pop        (late_pop)
  );

  // CREDITS, STATES AND CLEAR FLAGS
  logic [CREDIT_W-1:0]            credits;
  logic [1:0]                     credit_consume;
  logic                           state_write;
  logic [1:0]                     state_write_number;
  logic [STATE_W-1:0]             state_write_value;
  logic [GROUPS-1:0][1:0]         state_read_number;
  logic [GROUPS-1:0][STATE_W-1:0] state_read_value;
  logic                           clear_execute;
  logic [DEPTH_W-1:0]             clear_depth_value;
  logic [STENCIL_W-1:0]           clear_stencil_value;
  logic [DEPTH_W-1:0]             clear_depth;
  logic [STENCIL_W-1:0]           clear_stencil;
  logic [GROUPS-1:0][7:0]         quad_index;
  logic [GROUPS-1:0]              quad_drop;
  logic [GROUPS-1:0]              quad_flag;
  logic [5:0]                     block_index;
  logic                           block_drop;
  logic                           block_flag;

  credit_counter u_credits (
    .clk           (clk),
    .rst_n         (rst_n),
    .consume       (credit_consume),
    .credit_return (out_credit),
    .credits       (credits)
  );

  state_table #(
    .GROUPS (GROUPS)
  ) u_states (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .write        (state_write),
    .write_number (state_write_number),
    .write_value  (state_write_value),
    .read_number  (state_read_number),
    .read_value   (state_read_value)
  );

  clear_flags #(
    .GROUPS (GROUPS)
  ) u_flags (
    .clk                 (clk),
    .rst_n               (rst_n),
    .clear               (clear_execute),
    .clear_depth_value   (clear_depth_value),
    .clear_stencil_value (clear_stencil_value),
    .quad_index          (quad_index),
    .quad_drop           (quad_drop),
    .quad_flag           (quad_flag),
    .block_index         (block_index),
    .block_drop          (block_drop),
    .block_flag          (block_flag),
    .clear_depth         (clear_depth),
    .clear_stencil       (clear_stencil)
  );

  // SRAM PORTS
  logic [3:0]       depth_read_enable;
  logic [6:0]       depth_read_address;
  logic [3:0][63:0] depth_read_data;
  logic [3:0]       depth_write_enable;
  logic [6:0]       depth_write_address;
  logic [3:0][63:0] depth_write_data;
  logic [3:0][63:0] depth_write_mask;
  logic             summary_read_enable;
  logic [5:0]       summary_read_address;
  logic [63:0]      summary_read_data;
  logic             summary_write_enable;
  logic [5:0]       summary_write_address;
  logic [63:0]      summary_write_data;
  logic [63:0]      summary_write_mask;

  // S1 REGISTER
  logic                           s1_valid;
  logic [GROUPS-1:0]              s1_group_valid;
  logic [GROUPS-1:0]              s1_group_tested;
  logic [GROUPS-1:0]              s1_group_bounded;
  logic [GROUPS-1:0]              s1_group_late;
  logic [GROUPS-1:0]              s1_group_result;
  logic [GROUPS-1:0][8:0]         s1_group_key;
  logic [GROUPS-1:0][7:0]         s1_group_id;
  logic [GROUPS-1:0][TAG_W-1:0]   s1_group_tag;
  logic [GROUPS-1:0][1:0]         s1_group_state;
  logic [GROUPS-1:0][3:0]         s1_group_cover;
  logic [GROUPS-1:0]              s1_group_flag;
  logic [GROUPS-1:0][DEPTH_W-1:0] s1_group_zmin;
  logic [GROUPS-1:0][DEPTH_W-1:0] s1_group_zmax;
  logic [LANES-1:0][DEPTH_W-1:0]  s1_lane_z;
  logic [LANES-1:0]               s1_lane_test;
  logic [LANES-1:0][LANES-1:0]    s1_lane_order;
  logic                           s1_block_flag;
  logic [LANES-1:0]               s1_lane_forward1;
  logic [GROUPS-1:0]              s1_depth_forward2;
  logic [GROUPS-1:0]              s1_depth_forward3;
  logic                           s1_summary_forward1;
  logic                           s1_summary_forward2;
  logic                           s1_summary_forward3;
  logic                           s1_summary_forward4;

  // S2 REGISTER
  logic                           s2_valid;
  logic [GROUPS-1:0]              s2_group_valid;
  logic [GROUPS-1:0]              s2_group_tested;
  logic [GROUPS-1:0]              s2_group_bounded;
  logic [GROUPS-1:0]              s2_group_late;
  logic [GROUPS-1:0]              s2_group_result;
  logic [GROUPS-1:0][8:0]         s2_group_key;
  logic [GROUPS-1:0][7:0]         s2_group_id;
  logic [GROUPS-1:0][TAG_W-1:0]   s2_group_tag;
  logic [GROUPS-1:0][STATE_W-1:0] s2_group_state;
  logic [GROUPS-1:0][3:0]         s2_group_cover;
  logic [GROUPS-1:0]              s2_group_flag;
  logic [GROUPS-1:0][DEPTH_W-1:0] s2_group_zmin;
  logic [GROUPS-1:0][DEPTH_W-1:0] s2_group_zmax;
  logic [LANES-1:0][DEPTH_W-1:0]  s2_lane_z;
  logic [LANES-1:0]               s2_lane_test;
  logic [LANES-1:0][LANES-1:0]    s2_lane_order;
  logic [LANES-1:0][31:0]         s2_lane_value;
  logic                           s2_block_flag;
  logic [2*DEPTH_W-1:0]           s2_summary;
  logic [LANES-1:0]               s2_lane_forward1;
  logic                           s2_summary_forward1;

  // S3 AND WRITE REGISTERS
  logic                            s3_valid;
  logic [GROUPS-1:0]               s3_group_tested;
  logic [GROUPS-1:0][8:0]          s3_group_key;
  logic [GROUPS-1:0]               s3_group_full;
  logic [GROUPS-1:0]               s3_group_result;
  logic [GROUPS-1:0][RESULT_W-1:0] s3_group_result_word;
  logic [GROUPS-1:0][3:0]          s3_group_pass;
  logic [GROUPS-1:0][3:0]          s3_group_cull_mode;
  logic [GROUPS-1:0]               s3_group_cull_empty;
  logic [GROUPS-1:0][DEPTH_W-1:0]  s3_group_zmin;
  logic [GROUPS-1:0][DEPTH_W-1:0]  s3_group_zmax;
  logic [LANES-1:0][31:0]          s3_lane_value;
  logic [LANES-1:0]                s3_lane_depth_write;
  logic [LANES-1:0][STENCIL_W-1:0] s3_lane_stencil_mask;
  logic [LANES-1:0][LANES-1:0]     s3_lane_order;
  logic [2*DEPTH_W-1:0]            s3_summary;
  logic                            s3_summary_write;
  logic [2*DEPTH_W-1:0]            s3_merged;
  logic [LANES-1:0][31:0]          w4_lane_value;
  logic                            w4_tested;
  logic [5:0]                      w4_block;
  logic [2*DEPTH_W-1:0]            w4_summary;
  logic [2*DEPTH_W-1:0]            w5_summary;

  // S0 ISSUE
  slice_issue #(
    .SAMPLES_PER_CYCLE (SAMPLES_PER_CYCLE)
  ) u_issue (
    .clk                  (clk),
    .rst_n                (rst_n),
    .test_mode            (test_mode),
    .queue_valid          (queue_valid),
    .queue_data           (queue_data),
    .queue_pop            (queue_pop),
    .late_valid           (late_head_valid),
    .late_data            (late_head_data),
    .late_pop             (late_pop),
    .credits              (credits),
    .credit_consume       (credit_consume),
    .state_write          (state_write),
    .state_write_number   (state_write_number),
    .state_write_value    (state_write_value),
    .clear_execute        (clear_execute),
    .clear_depth_value    (clear_depth_value),
    .clear_stencil_value  (clear_stencil_value),
    .quad_index           (quad_index),
    .quad_drop            (quad_drop),
    .quad_flag            (quad_flag),
    .block_index          (block_index),
    .block_drop           (block_drop),
    .block_flag           (block_flag),
    .depth_read_enable    (depth_read_enable),
    .depth_read_address   (depth_read_address),
    .summary_read_enable  (summary_read_enable),
    .summary_read_address (summary_read_address),
    .s2_valid             (s2_valid),
    .s2_group_tested      (s2_group_tested),
    .s2_group_key         (s2_group_key),
    .s3_valid             (s3_valid),
    .s3_group_tested      (s3_group_tested),
    .s3_group_key         (s3_group_key),
    .w4_tested            (w4_tested),
    .w4_block             (w4_block),
    .s1_valid             (s1_valid),
    .s1_group_valid       (s1_group_valid),
    .s1_group_tested      (s1_group_tested),
    .s1_group_bounded     (s1_group_bounded),
    .s1_group_late        (s1_group_late),
    .s1_group_result      (s1_group_result),
    .s1_group_key         (s1_group_key),
    .s1_group_id          (s1_group_id),
    .s1_group_tag         (s1_group_tag),
    .s1_group_state       (s1_group_state),
    .s1_group_cover       (s1_group_cover),
    .s1_group_flag        (s1_group_flag),
    .s1_group_zmin        (s1_group_zmin),
    .s1_group_zmax        (s1_group_zmax),
    .s1_lane_z            (s1_lane_z),
    .s1_lane_test         (s1_lane_test),
    .s1_lane_order        (s1_lane_order),
    .s1_block_flag        (s1_block_flag),
    .s1_lane_forward1     (s1_lane_forward1),
    .s1_depth_forward2    (s1_depth_forward2),
    .s1_depth_forward3    (s1_depth_forward3),
    .s1_summary_forward1  (s1_summary_forward1),
    .s1_summary_forward2  (s1_summary_forward2),
    .s1_summary_forward3  (s1_summary_forward3),
    .s1_summary_forward4  (s1_summary_forward4)
  );

  // S1 READ
  slice_read #(
    .SAMPLES_PER_CYCLE (SAMPLES_PER_CYCLE)
  ) u_read (
    .clk                 (clk),
    .rst_n               (rst_n),
    .test_mode           (test_mode),
    .s1_valid            (s1_valid),
    .s1_group_valid      (s1_group_valid),
    .s1_group_tested     (s1_group_tested),
    .s1_group_bounded    (s1_group_bounded),
    .s1_group_late       (s1_group_late),
    .s1_group_result     (s1_group_result),
    .s1_group_key        (s1_group_key),
    .s1_group_id         (s1_group_id),
    .s1_group_tag        (s1_group_tag),
    .s1_group_state      (s1_group_state),
    .s1_group_cover      (s1_group_cover),
    .s1_group_flag       (s1_group_flag),
    .s1_group_zmin       (s1_group_zmin),
    .s1_group_zmax       (s1_group_zmax),
    .s1_lane_z           (s1_lane_z),
    .s1_lane_test        (s1_lane_test),
    .s1_lane_order       (s1_lane_order),
    .s1_block_flag       (s1_block_flag),
    .s1_lane_forward1    (s1_lane_forward1),
    .s1_depth_forward2   (s1_depth_forward2),
    .s1_depth_forward3   (s1_depth_forward3),
    .s1_summary_forward1 (s1_summary_forward1),
    .s1_summary_forward2 (s1_summary_forward2),
    .s1_summary_forward3 (s1_summary_forward3),
    .s1_summary_forward4 (s1_summary_forward4),
    .depth_read_data     (depth_read_data),
    .summary_read_data   (summary_read_data[2*DEPTH_W-1:0]),
    .s3_lane_value       (s3_lane_value),
    .w4_lane_value       (w4_lane_value),
    .s3_merged           (s3_merged),
    .w4_summary          (w4_summary),
    .w5_summary          (w5_summary),
    .clear_depth         (clear_depth),
    .clear_stencil       (clear_stencil),
    .state_read_number   (state_read_number),
    .state_read_value    (state_read_value),
    .s2_valid            (s2_valid),
    .s2_group_valid      (s2_group_valid),
    .s2_group_tested     (s2_group_tested),
    .s2_group_bounded    (s2_group_bounded),
    .s2_group_late       (s2_group_late),
    .s2_group_result     (s2_group_result),
    .s2_group_key        (s2_group_key),
    .s2_group_id         (s2_group_id),
    .s2_group_tag        (s2_group_tag),
    .s2_group_state      (s2_group_state),
    .s2_group_cover      (s2_group_cover),
    .s2_group_flag       (s2_group_flag),
    .s2_group_zmin       (s2_group_zmin),
    .s2_group_zmax       (s2_group_zmax),
    .s2_lane_z           (s2_lane_z),
    .s2_lane_test        (s2_lane_test),
    .s2_lane_order       (s2_lane_order),
    .s2_lane_value       (s2_lane_value),
    .s2_block_flag       (s2_block_flag),
    .s2_summary          (s2_summary),
    .s2_lane_forward1    (s2_lane_forward1),
    .s2_summary_forward1 (s2_summary_forward1)
  );

  // S2 TEST
  slice_test #(
    .SAMPLES_PER_CYCLE (SAMPLES_PER_CYCLE)
  ) u_test (
    .clk                  (clk),
    .rst_n                (rst_n),
    .test_mode            (test_mode),
    .s2_valid             (s2_valid),
    .s2_group_valid       (s2_group_valid),
    .s2_group_tested      (s2_group_tested),
    .s2_group_bounded     (s2_group_bounded),
    .s2_group_late        (s2_group_late),
    .s2_group_result      (s2_group_result),
    .s2_group_key         (s2_group_key),
    .s2_group_id          (s2_group_id),
    .s2_group_tag         (s2_group_tag),
    .s2_group_state       (s2_group_state),
    .s2_group_cover       (s2_group_cover),
    .s2_group_flag        (s2_group_flag),
    .s2_group_zmin        (s2_group_zmin),
    .s2_group_zmax        (s2_group_zmax),
    .s2_lane_z            (s2_lane_z),
    .s2_lane_test         (s2_lane_test),
    .s2_lane_order        (s2_lane_order),
    .s2_lane_value        (s2_lane_value),
    .s2_block_flag        (s2_block_flag),
    .s2_summary           (s2_summary),
    .s2_lane_forward1     (s2_lane_forward1),
    .s2_summary_forward1  (s2_summary_forward1),
    .s3_merged            (s3_merged),
    .s3_valid             (s3_valid),
    .s3_group_tested      (s3_group_tested),
    .s3_group_key         (s3_group_key),
    .s3_group_full        (s3_group_full),
    .s3_group_result      (s3_group_result),
    .s3_group_result_word (s3_group_result_word),
    .s3_group_pass        (s3_group_pass),
    .s3_group_cull_mode   (s3_group_cull_mode),
    .s3_group_cull_empty  (s3_group_cull_empty),
    .s3_group_zmin        (s3_group_zmin),
    .s3_group_zmax        (s3_group_zmax),
    .s3_lane_value        (s3_lane_value),
    .s3_lane_depth_write  (s3_lane_depth_write),
    .s3_lane_stencil_mask (s3_lane_stencil_mask),
    .s3_lane_order        (s3_lane_order),
    .s3_summary           (s3_summary),
    .s3_summary_write     (s3_summary_write)
  );

  // S3 WRITE
  slice_write #(
    .SAMPLES_PER_CYCLE (SAMPLES_PER_CYCLE)
  ) u_write (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .test_mode             (test_mode),
    .s3_valid              (s3_valid),
    .s3_group_key          (s3_group_key),
    .s3_group_full         (s3_group_full),
    .s3_group_result       (s3_group_result),
    .s3_group_tested       (s3_group_tested),
    .s3_group_result_word  (s3_group_result_word),
    .s3_group_cull_mode    (s3_group_cull_mode),
    .s3_group_cull_empty   (s3_group_cull_empty),
    .s3_group_zmin         (s3_group_zmin),
    .s3_group_zmax         (s3_group_zmax),
    .s3_lane_value         (s3_lane_value),
    .s3_lane_depth_write   (s3_lane_depth_write),
    .s3_lane_stencil_mask  (s3_lane_stencil_mask),
    .s3_lane_order         (s3_lane_order),
    .s3_summary            (s3_summary),
    .s3_summary_write      (s3_summary_write),
    .s3_merged             (s3_merged),
    .depth_write_enable    (depth_write_enable),
    .depth_write_address   (depth_write_address),
    .depth_write_data      (depth_write_data),
    .depth_write_mask      (depth_write_mask),
    .summary_write_enable  (summary_write_enable),
    .summary_write_address (summary_write_address),
    .summary_write_data    (summary_write_data),
    .summary_write_mask    (summary_write_mask),
    .w4_lane_value         (w4_lane_value),
    .w4_tested             (w4_tested),
    .w4_block              (w4_block),
    .w4_summary            (w4_summary),
    .w5_summary            (w5_summary),
    .out_valid             (out_valid),
    .out_data              (out_data)
  );

  // DEPTH AND STENCIL MACROS
  sram_128x64 u_depth0 (
    .clk           (clk),
    .read_enable   (depth_read_enable[0]),
    .read_address  (depth_read_address),
    .read_data     (depth_read_data[0]),
    .write_enable  (depth_write_enable[0]),
    .write_address (depth_write_address),
    .write_data    (depth_write_data[0]),
    .write_mask    (depth_write_mask[0])
  );

  sram_128x64 u_depth1 (
    .clk           (clk),
    .read_enable   (depth_read_enable[1]),
    .read_address  (depth_read_address),
    .read_data     (depth_read_data[1]),
    .write_enable  (depth_write_enable[1]),
    .write_address (depth_write_address),
    .write_data    (depth_write_data[1]),
    .write_mask    (depth_write_mask[1])
  );

  sram_128x64 u_depth2 (
    .clk           (clk),
    .read_enable   (depth_read_enable[2]),
    .read_address  (depth_read_address),
    .read_data     (depth_read_data[2]),
    .write_enable  (depth_write_enable[2]),
    .write_address (depth_write_address),
    .write_data    (depth_write_data[2]),
    .write_mask    (depth_write_mask[2])
  );

  sram_128x64 u_depth3 (
    .clk           (clk),
    .read_enable   (depth_read_enable[3]),
    .read_address  (depth_read_address),
    .read_data     (depth_read_data[3]),
    .write_enable  (depth_write_enable[3]),
    .write_address (depth_write_address),
    .write_data    (depth_write_data[3]),
    .write_mask    (depth_write_mask[3])
  );

  // SUMMARY MACRO
  sram_64x64 u_summary (
    .clk           (clk),
    .read_enable   (summary_read_enable),
    .read_address  (summary_read_address),
    .read_data     (summary_read_data),
    .write_enable  (summary_write_enable),
    .write_address (summary_write_address),
    .write_data    (summary_write_data),
    .write_mask    (summary_write_mask)
  );

endmodule
