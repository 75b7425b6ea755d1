// Scan shift of the depth_slice netlist through its own chains.
`timescale 1ns/1ps
module slice_scan_tb;

  parameter int MAX_CYCLES = 8192;

  logic clk = 1'b0;
  logic [3:0] scan_in;
  logic [3:0] scan_out;

  // Shift clock from the tester, 10 ns
  always #5 clk = ~clk;

  // SHIFT MODE
  // The slice takes its reset from the top as a synchronous input, held
  // inactive while shifting.
  depth_slice dut (
    .clk       (clk),
    .rst_n     (1'b1),
    .scan_en   (1'b1),
    .test_mode (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out),
    .in_valid  (2'b0),
    .in_data   (260'b0),
    .in_ready  (),
    .late_valid(1'b0),
    .late_data (125'b0),
    .late_ready(),
    .out_valid (),
    .out_data  (),
    .out_credit(2'b0)
  );

  scan_checker #(
    .CHAINS    (4),
    .MAX_CYCLES(MAX_CYCLES)
  ) u_checker (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
