// Depth and stencil compare function, left FUNC right.
module compare_function
  import depth_pkg::*;
#(
  parameter int WIDTH = 24
) (
  input  logic [2:0]       func,
  input  logic [WIDTH-1:0] left,
  input  logic [WIDTH-1:0] right,
  output logic             result
);

  logic less;
  logic equal;

  assign less = left < right;
  assign equal = left == right;

  always_comb begin
    case (func)
      FUNC_NEVER:    result = 1'b0;
      FUNC_LESS:     result = less;
      FUNC_EQUAL:    result = equal;
      FUNC_LEQUAL:   result = less | equal;
      FUNC_GREATER:  result = ~less & ~equal;
      FUNC_NOTEQUAL: result = ~equal;
      FUNC_GEQUAL:   result = ~less;
      FUNC_ALWAYS:   result = 1'b1;
    endcase
  end

endmodule
