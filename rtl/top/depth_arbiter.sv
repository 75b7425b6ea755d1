// Depth arbiter top with its four slices, the sensor and the spine logic.
module depth_arbiter
  import depth_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    sensor_clk,
  input  logic                    sensor_rst_n,

  input  logic [3:0]              rast_valid,
  input  logic [4*QUAD_W-1:0]     rast_data,
  output logic                    rast_ready,

  output logic [SLOTS-1:0]        disp_valid,
  output logic [SLOTS*RESULT_W-1:0] disp_data,
  input  logic [SLOTS-1:0]        disp_ready,

  input  logic                    shd_valid,
  input  logic [RETURN_W-1:0]     shd_data,
  output logic                    shd_ready,

  output logic                    throttle_over_temp,
  output logic                    throttle_droop,

  input  logic                    scan_en,
  input  logic                    test_mode,
  input  logic [TOP_CHAINS-1:0]   scan_in,
  output logic [TOP_CHAINS-1:0]   scan_out
);

  // RESETS
  logic port_enable;
  logic core_rst_n;
  logic [SLOTS-1:0] slice_rst_n;
  logic crossing_rst_n;
  logic sensor_core_rst_n;
  logic sensor_crossing_rst_n;

  reset_control u_reset_control (
    .clk              (clk),
    .sensor_clk       (sensor_clk),
    .rst_n            (rst_n),
    .sensor_rst_n     (sensor_rst_n),
    .test_mode        (test_mode),
    .port_enable          (port_enable),
    .core_rst_n       (core_rst_n),
    .slice_rst_n      (slice_rst_n),
    .crossing_rst_n   (crossing_rst_n),
    .sensor_core_rst_n(sensor_core_rst_n),
    .sensor_crossing_rst_n(sensor_crossing_rst_n)
  );

  // RASTERIZER PORT
  logic beat_valid;
  logic [3:0] beat_lanes;
  logic [4*QUAD_W-1:0] beat_data;
  logic [4*32-1:0] beat_block_row;
  logic [4*8-1:0] beat_block_column;
  logic beat_release;

  rast_input u_rast_input (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .test_mode   (test_mode),
    .port_enable (port_enable),
    .rast_valid  (rast_valid),
    .rast_data   (rast_data),
    .rast_ready  (rast_ready),
    .beat_valid  (beat_valid),
    .beat_lanes  (beat_lanes),
    .beat_data   (beat_data),
    .beat_block_row(beat_block_row),
    .beat_block_column(beat_block_column),
    .beat_release(beat_release)
  );

  // CLASSIFICATION
  logic [2*SLOTS-1:0] in_valid;
  logic [2*SLOTS*ENTRY_W-1:0] in_data;
  logic [2*SLOTS-1:0] in_ready;
  logic [SLOTS*BLOCKS-1:0] block_busy;
  logic pending_valid;
  logic [1:0] pending_slot;
  logic [5:0] pending_block;
  logic increment_valid;
  logic [1:0] increment_slot;
  logic [5:0] increment_block;
  logic [SLOTS-1:0] slot_busy;
  logic config_valid;
  logic [QUAD_W-1:0] config_word;
  logic [SLOTS-1:0] queue_space;
  logic config_done;
  logic [SLOTS-1:0] config_queues;
  logic [ENTRY_W-1:0] config_entry;
  logic [1:0] state_number;
  logic [DEPTH_STATE_W-1:0] depth_state;
  logic [STENCIL_STATE_W-1:0] stencil_state;
  logic [4*SLOTS-1:0] bank_idle;
  logic [4*SLOTS-1:0] bank_head;
  logic [4*SLOTS-1:0] bank_next;
  logic [3:0] write_lanes;
  logic [3:0] write_valid;
  logic [4*SLOTS-1:0] write_queues;
  logic [4*ENTRY_W-1:0] write_entry;
  logic alloc_ready;
  logic depth_write_busy;
  logic [TAG_W-1:0] alloc_tag;
  logic alloc_valid;
  logic [QUAD_W-1:0] alloc_quad;
  logic [1:0] alloc_class;
  logic [3:0] alloc_lane;
  logic [1:0] alloc_state;

  classifier u_classifier (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .beat_valid     (beat_valid),
    .beat_lanes     (beat_lanes),
    .beat_data      (beat_data),
    .beat_block_row (beat_block_row),
    .beat_block_column(beat_block_column),
    .beat_release   (beat_release),
    .block_busy     (block_busy),
    .pending_valid  (pending_valid),
    .pending_slot   (pending_slot),
    .pending_block  (pending_block),
    .increment_valid(increment_valid),
    .increment_slot (increment_slot),
    .increment_block(increment_block),
    .slot_busy      (slot_busy),
    .config_valid   (config_valid),
    .config_word    (config_word),
    .queue_space    (queue_space),
    .config_done    (config_done),
    .config_queues  (config_queues),
    .config_entry   (config_entry),
    .state_number   (state_number),
    .depth_state    (depth_state),
    .stencil_state  (stencil_state),
    .bank_idle      (bank_idle),
    .bank_head      (bank_head),
    .bank_next      (bank_next),
    .in_ready       (in_ready),
    .write_lanes    (write_lanes),
    .write_valid    (write_valid),
    .write_queues   (write_queues),
    .write_entry    (write_entry),
    .alloc_ready    (alloc_ready),
    .depth_write_busy(depth_write_busy),
    .alloc_tag      (alloc_tag),
    .alloc_valid    (alloc_valid),
    .alloc_quad     (alloc_quad),
    .alloc_class    (alloc_class),
    .alloc_lane     (alloc_lane),
    .alloc_state    (alloc_state)
  );

  // CONFIGURATION
  logic [STATES-1:0] state_busy;
  logic sensor_busy;
  logic sensor_write;
  logic [18:0] sensor_settings;

  config_decode u_config_decode (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .config_valid   (config_valid),
    .config_word    (config_word),
    .state_busy     (state_busy),
    .slot_busy      (slot_busy),
    .queue_space    (queue_space),
    .sensor_busy    (sensor_busy),
    .config_done    (config_done),
    .entry_queues   (config_queues),
    .entry          (config_entry),
    .sensor_write   (sensor_write),
    .sensor_settings(sensor_settings),
    .state_number   (state_number),
    .depth_state    (depth_state),
    .stencil_state  (stencil_state)
  );

  // LATE COUNTS
  logic [2*SLOTS-1:0] release_valid;
  logic [2*SLOTS*TAG_W-1:0] release_tag;
  logic [2*SLOTS*6-1:0] release_block;
  logic tag_free;
  logic [TAG_W-1:0] retire_tag;
  logic retire_released;

  block_counters u_block_counters (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .test_mode      (test_mode),
    .increment_valid(increment_valid),
    .increment_slot (increment_slot),
    .increment_block(increment_block),
    .increment_state(alloc_state),
    .block_busy     (block_busy),
    .pending_valid  (pending_valid),
    .pending_slot   (pending_slot),
    .pending_block  (pending_block),
    .state_busy     (state_busy),
    .alloc_tag      (alloc_tag),
    .tag_free       (tag_free),
    .retire_tag     (retire_tag),
    .retire_released(retire_released),
    .release_valid  (release_valid),
    .release_tag    (release_tag),
    .release_block  (release_block)
  );

  // SLOT QUEUES

  slot_queues u_slot_queues (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .test_mode   (test_mode),
    .write_lanes (write_lanes),
    .write_valid (write_valid),
    .write_queues(write_queues),
    .write_entry (write_entry),
    .bank_idle   (bank_idle),
    .bank_head   (bank_head),
    .bank_next   (bank_next),
    .in_valid    (in_valid),
    .in_data     (in_data),
    .in_ready    (in_ready)
  );

  // SHADER RETURN
  logic [TAG_W-1:0] lookup_tag;
  logic lookup_waiting;
  logic claim_valid;
  logic write_next;
  logic return_valid;
  logic [TAG_W-1:0] return_tag;
  logic [3:0] return_coverage;
  logic return_depth_written;
  logic [4*DEPTH_W-1:0] return_depth;

  shader_return u_shader_return (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .port_enable         (port_enable),
    .shd_valid           (shd_valid),
    .shd_data            (shd_data),
    .shd_ready           (shd_ready),
    .lookup_tag          (lookup_tag),
    .lookup_waiting      (lookup_waiting),
    .claim_valid         (claim_valid),
    .write_next          (write_next),
    .return_valid        (return_valid),
    .return_tag          (return_tag),
    .return_coverage     (return_coverage),
    .return_depth_written(return_depth_written),
    .return_depth        (return_depth)
  );

  // REORDER BUFFER
  logic [SLOTS-1:0] shade_valid;
  logic [SLOTS*TAG_W-1:0] shade_tag;
  logic [SLOTS-1:0] late_valid;
  logic [LATE_W-1:0] late_data;
  logic [SLOTS-1:0] late_ready;

  reorder_buffer u_reorder_buffer (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .test_mode           (test_mode),
    .alloc_valid         (alloc_valid),
    .alloc_quad          (alloc_quad),
    .alloc_class         (alloc_class),
    .alloc_lane          (alloc_lane),
    .beat_data           (beat_data),
    .alloc_state         (alloc_state),
    .alloc_ready         (alloc_ready),
    .depth_write_busy    (depth_write_busy),
    .alloc_tag           (alloc_tag),
    .tag_free            (tag_free),
    .retire_tag          (retire_tag),
    .retire_released     (retire_released),
    .shade_valid         (shade_valid),
    .shade_tag           (shade_tag),
    .lookup_tag          (lookup_tag),
    .lookup_waiting      (lookup_waiting),
    .claim_valid         (claim_valid),
    .write_next          (write_next),
    .return_valid        (return_valid),
    .return_tag          (return_tag),
    .return_coverage     (return_coverage),
    .return_depth_written(return_depth_written),
    .return_depth        (return_depth),
    .late_valid          (late_valid),
    .late_data           (late_data),
    .late_ready          (late_ready)
  );

  // RESULTS AND DISPATCH
  logic [2*SLOTS-1:0] out_valid;
  logic [2*SLOTS*RESULT_W-1:0] out_data;
  logic [2*SLOTS-1:0] out_credit;

  result_output u_result_output (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .test_mode     (test_mode),
    .port_enable   (port_enable),
    .out_valid     (out_valid),
    .out_data      (out_data),
    .out_credit    (out_credit),
    .disp_valid    (disp_valid),
    .disp_data     (disp_data),
    .disp_ready    (disp_ready),
    .shade_valid   (shade_valid),
    .shade_tag     (shade_tag),
    .release_valid (release_valid),
    .release_tag   (release_tag),
    .release_block (release_block)
  );

  // SLICES
  depth_slice u_slice0 (
    .clk       (clk),
    .rst_n     (slice_rst_n[0]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[0 +: SLICE_CHAINS]),
    .scan_out  (scan_out[0 +: SLICE_CHAINS]),
    .in_valid  (in_valid[0 +: 2]),
    .in_data   (in_data[0 +: 2*ENTRY_W]),
    .in_ready  (in_ready[0 +: 2]),
    .late_valid(late_valid[0]),
    .late_data (late_data),
    .late_ready(late_ready[0]),
    .out_valid (out_valid[0 +: 2]),
    .out_data  (out_data[0 +: 2*RESULT_W]),
    .out_credit(out_credit[0 +: 2])
  );

  depth_slice u_slice1 (
    .clk       (clk),
    .rst_n     (slice_rst_n[1]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out  (scan_out[SLICE_CHAINS +: SLICE_CHAINS]),
    .in_valid  (in_valid[2 +: 2]),
    .in_data   (in_data[2*ENTRY_W +: 2*ENTRY_W]),
    .in_ready  (in_ready[2 +: 2]),
    .late_valid(late_valid[1]),
    .late_data (late_data),
    .late_ready(late_ready[1]),
    .out_valid (out_valid[2 +: 2]),
    .out_data  (out_data[2*RESULT_W +: 2*RESULT_W]),
    .out_credit(out_credit[2 +: 2])
  );

  depth_slice u_slice2 (
    .clk       (clk),
    .rst_n     (slice_rst_n[2]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[2*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out  (scan_out[2*SLICE_CHAINS +: SLICE_CHAINS]),
    .in_valid  (in_valid[4 +: 2]),
    .in_data   (in_data[4*ENTRY_W +: 2*ENTRY_W]),
    .in_ready  (in_ready[4 +: 2]),
    .late_valid(late_valid[2]),
    .late_data (late_data),
    .late_ready(late_ready[2]),
    .out_valid (out_valid[4 +: 2]),
    .out_data  (out_data[4*RESULT_W +: 2*RESULT_W]),
    .out_credit(out_credit[4 +: 2])
  );

  depth_slice u_slice3 (
    .clk       (clk),
    .rst_n     (slice_rst_n[3]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[3*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out  (scan_out[3*SLICE_CHAINS +: SLICE_CHAINS]),
    .in_valid  (in_valid[6 +: 2]),
    .in_data   (in_data[6*ENTRY_W +: 2*ENTRY_W]),
    .in_ready  (in_ready[6 +: 2]),
    .late_valid(late_valid[3]),
    .late_data (late_data),
    .late_ready(late_ready[3]),
    .out_valid (out_valid[6 +: 2]),
    .out_data  (out_data[6*RESULT_W +: 2*RESULT_W]),
    .out_credit(out_credit[6 +: 2])
  );

  // SENSOR
  logic sensor_enable;
  logic [7:0] sensor_droop_threshold;
  logic [9:0] sensor_temp_code;
  logic sensor_droop;
  logic sensor_valid;

  sensor_control u_sensor_control (
    .clk                   (clk),
    .rst_n                 (core_rst_n),
    .crossing_rst_n        (crossing_rst_n),
    .sensor_clk            (sensor_clk),
    .sensor_rst_n          (sensor_core_rst_n),
    .sensor_crossing_rst_n (sensor_crossing_rst_n),
    .settings_write        (sensor_write),
    .settings              (sensor_settings),
    .settings_busy         (sensor_busy),
    .sensor_enable         (sensor_enable),
    .sensor_droop_threshold(sensor_droop_threshold),
    .sensor_temp_code      (sensor_temp_code),
    .sensor_droop          (sensor_droop),
    .sensor_valid          (sensor_valid),
    .throttle_over_temp    (throttle_over_temp),
    .throttle_droop        (throttle_droop)
  );

  thermal_droop_sensor u_sensor (
    .clk            (sensor_clk),
    .enable         (sensor_enable),
    .droop_threshold(sensor_droop_threshold),
    .temp_code      (sensor_temp_code),
    .droop          (sensor_droop),
    .valid          (sensor_valid)
  );

  // TOP SCAN CHAINS
  // Chains 16 to 19 are stitched by the flow, so they are tied off here.
  assign scan_out[TOP_CHAINS-1:SLOTS*SLICE_CHAINS] = '0;

  logic unused_scan;
  assign unused_scan = ^scan_in[TOP_CHAINS-1:SLOTS*SLICE_CHAINS];

endmodule
