`timescale 1ns/1ps

module port_monitor (
  input logic       rst_n,
  input logic       sample,
  input logic       sensor_clk,
  input logic       sensor_rst_n,
  input logic [3:0] rast_valid,
  input logic       rast_ready,
  input logic       shd_valid,
  input logic       shd_ready,
  input logic [3:0] disp_valid,
  input logic [3:0] disp_ready,
  input logic       throttle_over_temp,
  input logic       throttle_droop
);

  import bench_pkg::*;

  int high_edges;
  int low_edges;
  int sensor_reset_edges;                 // clk edges since the first sensor_clk edge under reset
  bit sensor_edge_seen;
  int handshakes_in_reset;
  bit [3:0] result_held;                  // result stays on the lane past the coming edge

  initial begin
    high_edges = 0;
    low_edges = 0;
    sensor_reset_edges = 0;
    sensor_edge_seen = 0;
    handshakes_in_reset = 0;
    result_held = '0;
  end

  always @(posedge sensor_clk)
    if (!sensor_rst_n)
      sensor_edge_seen = 1;

  always @(negedge sensor_rst_n) begin
    sensor_edge_seen = 0;
    sensor_reset_edges = 0;
  end

  always @(posedge sample) begin
    high_edges = rst_n ? high_edges + 1 : 0;
    low_edges = rst_n ? 0 : low_edges + 1;
    sensor_reset_edges = (sensor_edge_seen && !sensor_rst_n) ? sensor_reset_edges + 1 : 0;

    // HANDSHAKES UNDER RESET (case DR8)
    if (checking && !rst_n) begin
      if (rast_valid != 0 && rast_ready)
        fail("case DR8: rasterizer beat taken at an edge where rst_n is asserted");
      if (shd_valid && shd_ready)
        fail("case DR8: shader return taken at an edge where rst_n is asserted");
      if ((disp_valid & disp_ready) != 0)
        fail($sformatf("case DR8: dispatch lanes %04b transfer at an edge where rst_n is asserted",
                       disp_valid & disp_ready));
    end

    // RESULT VALID EDGES
    // cycle still numbers the edge before this sample.
    for (int lane = 0; lane < 4; lane++) begin
      if (disp_valid[lane] && !result_held[lane])
        valid_edge[lane] = cycle;
      result_held[lane] = disp_valid[lane] && !disp_ready[lane];
    end

    // SHADER RETURN READY
    // The synchronizer and reset tree release within a few cycles, and 16 leaves margin.
    if (checking && high_edges > 16 && !shd_ready)
      fail("shd_ready low while the block is out of reset");

    // THROTTLE FLAGS
    // rst_n asserts the synchronizer at once and passes the two registered stages
    // of the reset tree, so the flag registers are cleared at the third edge.
    if (checking && low_edges >= 4 && (throttle_over_temp || throttle_droop))
      fail("throttle flag high 3 clk edges after rst_n fell");
    if (checking && sensor_reset_edges > 4 && (throttle_over_temp || throttle_droop))
      fail("throttle flag high 4 clk cycles after the first sensor_clk edge under sensor reset");
    if (checking && rst_n && !held_sensor[0] && cycle - held_sensor_cycle > 16 &&
        (throttle_over_temp || throttle_droop))
      fail("throttle flag high while the held sensor enable is 0");
  end

endmodule
