// Reorder buffer of the late quads, with in-order retire to the slices.
module reorder_buffer
  import depth_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_mode,

  // allocation
  input  logic                   alloc_valid,
  input  logic [QUAD_W-1:0]      alloc_quad,
  input  logic [1:0]             alloc_class,
  input  logic [1:0]             alloc_state,
  input  logic [3:0]             alloc_lane,      // one-hot lane of alloc_quad in beat_data
  input  logic [4*QUAD_W-1:0]    beat_data,
  output logic                   alloc_ready,
  output logic                   depth_write_busy,   // a return writes B and C in the next cycle
  output logic [TAG_W-1:0]       alloc_tag,
  input  logic                   tag_free,        // no quad of the tag in flight
  output logic [TAG_W-1:0]       retire_tag,
  input  logic                   retire_released,

  // dispatch of shade results
  input  logic [SLOTS-1:0]       shade_valid,
  input  logic [SLOTS*TAG_W-1:0] shade_tag,

  // shader return
  input  logic [TAG_W-1:0]       lookup_tag,
  output logic                   lookup_waiting,
  input  logic                   claim_valid,
  input  logic                   write_next,
  input  logic                   return_valid,
  input  logic [TAG_W-1:0]       return_tag,
  input  logic [3:0]             return_coverage,
  input  logic                   return_depth_written,
  input  logic [4*DEPTH_W-1:0]   return_depth,

  // late input of the slices
  output logic [SLOTS-1:0]       late_valid,
  output logic [LATE_W-1:0]      late_data,
  input  logic [SLOTS-1:0]       late_ready
);

  // MACRO A FIELDS
  localparam int A_SLOT_LSB = 0;
  localparam int A_X_LSB = 2;
  localparam int A_Y_LSB = 6;
  localparam int A_ID_LSB = 10;
  localparam int A_COVER_LSB = 18;
  localparam int A_STATE_LSB = 22;
  localparam int A_CLASS_LSB = 24;

  // Depth, coverage, slot, x, y and quad id lie in bits 117 to 0 of a quad.
  localparam int COPY_W = Q_ID_LSB + 8;

  logic [TAG_W:0] alloc_count_q;           // pointers with a wrap bit
  logic [TAG_W:0] retire_count_q;
  logic [TAG_W-1:0] alloc_pointer_q;
  logic [TAG_W-1:0] retire_pointer_q;
  logic [TAGS-1:0] waiting_q;
  logic [TAGS-1:0] returned_q;
  logic [3:0] survive_q [TAGS];

  logic alloc_write_q;
  logic alloc_depth_write_q;
  logic [TAGS-1:0] shader_depth_q;
  logic [TAG_W-1:0] alloc_write_tag_q;
  logic [3:0] alloc_lane_q;
  logic [1:0] alloc_class_q;
  logic [1:0] alloc_state_q;
  logic [COPY_W-1:0] beat_copy_q [4];
  logic [COPY_W-1:0] alloc_fields;
  logic [4*DEPTH_W-1:0] alloc_depth;
  logic [63:0] alloc_a;
  logic alloc_clk;

  logic [TAGS-1:0] alloc_hit;
  logic [TAGS-1:0] shade_hit;
  logic [TAGS-1:0] claim_hit;
  logic [TAGS-1:0] return_hit;
  logic [TAGS-1:0] retired_hit;

  // ALLOCATION
  // Only a quad whose shader does not write depth stores its interpolated
  // depths. The classifier holds such a quad while a return depth write is
  // due in the next cycle, so the two never meet on macros B and C.
  assign alloc_tag = alloc_pointer_q;
  assign alloc_pointer_q = alloc_count_q[TAG_W-1:0];
  assign retire_pointer_q = retire_count_q[TAG_W-1:0];
  assign alloc_ready = alloc_count_q != (retire_count_q ^ (TAG_W+1)'(TAGS)) && tag_free;
  assign depth_write_busy = write_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_write_q <= 1'b0;
      alloc_depth_write_q <= 1'b0;
    end else begin
      alloc_write_q <= alloc_valid;
      alloc_depth_write_q <= alloc_valid && !alloc_quad[Q_WRITES_DEPTH];
    end
  end

  // alloc_valid settles late in the cycle, so it only opens the clock of
  // the allocation pointer and stays off the incrementer.
  logic count_clk;

  clock_gate u_count_gate (
    .clk        (clk),
    .enable     (alloc_valid || !rst_n),
    .test_enable(test_mode),
    .gated_clk  (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (!rst_n) begin
      alloc_count_q <= '0;
    end else begin
      alloc_count_q <= alloc_count_q + (TAG_W+1)'(1);
    end
  end

  // The lane select settles late, so every lane of the beat is copied at
  // the allocation edge and the allocated one is picked from the copies in
  // the next cycle, when macros A, B and C are written.
  clock_gate u_alloc_gate (
    .clk        (clk),
    .enable     (alloc_valid),
    .test_enable(test_mode),
    .gated_clk  (alloc_clk)
  );

  always_ff @(posedge alloc_clk) begin
    alloc_write_tag_q <= alloc_pointer_q;
    alloc_lane_q <= alloc_lane;
    alloc_class_q <= alloc_class;
    alloc_state_q <= alloc_state;
    for (int lane = 0; lane < 4; lane++) begin
      beat_copy_q[lane] <= beat_data[QUAD_W*lane +: COPY_W];
    end
  end

  always_comb begin
    alloc_fields = '0;
    for (int lane = 0; lane < 4; lane++) begin
      alloc_fields = alloc_fields | ({COPY_W{alloc_lane_q[lane]}} & beat_copy_q[lane]);
    end
  end

  always_comb begin
    alloc_a = '0;
    alloc_a[A_SLOT_LSB +: 2] = alloc_fields[Q_SLOT_LSB +: 2];
    alloc_a[A_X_LSB +: 4] = alloc_fields[Q_X_LSB +: 4];
    alloc_a[A_Y_LSB +: 4] = alloc_fields[Q_Y_LSB +: 4];
    alloc_a[A_ID_LSB +: 8] = alloc_fields[Q_ID_LSB +: 8];
    alloc_a[A_COVER_LSB +: 4] = alloc_fields[Q_COVER_LSB +: 4];
    alloc_a[A_STATE_LSB +: 2] = alloc_state_q;
    alloc_a[A_CLASS_LSB +: 2] = alloc_class_q;
  end

  assign alloc_depth = alloc_fields[Q_DEPTH_LSB +: 4*DEPTH_W];

  // TAG FLAGS
  // An entry is never waiting when it is allocated, since its last owner
  // was claimed or culled. Its returned flag is cleared the cycle after its
  // read, which keeps the late allocation decision away from these flags.
  logic issued_q;
  logic [TAG_W-1:0] read_tag_q;

  always_comb begin
    alloc_hit = '0;
    shade_hit = '0;
    claim_hit = '0;
    return_hit = '0;
    retired_hit = '0;
    alloc_hit[alloc_pointer_q] = alloc_valid;
    claim_hit[lookup_tag] = claim_valid;
    return_hit[return_tag] = return_valid;
    retired_hit[read_tag_q] = issued_q;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (shade_valid[slot]) begin
        shade_hit[shade_tag[TAG_W*slot +: TAG_W]] = 1'b1;
      end
    end
  end

  assign lookup_waiting = waiting_q[lookup_tag];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting_q <= '0;
      returned_q <= '0;
    end else begin
      waiting_q <= (waiting_q | shade_hit) & ~claim_hit;
      returned_q <= (returned_q | return_hit) & ~retired_hit;
    end
  end

  always_ff @(posedge clk) begin
    for (int tag = 0; tag < TAGS; tag++) begin
      if (return_hit[tag]) begin
        survive_q[tag] <= return_coverage;
      end
      if (alloc_hit[tag]) begin
        shader_depth_q[tag] <= alloc_quad[Q_WRITES_DEPTH];
      end
    end
  end

  // MACROS
  logic a_read_enable;
  logic [63:0] a_read_data;
  logic [63:0] b_read_data;
  logic [63:0] c_read_data;
  logic depth_write;
  logic [TAG_W-1:0] depth_write_tag;
  logic [4*DEPTH_W-1:0] depth_write_data;
  logic return_depth_write;

  assign return_depth_write = return_valid && return_depth_written;
  assign depth_write = alloc_depth_write_q || return_depth_write;
  assign depth_write_tag = return_depth_write ? return_tag : alloc_write_tag_q;
  assign depth_write_data = return_depth_write ? return_depth : alloc_depth;

  sram_128x64 u_reorder_a (
    .clk          (clk),
    .read_enable  (a_read_enable),
    .read_address (retire_pointer_q),
    .read_data    (a_read_data),
    .write_enable (alloc_write_q),
    .write_address(alloc_write_tag_q),
    .write_data   (alloc_a),
    .write_mask   ('1)
  );

  sram_128x64 u_reorder_b (
    .clk          (clk),
    .read_enable  (a_read_enable),
    .read_address (retire_pointer_q),
    .read_data    (b_read_data),
    .write_enable (depth_write),
    .write_address(depth_write_tag),
    .write_data   ({16'd0, depth_write_data[0 +: 2*DEPTH_W]}),
    .write_mask   ('1)
  );

  sram_128x64 u_reorder_c (
    .clk          (clk),
    .read_enable  (a_read_enable),
    .read_address (retire_pointer_q),
    .read_data    (c_read_data),
    .write_enable (depth_write),
    .write_address(depth_write_tag),
    .write_data   ({16'd0, depth_write_data[2*DEPTH_W +: 2*DEPTH_W]}),
    .write_mask   ('1)
  );

  // RETIRE
  // Entries leave in allocation order. A culled entry is skipped without a
  // read, and a returned entry is read from the three macros.
  logic present;
  logic skip;
  logic issue;
  logic retire_step;
  logic read_valid_q;
  logic [3:0] read_survive_q;
  logic read_advance;
  logic read_free;
  logic issue_ready;
  logic late_taken;
  logic [SLOTS-1:0] late_valid_q;
  logic [LATE_W-1:0] late_data_q;
  logic [LATE_W-1:0] late_word;
  logic [1:0] late_slot;

  assign present = alloc_count_q != retire_count_q;
  assign retire_tag = retire_pointer_q;
  assign skip = present && retire_released;

  // late_ready comes from the slices late in the cycle, so it is the last
  // term of the read enable.
  assign late_taken = |(late_valid_q & late_ready);
  assign read_free = !read_valid_q || late_valid_q == '0;
  assign read_advance = read_valid_q && (late_valid_q == '0 || late_taken);
  assign issue_ready = present && returned_q[retire_pointer_q];
  assign issue = issue_ready && (read_free || late_taken);
  assign retire_step = skip || issue;
  assign a_read_enable = issue;

  // The retire pointer is gated like the allocation pointer, because
  // retire_step ends in the late_ready and flag lookups.
  logic retire_clk;

  clock_gate u_retire_gate (
    .clk        (clk),
    .enable     (retire_step || !rst_n),
    .test_enable(test_mode),
    .gated_clk  (retire_clk)
  );

  always_ff @(posedge retire_clk) begin
    if (!rst_n) begin
      retire_count_q <= '0;
    end else begin
      retire_count_q <= retire_count_q + (TAG_W+1)'(1);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid_q <= 1'b0;
      issued_q <= 1'b0;
    end else begin
      issued_q <= issue;
      if (issue) begin
        read_valid_q <= 1'b1;
      end else if (read_advance) begin
        read_valid_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      read_tag_q <= retire_pointer_q;
      read_survive_q <= survive_q[retire_pointer_q];
    end
  end

  // LATE ENTRY
  always_comb begin
    late_word = '0;
    late_word[L_DEPTH_LSB +: 2*DEPTH_W] = b_read_data[0 +: 2*DEPTH_W];
    late_word[L_DEPTH_LSB + 2*DEPTH_W +: 2*DEPTH_W] = c_read_data[0 +: 2*DEPTH_W];
    late_word[L_MASK_LSB +: 4] = a_read_data[A_COVER_LSB +: 4] & read_survive_q;
    late_word[L_X_LSB +: 4] = a_read_data[A_X_LSB +: 4];
    late_word[L_Y_LSB +: 4] = a_read_data[A_Y_LSB +: 4];
    late_word[L_ID_LSB +: 8] = a_read_data[A_ID_LSB +: 8];
    late_word[L_TAG_LSB +: TAG_W] = read_tag_q;
    late_word[L_STATE_LSB +: 2] = a_read_data[A_STATE_LSB +: 2];
  end

  assign late_slot = a_read_data[A_SLOT_LSB +: 2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      late_valid_q <= '0;
    end else if (read_advance) begin
      late_valid_q <= SLOTS'(1) << late_slot;
    end else if (late_taken) begin
      late_valid_q <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (read_advance) begin
      late_data_q <= late_word;
    end
  end

  assign late_valid = late_valid_q;
  assign late_data = late_data_q;

  logic [3:0] unused_lanes;
  logic unused_bits;

  for (genvar lane = 0; lane < 4; lane++) begin : g_unused
    assign unused_lanes[lane] = ^beat_data[QUAD_W*lane + COPY_W +: QUAD_W - COPY_W];
  end

  assign unused_bits = ^{a_read_data[63:A_CLASS_LSB], b_read_data[63:48], c_read_data[63:48],
                         alloc_quad[QUAD_W-1:Q_WRITES_DEPTH + 1], alloc_quad[Q_WRITES_DEPTH-1:0], unused_lanes};

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(alloc_depth_write_q && return_depth_write));
      assert (!(alloc_valid && !alloc_ready));
      assert (!(return_valid && shader_depth_q[return_tag] && !return_depth_written));
      assert (!(skip && returned_q[retire_pointer_q]));
      assert (!(skip && waiting_q[retire_pointer_q]));
      assert (!(alloc_valid && waiting_q[alloc_pointer_q]));
    end
  end

endmodule
