// Quad and block clear flags of the tile with the clear value.
module clear_flags
  import depth_pkg::*;
#(
  parameter int GROUPS = 1
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   clear,
  input  logic [DEPTH_W-1:0]     clear_depth_value,
  input  logic [STENCIL_W-1:0]   clear_stencil_value,
  input  logic [GROUPS-1:0][7:0] quad_index,
  input  logic [GROUPS-1:0]      quad_drop,
  output logic [GROUPS-1:0]      quad_flag,
  input  logic [5:0]             block_index,
  input  logic                   block_drop,
  output logic                   block_flag,
  output logic [DEPTH_W-1:0]     clear_depth,
  output logic [STENCIL_W-1:0]   clear_stencil
);

  logic [255:0]      quad_flags;
  logic [BLOCKS-1:0] block_flags;

  // FLAGS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quad_flags <= '1;
      block_flags <= '1;
    end else if (clear) begin
      quad_flags <= '1;
      block_flags <= '1;
    end else begin
      for (int group = 0; group < GROUPS; group++) begin
        if (quad_drop[group]) begin
          quad_flags[quad_index[group]] <= 1'b0;
        end
      end
      if (block_drop) begin
        block_flags[block_index] <= 1'b0;
      end
    end
  end

  for (genvar group = 0; group < GROUPS; group++) begin : g_lookup
    assign quad_flag[group] = quad_flags[quad_index[group]];
  end

  assign block_flag = block_flags[block_index];

  // CLEAR VALUE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_depth <= RESET_CLEAR_DEPTH;
      clear_stencil <= RESET_CLEAR_STENCIL;
    end else if (clear) begin
      clear_depth <= clear_depth_value;
      clear_stencil <= clear_stencil_value;
    end
  end

endmodule
