// One stencil operation applied to a stored stencil value.
module stencil_operation
  import depth_pkg::*;
(
  input  logic [2:0]           operation,
  input  logic [STENCIL_W-1:0] value,
  input  logic [STENCIL_W-1:0] reference,
  output logic [STENCIL_W-1:0] result
);

  logic [STENCIL_W-1:0] increment;
  logic [STENCIL_W-1:0] decrement;

  assign increment = value + 8'd1;
  assign decrement = value - 8'd1;

  always_comb begin
    case (operation)
      OP_KEEP:      result = value;
      OP_ZERO:      result = 8'h00;
      OP_REPLACE:   result = reference;
      OP_INCR:      result = (value == 8'hFF) ? value : increment;
      OP_DECR:      result = (value == 8'h00) ? value : decrement;
      OP_INVERT:    result = ~value;
      OP_INCR_WRAP: result = increment;
      OP_DECR_WRAP: result = decrement;
    endcase
  end

endmodule
