// Result credits held by the slice against the result buffer in the top.
module credit_counter
  import depth_pkg::*;
#(
  localparam int CREDIT_W = $clog2(RESULT_CREDITS + 1)
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic [1:0]          consume,
  input  logic [1:0]          credit_return,
  output logic [CREDIT_W-1:0] credits
);

  logic [CREDIT_W-1:0] returned;

  assign returned = CREDIT_W'(credit_return[0]) + CREDIT_W'(credit_return[1]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= CREDIT_W'(RESULT_CREDITS);
    end else begin
      credits <= credits - CREDIT_W'(consume) + returned;
    end
  end

  // The top never returns more credits than results it has taken.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (credits <= CREDIT_W'(RESULT_CREDITS));
    end
  end

endmodule
