// Rasterizer port with its beat register and skid buffer.
module rast_input
  import depth_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_mode,
  input  logic                port_enable,
  input  logic [3:0]          rast_valid,
  input  logic [4*QUAD_W-1:0] rast_data,
  output logic                rast_ready,
  output logic                beat_valid,
  output logic [3:0]          beat_lanes,
  output logic [4*QUAD_W-1:0] beat_data,
  output logic [4*32-1:0]     beat_block_row,     // one-hot {slot, y[3:1]} of each lane
  output logic [4*8-1:0]      beat_block_column,  // one-hot x[3:1] of each lane
  input  logic                beat_release      // every lane of the beat is done
);

  logic ready_q;
  logic beat_valid_q;
  logic skid_valid_q;
  logic [3:0] beat_lanes_q;
  logic [3:0] skid_lanes_q;
  logic [4*QUAD_W-1:0] beat_data_q;
  logic [4*QUAD_W-1:0] skid_data_q;
  logic [4*32-1:0] beat_row_q;
  logic [4*8-1:0] beat_column_q;

  logic accept;
  logic beat_free;
  logic beat_open;
  logic skid_load;
  logic skid_valid_next;
  logic beat_clk;
  logic skid_clk;
  logic [3:0] load_lanes;
  logic [4*QUAD_W-1:0] load_data;
  logic [4*32-1:0] load_row;
  logic [4*8-1:0] load_column;

  // HANDSHAKE
  assign rast_ready = ready_q & port_enable;
  assign accept = rast_ready & (|rast_valid);

  assign beat_free = !beat_valid_q || beat_release;
  assign skid_load = accept && !beat_free;

  // The gate enables leave out rast_valid and the beat release, which come
  // late in the cycle. The release comes from the beat registers through
  // the classifier, so at a gate enable it would also pay the gate's own
  // insertion delay (-33.6 ps in runs/R10). It selects the beat registers'
  // data instead, behind the same gate as its source. With the port ready
  // and no valid lane, the registers take the idle port, which beat_valid_q
  // and skid_valid_q mark as empty.
  assign beat_open = skid_valid_q || rast_ready;
  assign skid_valid_next = skid_valid_q ? !beat_free : skid_load;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      beat_valid_q <= 1'b0;
      skid_valid_q <= 1'b0;
    end else begin
      ready_q <= !skid_valid_next;
      skid_valid_q <= skid_valid_next;
      if (beat_free) begin
        beat_valid_q <= skid_valid_q || accept;
      end
    end
  end

  // BEAT REGISTER
  clock_gate u_beat_gate (
    .clk        (clk),
    .enable     (beat_open),
    .test_enable(test_mode),
    .gated_clk  (beat_clk)
  );

  assign load_lanes = skid_valid_q ? skid_lanes_q : rast_valid;
  assign load_data = skid_valid_q ? skid_data_q : rast_data;

  // The block of each lane is decoded on its way into the beat register, so
  // the late count lookup of the classifier starts from one-hot selects.
  for (genvar lane = 0; lane < 4; lane++) begin : g_decode
    logic [1:0] slot;
    logic [2:0] row;
    logic [2:0] column;

    assign slot = load_data[QUAD_W*lane + Q_SLOT_LSB +: 2];
    assign row = load_data[QUAD_W*lane + Q_Y_LSB + 1 +: 3];
    assign column = load_data[QUAD_W*lane + Q_X_LSB + 1 +: 3];
    assign load_row[32*lane +: 32] = 32'(1) << {slot, row};
    assign load_column[8*lane +: 8] = 8'(1) << column;
  end

  always_ff @(posedge beat_clk) begin
    if (beat_free) begin
      beat_lanes_q <= load_lanes;
      beat_data_q <= load_data;
      beat_row_q <= load_row;
      beat_column_q <= load_column;
    end
  end

  // SKID BUFFER
  // The skid takes the port on every ready cycle. It is empty whenever the
  // port is ready (ready_q is the inverse of skid_valid_q), and skid_load
  // marks it full only in a cycle that it captured.
  clock_gate u_skid_gate (
    .clk        (clk),
    .enable     (rast_ready),
    .test_enable(test_mode),
    .gated_clk  (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_lanes_q <= rast_valid;
    skid_data_q <= rast_data;
  end

  assign beat_valid = beat_valid_q;
  assign beat_lanes = beat_lanes_q;
  assign beat_data = beat_data_q;
  assign beat_block_row = beat_row_q;
  assign beat_block_column = beat_column_q;

endmodule
