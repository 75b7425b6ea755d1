// Input queue of each tile slot, written by whole beats and read by its slice.
module slot_queues
  import depth_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_mode,
  input  logic [3:0]           write_lanes,     // lanes of the beat not yet written
  input  logic [3:0]           write_valid,     // lanes written this cycle
  input  logic [4*SLOTS-1:0]   write_queues,    // queues of lane i in [4*i +: 4]
  input  logic [4*ENTRY_W-1:0] write_entry,
  output logic [4*SLOTS-1:0]   bank_idle,       // bank i of queue s empty, in [4*s + i]
  output logic [4*SLOTS-1:0]   bank_head,       // bank holds entry 0
  output logic [4*SLOTS-1:0]   bank_next,       // bank holds entry 1 of a pair
  output logic [2*SLOTS-1:0]   in_valid,
  output logic [2*SLOTS*ENTRY_W-1:0] in_data,
  input  logic [2*SLOTS-1:0]   in_ready
);

  // PAIRS
  // Two quads of one word on neighbouring lanes of a beat are marked at the
  // write, so the read side only looks up one flag. Pairs split across
  // beats or by another lane of the queue go one by one. The partner lane
  // must hold a word of the same beat, since an idle lane keeps whatever
  // data the rasterizer left on it.
  logic [2:0] pair_start;

  for (genvar lane = 0; lane < 3; lane++) begin : g_pair
    logic [ENTRY_W-1:0] this_entry;
    logic [ENTRY_W-1:0] next_entry;

    assign this_entry = write_entry[ENTRY_W*lane +: ENTRY_W];
    assign next_entry = write_entry[ENTRY_W*(lane+1) +: ENTRY_W];
    assign pair_start[lane] = write_lanes[lane+1]
                           && this_entry[E_TYPE_LSB +: 2] == ENTRY_QUAD
                           && next_entry[E_TYPE_LSB +: 2] == ENTRY_QUAD
                           && write_queues[4*lane +: 4] == write_queues[4*(lane+1) +: 4]
                           && this_entry[E_Y_LSB +: 4] == next_entry[E_Y_LSB +: 4]
                           && !this_entry[E_X_LSB]
                           && this_entry[E_X_LSB + 1 +: 3] == next_entry[E_X_LSB + 1 +: 3]
                           && next_entry[E_X_LSB];
  end

  // Each queue has one entry register per rasterizer lane, so a beat is
  // written without a data mux. A small queue of bank numbers keeps the
  // arrival order across beats.
  for (genvar queue = 0; queue < SLOTS; queue++) begin : g_queue
    logic [3:0] occupied_q;
    logic [1:0] order [4];
    logic [1:0] order_write_q;
    logic [1:0] order_read_q;
    logic [ENTRY_W-1:0] bank [4];
    logic [3:0] bank_pair;

    logic [2:0] lane_hit;             // older candidate lanes of this queue
    logic [3:0] lane_write;
    logic [1:0] offset [4];
    logic [1:0] write_next;
    logic [3:0] head_bank_q;          // one-hot bank of order position order_read_q
    logic [3:0] second_bank_q;        // one-hot bank of the position after it
    logic [1:0] order_next [4];
    logic [1:0] read_next;
    logic [ENTRY_W-1:0] head;
    logic [ENTRY_W-1:0] second;
    logic pair;
    logic take_first;
    logic take_second;
    logic [3:0] popped;
    logic [3:0] head_select;
    logic [3:0] second_select;
    logic [1:0] pops;

    // WRITES
    for (genvar lane = 0; lane < 4; lane++) begin : g_lane
      logic bank_clk;
      logic [ENTRY_W-2:0] stored_q;
      logic pair_q;

      assign lane_write[lane] = write_valid[lane] && write_queues[4*lane + queue];

      clock_gate u_bank_gate (
        .clk        (clk),
        .enable     (lane_write[lane]),
        .test_enable(test_mode),
        .gated_clk  (bank_clk)
      );

      // The reserved top bit is not stored.
      always_ff @(posedge bank_clk) begin
        stored_q <= write_entry[ENTRY_W*lane +: ENTRY_W - 1];
        pair_q <= lane < 3 ? pair_start[lane % 3] : 1'b0;
      end

      assign bank[lane] = {1'b0, stored_q};
      assign bank_pair[lane] = pair_q;
    end

    // Order positions count the candidate lanes, so they settle before the
    // write enables. A written lane has every older candidate written too.
    for (genvar lane = 0; lane < 3; lane++) begin : g_candidate
      assign lane_hit[lane] = write_lanes[lane] && write_queues[4*lane + queue];
    end

    assign offset[0] = 2'd0;
    assign offset[1] = {1'b0, lane_hit[0]};
    assign offset[2] = {1'b0, lane_hit[0]} + {1'b0, lane_hit[1]};
    assign offset[3] = {1'b0, lane_hit[0]} + {1'b0, lane_hit[1]} + {1'b0, lane_hit[2]};

    // The written lanes are the oldest candidates, so the write position
    // moves past the youngest written lane. The enables arrive late and only
    // select among prepared positions.
    always_comb begin
      write_next = order_write_q;
      for (int lane = 0; lane < 4; lane++) begin
        if (lane_write[lane]) begin
          write_next = order_write_q + offset[lane] + 2'd1;
        end
      end
    end

    // READ
    // The banks at the read position and the one after it are kept one-hot
    // in registers, loaded from the next order and read position, so the
    // entry mux to the slices starts at a register and not at an order
    // lookup (the order lookup to in_data was the worst setup path of the
    // routed top in runs R18 to R22).
    always_comb begin
      head = '0;
      second = '0;
      for (int index = 0; index < 4; index++) begin
        head = head | ({ENTRY_W{head_bank_q[index]}} & bank[index]);
        second = second | ({ENTRY_W{second_bank_q[index]}} & bank[index]);
      end
    end

    // A marked bank is followed in order by its partner in the next bank,
    // which may be written a cycle later when the beat is split.
    assign pair = |(head_bank_q & bank_pair & {occupied_q[0], occupied_q[3:1]});

    assign in_valid[2*queue] = occupied_q != 4'd0;
    assign in_valid[2*queue+1] = in_valid[2*queue] && pair && in_ready[2*queue+1];
    assign in_data[2*ENTRY_W*queue +: ENTRY_W] = head;
    assign in_data[2*ENTRY_W*queue + ENTRY_W +: ENTRY_W] = second;

    assign take_first = in_valid[2*queue] && in_ready[2*queue];
    assign take_second = take_first && in_valid[2*queue+1];
    assign pops = {1'b0, take_first} + {1'b0, take_second};

    // in_ready arrives late, so the banks it would free are decoded from
    // registers first and in_ready only gates them.
    assign head_select = {4{in_valid[2*queue]}} & head_bank_q;
    assign second_select = {4{pair}} & second_bank_q;

    assign popped = ({4{in_ready[2*queue]}} & head_select)
                  | ({4{in_ready[2*queue] && in_ready[2*queue+1]}} & second_select);

    // A bank read at this edge can take a new entry at the same edge. The
    // classifier combines these with in_ready.
    assign bank_idle[4*queue +: 4] = ~occupied_q;
    assign bank_head[4*queue +: 4] = head_select;
    assign bank_next[4*queue +: 4] = second_select;

    // ORDER
    assign read_next = order_read_q + pops;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        occupied_q <= 4'd0;
        order_write_q <= 2'd0;
        order_read_q <= 2'd0;
        head_bank_q <= 4'b0001;
        second_bank_q <= 4'b0010;
      end else begin
        occupied_q <= (occupied_q & ~popped) | lane_write;
        order_write_q <= write_next;
        order_read_q <= read_next;
        head_bank_q <= 4'd1 << order_next[read_next];
        second_bank_q <= 4'd1 << order_next[read_next + 2'd1];
      end
    end

    for (genvar index = 0; index < 4; index++) begin : g_order
      logic [1:0] order_entry_q;

      // The reset keeps the head bank known while the queue is empty: in the
      // gate netlist an unknown head bank made in_valid of the second lane
      // unknown, though every value of it gave 0.
      always_comb begin
        order_next[index] = order_entry_q;
        for (int lane = 0; lane < 4; lane++) begin
          if (lane_write[lane] && order_write_q + offset[lane] == 2'(index)) begin
            order_next[index] = 2'(lane);
          end
        end
      end

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          order_entry_q <= 2'(index);
        end else begin
          order_entry_q <= order_next[index];
        end
      end

      assign order[index] = order_entry_q;
    end

    // CHECKS
    always_ff @(posedge clk) begin
      if (rst_n) begin
        assert (!(in_valid[2*queue+1]
                  && !(head[E_TYPE_LSB +: 2] == ENTRY_QUAD
                       && second[E_TYPE_LSB +: 2] == ENTRY_QUAD
                       && head[E_Y_LSB +: 4] == second[E_Y_LSB +: 4]
                       && !head[E_X_LSB]
                       && second[E_X_LSB]
                       && head[E_X_LSB + 1 +: 3] == second[E_X_LSB + 1 +: 3])));
        assert ((lane_write & occupied_q & ~popped) == 4'd0);
        assert (head_bank_q == 4'd1 << order[order_read_q]);
        assert (second_bank_q == 4'd1 << order[order_read_q + 2'd1]);
      end
    end
  end

endmodule
