// Four depth and stencil states, written in order by state entries.
module state_table
  import depth_pkg::*;
#(
  parameter int GROUPS = 1,
  localparam int STATE_W = DEPTH_STATE_W + STENCIL_STATE_W
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           test_mode,
  input  logic                           write,
  input  logic [1:0]                     write_number,
  input  logic [STATE_W-1:0]             write_value,
  input  logic [GROUPS-1:0][1:0]         read_number,
  output logic [GROUPS-1:0][STATE_W-1:0] read_value
);

  logic [STATES-1:0][STATE_W-1:0] value;

  // ENTRIES
  for (genvar number = 0; number < STATES; number++) begin : g_entry
    logic               entry_clock;
    logic [STATE_W-1:0] data;

    clock_gate u_gate (
      .clk         (clk),
      .enable      ((write & (write_number == 2'(number))) | ~rst_n),
      .test_enable (test_mode),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      if (!rst_n) begin
        data <= '0;
      end else begin
        data <= write_value;
      end
    end

    assign value[number] = data;
  end

  // READ PORTS
  for (genvar group = 0; group < GROUPS; group++) begin : g_read
    assign read_value[group] = value[read_number[group]];
  end

endmodule
