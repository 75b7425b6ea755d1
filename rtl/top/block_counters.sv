// Late quads in flight per 4x4 block of every tile slot.
module block_counters
  import depth_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     test_mode,

  // classification
  input  logic                     increment_valid,
  input  logic [1:0]               increment_slot,
  input  logic [5:0]               increment_block,
  input  logic [1:0]               increment_state,
  output logic [SLOTS*BLOCKS-1:0]  block_busy,
  output logic                     pending_valid,      // increment not yet in block_busy
  output logic [1:0]               pending_slot,
  output logic [5:0]               pending_block,
  output logic [STATES-1:0]        state_busy,
  input  logic [TAG_W-1:0]         alloc_tag,
  output logic                     tag_free,
  input  logic [TAG_W-1:0]         retire_tag,
  output logic                     retire_released,    // culled before its retire

  // late and culled results, source 2s+r from slice s
  input  logic [2*SLOTS-1:0]       release_valid,
  input  logic [2*SLOTS*TAG_W-1:0] release_tag,
  input  logic [2*SLOTS*6-1:0]     release_block
);

  // A block is busy from the classification of its first late quad until
  // the release of its youngest one. Releases of one block come back in
  // classification order: late tests retire in order, and only a bounded
  // quad can be culled, which is the oldest of its block. So every tag only
  // records its block and whether a younger tag of the same block followed,
  // and a release clears the block unless that younger tag exists.
  logic pending_valid_q;
  logic [1:0] pending_slot_q;
  logic [5:0] pending_block_q;
  logic [TAG_W-1:0] pending_tag_q;
  logic [1:0] pending_state_q;

  logic [SLOTS*BLOCKS-1:0] busy_q;
  logic [TAGS-1:0] in_flight_q;
  logic [TAGS-1:0] superseded_q;
  logic [7:0] index_q [TAGS];
  logic [1:0] state_q [TAGS];

  logic [7:0] pending_index;
  logic [TAGS-1:0] pending_hit;
  logic [TAGS-1:0] same_block;
  logic [TAGS-1:0] release_hit;
  logic [SLOTS*BLOCKS-1:0] busy_set;
  logic [SLOTS*BLOCKS-1:0] busy_clear;

  // PENDING INCREMENT
  // Classification registers its increment here and the records take it one
  // cycle later, so the classifier must bypass this register on lookup.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_valid_q <= 1'b0;
    end else begin
      pending_valid_q <= increment_valid;
    end
  end

  always_ff @(posedge clk) begin
    pending_slot_q <= increment_slot;
    pending_block_q <= increment_block;
    pending_tag_q <= alloc_tag;
    pending_state_q <= increment_state;
  end

  assign pending_valid = pending_valid_q;
  assign pending_slot = pending_slot_q;
  assign pending_block = pending_block_q;
  assign pending_index = {pending_slot_q, pending_block_q};

  // TAG RECORDS
  always_comb begin
    pending_hit = '0;
    release_hit = '0;
    pending_hit[pending_tag_q] = pending_valid_q;
    for (int source = 0; source < 2*SLOTS; source++) begin
      if (release_valid[source]) begin
        release_hit[release_tag[TAG_W*source +: TAG_W]] = 1'b1;
      end
    end
    for (int tag = 0; tag < TAGS; tag++) begin
      same_block[tag] = pending_valid_q && index_q[tag] == pending_index;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_flight_q <= '0;
      superseded_q <= '0;
    end else begin
      in_flight_q <= (in_flight_q & ~release_hit) | pending_hit;
      superseded_q <= (superseded_q | same_block) & ~pending_hit;
    end
  end

  for (genvar tag = 0; tag < TAGS; tag++) begin : g_record
    logic record_clk;
    logic [7:0] record_index_q;
    logic [1:0] record_state_q;

    clock_gate u_record_gate (
      .clk        (clk),
      .enable     (pending_hit[tag]),
      .test_enable(test_mode),
      .gated_clk  (record_clk)
    );

    always_ff @(posedge record_clk) begin
      record_index_q <= pending_index;
      record_state_q <= pending_state_q;
    end

    assign index_q[tag] = record_index_q;
    assign state_q[tag] = record_state_q;
  end

  assign tag_free = !in_flight_q[alloc_tag];

  // An entry that is released before it retires can only have been culled.
  // The guard covers the cycle before a new tag is recorded.
  assign retire_released = !in_flight_q[retire_tag] && !(pending_valid_q && pending_tag_q == retire_tag);

  always_comb begin
    state_busy = '0;
    for (int tag = 0; tag < TAGS; tag++) begin
      if (in_flight_q[tag]) begin
        state_busy[state_q[tag]] = 1'b1;
      end
    end
  end

  // BUSY BLOCKS
  always_comb begin
    busy_set = '0;
    busy_clear = '0;
    busy_set[pending_index] = pending_valid_q;
    for (int source = 0; source < 2*SLOTS; source++) begin
      if (release_valid[source] && !superseded_q[release_tag[TAG_W*source +: TAG_W]]) begin
        busy_clear[BLOCKS*(source/2) + int'(release_block[6*source +: 6])] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_q <= '0;
    end else begin
      busy_q <= (busy_q & ~busy_clear) | busy_set;
    end
  end

  assign block_busy = busy_q;

  // CHECKS
  // The last check guards the release order that the busy flags rely on.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert ((release_hit & ~in_flight_q) == '0);
      assert (!(pending_valid_q && in_flight_q[pending_tag_q]));
      for (int source = 0; source < 2*SLOTS; source++) begin
        for (int tag = 0; tag < TAGS; tag++) begin
          if (release_valid[source] && !superseded_q[release_tag[TAG_W*source +: TAG_W]]) begin
            assert (!(in_flight_q[tag] && !release_hit[tag] && index_q[tag] == {2'(source/2), release_block[6*source +: 6]}));
          end
        end
      end
    end
  end

endmodule
