// Result buffers of the four slices and the dispatch lane registers.
module result_output
  import depth_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     test_mode,
  input  logic                     port_enable,

  // slices
  input  logic [2*SLOTS-1:0]       out_valid,
  input  logic [2*SLOTS*RESULT_W-1:0] out_data,
  output logic [2*SLOTS-1:0]       out_credit,

  // dispatch port
  output logic [SLOTS-1:0]         disp_valid,
  output logic [SLOTS*RESULT_W-1:0] disp_data,
  input  logic [SLOTS-1:0]         disp_ready,

  // reorder and counter updates
  output logic [SLOTS-1:0]         shade_valid,
  output logic [SLOTS*TAG_W-1:0]   shade_tag,
  output logic [2*SLOTS-1:0]       release_valid,
  output logic [2*SLOTS*TAG_W-1:0] release_tag,
  output logic [2*SLOTS*6-1:0]     release_block
);

  localparam int DEPTH = RESULT_CREDITS;
  localparam int ROWS = DEPTH / 2;
  localparam int POINTER_W = $clog2(DEPTH);
  localparam int STORED_W = R_SLOT_LSB;        // slot and reserved bits are implied by the buffer
  localparam int LANE_W = RESULT_W - 1;

  logic [SLOTS-1:0] lane_valid_q;
  logic [LANE_W-1:0] lane_data [SLOTS];

  logic [SLOTS-1:0] taken;
  logic [SLOTS-1:0] lane_free;
  logic [SLOTS-1:0] waiting;          // buffer not empty
  logic [SLOTS-1:0] want;             // two or more results buffered
  logic [SLOTS-1:0] offer_empty;      // lane empty and its own slice has nothing waiting
  logic [SLOTS-1:0] offer_taken;      // lane full and its own slice has nothing waiting
  logic [SLOTS-1:0] lent;             // lane L takes another slice's second result if free
  logic [1:0] borrower [SLOTS];
  logic [SLOTS-1:0] lender [SLOTS];   // one-hot lane lent to slice s
  logic [SLOTS-1:0] second_free;      // the second lane of slice s is free
  logic [SLOTS-1:0] own_ready;        // own lane loads if it is free
  logic [SLOTS-1:0] own_load;
  logic [SLOTS-1:0] extra_load;
  logic [STORED_W-1:0] own_word [SLOTS];
  logic [STORED_W-1:0] second_word [SLOTS];

  // LANE STATE
  for (genvar lane = 0; lane < SLOTS; lane++) begin : g_lane_state
    assign taken[lane] = lane_valid_q[lane] && port_enable && disp_ready[lane];
    assign lane_free[lane] = !lane_valid_q[lane] || taken[lane];
  end

  // SECOND LANES
  // A slice with two results buffered may send its second on a lane whose
  // own slice has nothing buffered, if that lane is empty or its result is
  // taken in this cycle. Round d pairs slice s with lane s XOR d, a
  // permutation, so no two slices claim one lane in a round. Empty lanes are
  // matched first, so that a lane held by back-pressure does not take a
  // slice that an empty lane could serve. The match uses registers only, and
  // disp_ready only confirms a full lane at the end.
  always_comb begin
    logic [SLOTS-1:0] slice_open;
    logic [SLOTS-1:0] lane_open;

    slice_open = want;
    lent = '0;
    for (int lane = 0; lane < SLOTS; lane++) begin
      borrower[lane] = 2'(lane);
      lender[lane] = '0;
    end
    for (int pass = 0; pass < 2; pass++) begin
      lane_open = pass == 0 ? offer_empty : offer_taken;
      for (int distance = 1; distance < SLOTS; distance++) begin
        for (int slice = 0; slice < SLOTS; slice++) begin
          if (slice_open[slice] && lane_open[slice ^ distance]) begin
            lent[slice ^ distance] = 1'b1;
            borrower[slice ^ distance] = 2'(slice);
            lender[slice][slice ^ distance] = 1'b1;
            slice_open[slice] = 1'b0;
            lane_open[slice ^ distance] = 1'b0;
          end
        end
      end
    end
  end

  for (genvar slice = 0; slice < SLOTS; slice++) begin : g_slice
    logic [POINTER_W-1:0] write_pointer_q;
    logic read_odd_q;                      // read pointer bit 0
    logic [ROWS-1:0] even_row_q;           // one-hot rows of the head and the next entry
    logic [ROWS-1:0] odd_row_q;
    logic [DEPTH:1] fill_q;                // bit i set when i or more results are buffered
    logic [1:0] credit_q;

    logic [STORED_W-1:0] result [2];
    logic [STORED_W-1:0] first;
    logic [STORED_W-1:0] bank_in [2];
    logic [STORED_W-1:0] bank_out [2];
    logic [STORED_W-1:0] storage [DEPTH];
    logic [DEPTH-1:0] write_select;
    logic any_in;
    logic both_in;
    logic [1:0] writes;
    logic [1:0] pops;                      // taken from the buffer if the own lane is free
    logic [DEPTH:1] fill_kept;
    logic [DEPTH:1] fill_single;
    logic [DEPTH:1] fill_double;
    logic [DEPTH:1] fill_popped;
    logic even_step;
    logic odd_step;
    logic read_clk;
    logic unused_slot;

    // RESULT WORDS
    for (genvar index = 0; index < 2; index++) begin : g_result
      assign result[index] = out_data[RESULT_W*(2*slice + index) +: STORED_W];
    end

    assign unused_slot = ^{out_data[RESULT_W*2*slice + STORED_W +: RESULT_W - STORED_W],
                           out_data[RESULT_W*(2*slice+1) + STORED_W +: RESULT_W - STORED_W]};

    assign any_in = out_valid[2*slice] || out_valid[2*slice+1];
    assign both_in = out_valid[2*slice] && out_valid[2*slice+1];
    assign first = out_valid[2*slice] ? result[0] : result[1];
    assign writes = {1'b0, out_valid[2*slice]} + {1'b0, out_valid[2*slice+1]};

    // BUFFER
    // Entry i sits in bank i[0], so the head and the entry after it always
    // come from different banks. Arrivals are written even when the head is
    // sent straight on, which keeps the pointers in step.
    assign bank_in[0] = write_pointer_q[0] ? result[1] : first;
    assign bank_in[1] = write_pointer_q[0] ? first : result[1];

    always_comb begin
      write_select = '0;
      write_select[write_pointer_q] = any_in;
      write_select[write_pointer_q + POINTER_W'(1)] = both_in;
    end

    for (genvar index = 0; index < DEPTH; index++) begin : g_entry
      logic entry_clk;
      logic [STORED_W-1:0] stored_q;

      clock_gate u_entry_gate (
        .clk        (clk),
        .enable     (write_select[index]),
        .test_enable(test_mode),
        .gated_clk  (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        stored_q <= bank_in[index % 2];
      end

      assign storage[index] = stored_q;
    end

    always_comb begin
      bank_out[0] = '0;
      bank_out[1] = '0;
      for (int row = 0; row < ROWS; row++) begin
        bank_out[0] = bank_out[0] | ({STORED_W{even_row_q[row]}} & storage[2*row]);
        bank_out[1] = bank_out[1] | ({STORED_W{odd_row_q[row]}} & storage[2*row + 1]);
      end
    end

    // HEAD AND SECOND RESULT
    assign waiting[slice] = fill_q[1];
    assign want[slice] = fill_q[2];
    assign offer_empty[slice] = !lane_valid_q[slice] && !waiting[slice];
    assign offer_taken[slice] = lane_valid_q[slice] && !waiting[slice];

    assign own_word[slice] = !waiting[slice] ? first : (read_odd_q ? bank_out[1] : bank_out[0]);
    assign second_word[slice] = read_odd_q ? bank_out[0] : bank_out[1];

    // disp_ready arrives late, so every update is prepared for a free own
    // lane, with and without a free second lane, and selected by lane_free
    // at the end. A lent lane gives its own slice's arrival no load, so that
    // result stays buffered and leaves on its own lane in a later cycle.
    assign second_free[slice] = |(lender[slice] & lane_free);
    assign own_ready[slice] = !lent[slice] && (waiting[slice] || any_in);
    assign own_load[slice] = lane_free[slice] && own_ready[slice];
    assign extra_load[slice] = second_free[slice] && own_load[slice];
    assign pops = {1'b0, own_ready[slice]} + {1'b0, second_free[slice] && own_ready[slice]};

    // The fill level is a thermometer code, so lane_free and second_free
    // select between shifted copies without a carry chain. The credits keep
    // the level at or below DEPTH before the pops.
    always_comb begin
      case (writes)
        2'd1: fill_kept = {fill_q[DEPTH-1:1], 1'b1};
        2'd2: fill_kept = {fill_q[DEPTH-2:1], 2'b11};
        default: fill_kept = fill_q;
      endcase
      fill_single = own_ready[slice] ? {1'b0, fill_kept[DEPTH:2]} : fill_kept;
      fill_double = own_ready[slice] ? {2'b00, fill_kept[DEPTH:3]} : fill_kept;
      fill_popped = second_free[slice] ? fill_double : fill_single;
    end

    // Row pointers: a step of one moves the row of the bank that held the
    // head, a step of two moves both.
    assign even_step = own_ready[slice] && (second_free[slice] || !read_odd_q);
    assign odd_step = own_ready[slice] && (second_free[slice] || read_odd_q);

    // The read pointers move only when the own lane is free, so the own
    // disp_ready drives just their clock gate enable. The second lane's
    // disp_ready only turns a step of one into a step of two.
    clock_gate u_read_gate (
      .clk        (clk),
      .enable     (lane_free[slice] || !rst_n),
      .test_enable(test_mode),
      .gated_clk  (read_clk)
    );

    always_ff @(posedge read_clk) begin
      if (!rst_n) begin
        read_odd_q <= 1'b0;
        even_row_q <= ROWS'(1);
        odd_row_q <= ROWS'(1);
      end else begin
        read_odd_q <= read_odd_q ^ pops[0];
        if (even_step) begin
          even_row_q <= {even_row_q[ROWS-2:0], even_row_q[ROWS-1]};
        end
        if (odd_step) begin
          odd_row_q <= {odd_row_q[ROWS-2:0], odd_row_q[ROWS-1]};
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_pointer_q <= '0;
        fill_q <= '0;
        credit_q <= 2'b00;
      end else begin
        write_pointer_q <= write_pointer_q + POINTER_W'(writes);
        fill_q <= lane_free[slice] ? fill_popped : fill_kept;
        credit_q <= {extra_load[slice], own_load[slice]};
      end
    end

    assign out_credit[2*slice +: 2] = credit_q;

    // CHECKS
    always_ff @(posedge clk) begin
      if (rst_n) begin
        assert (!(writes == 2'd1 && fill_q[DEPTH]) && !(writes == 2'd2 && fill_q[DEPTH-1]));
        assert (!(pops == 2'd2 && !fill_q[1]));
      end
    end
  end

  // DISPATCH LANES
  // The top writes the slot field, since every slice sends 0 there.
  for (genvar lane = 0; lane < SLOTS; lane++) begin : g_lane
    logic [SLOTS-1:0] lend_ready;          // one-hot borrower, if its own lane loads
    logic lent_load;
    logic data_load;
    logic data_clk;
    logic [LANE_W-1:0] data_q;

    // The borrower is decoded from registers, so disp_ready of both lanes
    // enters only the last AND-OR.
    always_comb begin
      for (int slice = 0; slice < SLOTS; slice++) begin
        lend_ready[slice] = lent[lane] && borrower[lane] == 2'(slice) && own_ready[slice];
      end
    end

    assign lent_load = lane_free[lane] && |(lend_ready & lane_free);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        lane_valid_q[lane] <= 1'b0;
      end else if (own_load[lane] || lent_load) begin
        lane_valid_q[lane] <= 1'b1;
      end else if (taken[lane]) begin
        lane_valid_q[lane] <= 1'b0;
      end
    end

    // A free lane with nothing to load turns invalid, so it may take a word
    // whatever happens to the result. disp_ready reaches the data only
    // through the gate enable, which keeps it off the word select.
    assign data_load = lane_free[lane];

    clock_gate u_data_gate (
      .clk        (clk),
      .enable     (data_load),
      .test_enable(test_mode),
      .gated_clk  (data_clk)
    );

    always_ff @(posedge data_clk) begin
      if (lent[lane]) begin
        data_q <= {borrower[lane], second_word[borrower[lane]]};
      end else begin
        data_q <= {2'(lane), own_word[lane]};
      end
    end

    assign lane_data[lane] = data_q;

    assign disp_valid[lane] = lane_valid_q[lane] & port_enable;
    assign disp_data[RESULT_W*lane +: RESULT_W] = {1'b0, lane_data[lane]};
  end

  // UPDATES
  // A dispatched shade result starts its entry waiting for the return, and
  // a late or culled result ends its quad's time in flight when it arrives.
  logic [SLOTS-1:0] shade_valid_q;
  logic [TAG_W-1:0] shade_tag_q [SLOTS];
  logic [2*SLOTS-1:0] release_valid_q;
  logic [TAG_W-1:0] release_tag_q [2*SLOTS];
  logic [5:0] release_block_q [2*SLOTS];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shade_valid_q <= '0;
      release_valid_q <= '0;
    end else begin
      for (int lane = 0; lane < SLOTS; lane++) begin
        shade_valid_q[lane] <= taken[lane] && lane_data[lane][R_KIND_LSB +: 2] == KIND_SHADE;
      end
      for (int source = 0; source < 2*SLOTS; source++) begin
        release_valid_q[source] <= out_valid[source] && out_data[RESULT_W*source + R_KIND_LSB + 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < SLOTS; lane++) begin
      shade_tag_q[lane] <= lane_data[lane][R_TAG_LSB +: TAG_W];
    end
    for (int source = 0; source < 2*SLOTS; source++) begin
      release_tag_q[source] <= out_data[RESULT_W*source + R_TAG_LSB +: TAG_W];
      release_block_q[source] <= {out_data[RESULT_W*source + R_Y_LSB + 1 +: 3], out_data[RESULT_W*source + R_X_LSB + 1 +: 3]};
    end
  end

  assign shade_valid = shade_valid_q;
  for (genvar lane = 0; lane < SLOTS; lane++) begin : g_shade
    assign shade_tag[TAG_W*lane +: TAG_W] = shade_tag_q[lane];
  end
  for (genvar source = 0; source < 2*SLOTS; source++) begin : g_release
    assign release_valid[source] = release_valid_q[source];
    assign release_tag[TAG_W*source +: TAG_W] = release_tag_q[source];
    assign release_block[6*source +: 6] = release_block_q[source];
  end

endmodule
