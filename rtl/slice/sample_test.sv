// Bounds, stencil and depth test of one sample with its stencil and depth update.
module sample_test
  import depth_pkg::*;
#(
  localparam int STATE_W = DEPTH_STATE_W + STENCIL_STATE_W
) (
  input  logic [STATE_W-1:0]   state,
  input  logic                 test,
  input  logic [DEPTH_W-1:0]   stored_depth,
  input  logic [STENCIL_W-1:0] stored_stencil,
  input  logic [DEPTH_W-1:0]   depth,
  output logic                 pass,
  output logic                 depth_write,
  output logic [DEPTH_W-1:0]   new_depth,
  output logic [STENCIL_W-1:0] stencil_mask,
  output logic [STENCIL_W-1:0] new_stencil
);

  localparam int STENCIL_LSB = DEPTH_STATE_W;

  // STATE FIELDS
  logic                 depth_enable;
  logic [2:0]           depth_func;
  logic                 depth_write_enable;
  logic                 bounds_enable;
  logic [DEPTH_W-1:0]   bounds_min;
  logic [DEPTH_W-1:0]   bounds_max;
  logic                 stencil_enable;
  logic [2:0]           stencil_func;
  logic [STENCIL_W-1:0] reference;
  logic [STENCIL_W-1:0] read_mask;
  logic [STENCIL_W-1:0] write_mask;
  logic [2:0]           fail_operation;
  logic [2:0]           depth_fail_operation;
  logic [2:0]           pass_operation;

  assign depth_enable = state[DS_TEST_ENABLE];
  assign depth_func = state[DS_FUNC_LSB +: 3];
  assign depth_write_enable = state[DS_WRITE_ENABLE];
  assign bounds_enable = state[DS_BOUNDS_ENABLE];
  assign bounds_min = state[DS_BOUNDS_MIN_LSB +: DEPTH_W];
  assign bounds_max = state[DS_BOUNDS_MAX_LSB +: DEPTH_W];
  assign stencil_enable = state[STENCIL_LSB + SS_TEST_ENABLE];
  assign stencil_func = state[STENCIL_LSB + SS_FUNC_LSB +: 3];
  assign reference = state[STENCIL_LSB + SS_REF_LSB +: STENCIL_W];
  assign read_mask = state[STENCIL_LSB + SS_READ_MASK_LSB +: STENCIL_W];
  assign write_mask = state[STENCIL_LSB + SS_WRITE_MASK_LSB +: STENCIL_W];
  assign fail_operation = state[STENCIL_LSB + SS_FAIL_OP_LSB +: 3];
  assign depth_fail_operation = state[STENCIL_LSB + SS_DEPTH_FAIL_OP_LSB +: 3];
  assign pass_operation = state[STENCIL_LSB + SS_PASS_OP_LSB +: 3];

  // TESTS
  logic bounds_pass;
  logic stencil_compare;
  logic stencil_pass;
  logic depth_compare;
  logic depth_pass;

  assign bounds_pass = ~bounds_enable | ~((stored_depth < bounds_min) | (stored_depth > bounds_max));

  compare_function #(
    .WIDTH (STENCIL_W)
  ) u_stencil_compare (
    .func   (stencil_func),
    .left   (reference & read_mask),
    .right  (stored_stencil & read_mask),
    .result (stencil_compare)
  );

  compare_function #(
    .WIDTH (DEPTH_W)
  ) u_depth_compare (
    .func   (depth_func),
    .left   (depth),
    .right  (stored_depth),
    .result (depth_compare)
  );

  assign stencil_pass = ~stencil_enable | stencil_compare;
  assign depth_pass = ~depth_enable | depth_compare;
  assign pass = test & bounds_pass & stencil_pass & depth_pass;

  // STENCIL UPDATE
  // The three operations run beside the tests, so only the final select
  // waits for the test results.
  logic [STENCIL_W-1:0] fail_value;
  logic [STENCIL_W-1:0] depth_fail_value;
  logic [STENCIL_W-1:0] pass_value;
  logic [STENCIL_W-1:0] operated;

  stencil_operation u_fail (
    .operation (fail_operation),
    .value     (stored_stencil),
    .reference (reference),
    .result    (fail_value)
  );

  stencil_operation u_depth_fail (
    .operation (depth_fail_operation),
    .value     (stored_stencil),
    .reference (reference),
    .result    (depth_fail_value)
  );

  stencil_operation u_pass (
    .operation (pass_operation),
    .value     (stored_stencil),
    .reference (reference),
    .result    (pass_value)
  );

  always_comb begin
    if (!stencil_pass) begin
      operated = fail_value;
    end else if (!depth_pass) begin
      operated = depth_fail_value;
    end else begin
      operated = pass_value;
    end
  end

  assign stencil_mask = (test & bounds_pass & stencil_enable) ? write_mask : '0;
  assign new_stencil = (stored_stencil & ~stencil_mask) | (operated & stencil_mask);

  // DEPTH UPDATE
  assign depth_write = pass & depth_enable & depth_write_enable;
  assign new_depth = depth_write ? depth : stored_depth;

endmodule
