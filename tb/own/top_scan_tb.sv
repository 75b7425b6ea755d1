// Scan shift of the depth_arbiter netlist through the top and slice chains.
`timescale 1ns/1ps
module top_scan_tb;

  parameter int MAX_CYCLES = 8192;

  logic clk = 1'b0;
  logic sensor_clk;
  logic [19:0] scan_in;
  logic [19:0] scan_out;

  // Both clocks come from the tester at 10 ns while shifting. sensor_clk lags
  // by a quarter period, so a chain that passes from clk into sensor_clk
  // flops loses a stage and fails.
  always #5 clk = ~clk;
  assign #2.5 sensor_clk = clk;

  // SHIFT MODE
  // Both resets are held inactive, as in the shift constraints.
  depth_arbiter dut (
    .clk               (clk),
    .rst_n             (1'b1),
    .sensor_clk        (sensor_clk),
    .sensor_rst_n      (1'b1),
    .rast_valid        (4'b0),
    .rast_data         (512'b0),
    .rast_ready        (),
    .disp_valid        (),
    .disp_data         (),
    .disp_ready        (4'b0),
    .shd_valid         (1'b0),
    .shd_data          (112'b0),
    .shd_ready         (),
    .throttle_over_temp(),
    .throttle_droop    (),
    .scan_en           (1'b1),
    .test_mode         (1'b1),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  scan_checker #(
    .CHAINS    (20),
    .MAX_CYCLES(MAX_CYCLES)
  ) u_checker (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
