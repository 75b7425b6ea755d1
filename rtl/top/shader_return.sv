// Shader return port register and the tag lookup that accepts or drops each return.
module shader_return
  import depth_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                port_enable,
  input  logic                shd_valid,
  input  logic [RETURN_W-1:0] shd_data,
  output logic                shd_ready,

  // tag lookup
  output logic [TAG_W-1:0]    lookup_tag,
  input  logic                lookup_waiting,
  output logic                claim_valid,        // entry stops waiting at this edge
  output logic                write_next,         // a depth write may follow in the next cycle

  // accepted return
  output logic                return_valid,
  output logic [TAG_W-1:0]    return_tag,
  output logic [3:0]          return_coverage,
  output logic                return_depth_written,
  output logic [4*DEPTH_W-1:0] return_depth
);

  logic ready_q;
  logic port_valid_q;
  logic [RETURN_W-1:0] port_data_q;
  logic return_valid_q;
  logic [TAG_W-1:0] return_tag_q;
  logic [3:0] return_coverage_q;
  logic return_depth_written_q;
  logic [4*DEPTH_W-1:0] return_depth_q;
  logic [3:0] unused_reserved;

  // PORT REGISTER
  // Every return is taken, because every tag in flight has its storage.
  assign shd_ready = ready_q & port_enable;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      port_valid_q <= 1'b0;
    end else begin
      ready_q <= 1'b1;
      port_valid_q <= shd_valid && shd_ready;
    end
  end

  always_ff @(posedge clk) begin
    port_data_q <= shd_data;
  end

  // TAG LOOKUP
  assign lookup_tag = port_data_q[S_TAG_LSB +: TAG_W];
  assign claim_valid = port_valid_q && lookup_waiting;
  // The allocation is held for any return with depth, taken or not, so the
  // hold comes from registers and not from the tag lookup.
  assign write_next = port_valid_q && port_data_q[S_DEPTH_WRITTEN];
  assign unused_reserved = port_data_q[RETURN_W-1 -: 4];

  // ACCEPTED RETURN
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_valid_q <= 1'b0;
    end else begin
      return_valid_q <= claim_valid;
    end
  end

  always_ff @(posedge clk) begin
    return_tag_q <= lookup_tag;
    return_coverage_q <= port_data_q[S_COVER_LSB +: 4];
    return_depth_written_q <= port_data_q[S_DEPTH_WRITTEN];
    return_depth_q <= port_data_q[S_DEPTH_LSB +: 4*DEPTH_W];
  end

  assign return_valid = return_valid_q;
  assign return_tag = return_tag_q;
  assign return_coverage = return_coverage_q;
  assign return_depth_written = return_depth_written_q;
  assign return_depth = return_depth_q;

endmodule
