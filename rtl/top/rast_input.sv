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
  input  logic                beat_release      // every lane of the beat is done
);

  logic ready_q;
  logic beat_valid_q;
  logic skid_valid_q;
  logic [3:0] beat_lanes_q;
  logic [3:0] skid_lanes_q;
  logic [4*QUAD_W-1:0] beat_data_q;
  logic [4*QUAD_W-1:0] skid_data_q;

  logic accept;
  logic beat_free;
  logic beat_load;
  logic skid_load;
  logic skid_valid_next;
  logic beat_clk;
  logic skid_clk;

  // HANDSHAKE
  assign rast_ready = ready_q & port_enable;
  assign accept = rast_ready & (|rast_valid);

  assign beat_free = !beat_valid_q || beat_release;
  assign beat_load = beat_free && (skid_valid_q || accept);
  assign skid_load = accept && !beat_free;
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
    .enable     (beat_load),
    .test_enable(test_mode),
    .gated_clk  (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    if (skid_valid_q) begin
      beat_lanes_q <= skid_lanes_q;
      beat_data_q <= skid_data_q;
    end else begin
      beat_lanes_q <= rast_valid;
      beat_data_q <= rast_data;
    end
  end

  // SKID BUFFER
  clock_gate u_skid_gate (
    .clk        (clk),
    .enable     (skid_load),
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

endmodule
