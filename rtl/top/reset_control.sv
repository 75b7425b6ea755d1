// Reset synchronizers and the registered reset tree to the top logic and slices.
module reset_control (
  input  logic       clk,
  input  logic       sensor_clk,
  input  logic       rst_n,
  input  logic       sensor_rst_n,
  input  logic       test_mode,
  output logic       port_enable,         // low at once when rst_n asserts
  output logic       core_rst_n,
  output logic [3:0] slice_rst_n,
  output logic       crossing_rst_n,
  output logic       sensor_core_rst_n,
  output logic       sensor_crossing_rst_n
);

  logic rst_sync_n;
  logic tree_stage1;
  logic core_stage2;
  logic [3:0] slice_stage2;

  // SYNCHRONIZERS
  // Each domain has a second synchronizer that only resets the crossing
  // synchronizers, so that no reset net is used both as an asynchronous
  // reset and as synchronous logic.
  reset_sync u_core_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst_sync_n(rst_sync_n)
  );

  reset_sync u_crossing_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst_sync_n(crossing_rst_n)
  );

  reset_sync u_sensor_sync (
    .clk       (sensor_clk),
    .rst_n     (sensor_rst_n),
    .test_mode (test_mode),
    .rst_sync_n(sensor_core_rst_n)
  );

  reset_sync u_sensor_crossing_sync (
    .clk       (sensor_clk),
    .rst_n     (sensor_rst_n),
    .test_mode (test_mode),
    .rst_sync_n(sensor_crossing_rst_n)
  );

  // RESET TREE
  always_ff @(posedge clk) begin
    tree_stage1 <= rst_sync_n;
    core_stage2 <= tree_stage1;
    slice_stage2 <= {4{tree_stage1}};
  end

  assign core_rst_n = core_stage2;
  assign slice_rst_n = slice_stage2;

  // The ports close on the asynchronous synchronizer output, which falls two
  // edges before the registered tree, so no handshake completes at an edge
  // where the logic behind a port takes its reset.
  assign port_enable = rst_sync_n;

endmodule
