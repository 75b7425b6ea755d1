// Two-entry buffer that takes a push whenever its registered ready is high.
module entry_buffer #(
  parameter int WIDTH = 129
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,
  input  logic             push_valid,
  input  logic [WIDTH-1:0] push_data,
  output logic             push_ready,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  input  logic             pop
);

  logic [1:0] count;
  logic [1:0] count_next;
  logic       write_pointer;
  logic       read_pointer;
  logic       push;

  assign push = push_valid & push_ready;
  assign count_next = count + {1'b0, push} - {1'b0, pop};
  assign head_valid = count != 2'd0;

  // POINTERS AND READY
  // Ready is set for the next cycle only while a push there cannot overflow,
  // whatever the consumer does.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 2'd0;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      push_ready <= 1'b0;
    end else begin
      count <= count_next;
      write_pointer <= write_pointer ^ push;
      read_pointer <= read_pointer ^ pop;
      push_ready <= count_next != 2'd2;
    end
  end

  // STORAGE
  for (genvar slot = 0; slot < 2; slot++) begin : g_slot
    logic             slot_clock;
    logic [WIDTH-1:0] data;

    clock_gate u_gate (
      .clk         (clk),
      .enable      ((push & (write_pointer == 1'(slot))) | ~rst_n),
      .test_enable (test_mode),
      .gated_clk   (slot_clock)
    );

    always_ff @(posedge slot_clock) begin
      if (!rst_n) begin
        data <= '0;
      end else begin
        data <= push_data;
      end
    end
  end

  assign head_data = read_pointer ? g_slot[1].data : g_slot[0].data;

endmodule
