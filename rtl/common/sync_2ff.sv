// Two-flop synchronizer for one bit entering the clk domain.
module sync_2ff (
  input  logic clk,
  input  logic rst_n,                     // asynchronous, released in clk
  input  logic d,
  output logic q
);

  logic stage1;
  logic stage2;

  // Reset is asynchronous here, unlike the rest of the design, so the
  // synchronizer clears while its own clock domain is held in reset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= d;
      stage2 <= stage1;
    end
  end

  assign q = stage2;

endmodule
