// Input buffers for slot queue entries and late entries.
module slice_input
  import depth_pkg::*;
#(
  parameter int SAMPLES_PER_CYCLE = 4,
  localparam int ENTRY_BITS = ENTRY_W - 1,
  localparam int QUEUE_WIDTH = (SAMPLES_PER_CYCLE == 8) ? 2 * ENTRY_BITS + 1 : ENTRY_BITS
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_mode,

  // SLICE PORTS
  input  logic [1:0]             in_valid,
  input  logic [2*ENTRY_W-1:0]   in_data,
  output logic [1:0]             in_ready,
  input  logic                   late_valid,
  input  logic [LATE_W-1:0]      late_data,
  output logic                   late_ready,

  // BUFFER HEADS
  output logic                   queue_valid,
  output logic [QUEUE_WIDTH-1:0] queue_data,
  input  logic                   queue_pop,
  output logic                   late_head_valid,
  output logic [LATE_W-1:0]      late_head_data,
  input  logic                   late_pop
);

  logic                   queue_ready;
  logic [QUEUE_WIDTH-1:0] queue_push_data;

  // The reserved top bit of every entry is not stored.
  if (SAMPLES_PER_CYCLE == 8) begin : g_pair
    assign queue_push_data = {in_valid[1], in_data[ENTRY_W +: ENTRY_BITS], in_data[ENTRY_BITS-1:0]};
    assign in_ready = {queue_ready, queue_ready};
  end else begin : g_single
    assign queue_push_data = in_data[ENTRY_BITS-1:0];
    assign in_ready = {1'b0, queue_ready};
  end

  entry_buffer #(
    .WIDTH (QUEUE_WIDTH)
  ) u_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .push_valid (in_valid[0]),
    .push_data  (queue_push_data),
    .push_ready (queue_ready),
    .head_valid (queue_valid),
    .head_data  (queue_data),
    .pop        (queue_pop)
  );

  entry_buffer #(
    .WIDTH (LATE_W)
  ) u_late (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .push_valid (late_valid),
    .push_data  (late_data),
    .push_ready (late_ready),
    .head_valid (late_head_valid),
    .head_data  (late_head_data),
    .pop        (late_pop)
  );

endmodule
