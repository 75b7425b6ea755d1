`timescale 1ns/1ps

module rast_driver (
  input  logic         rst_n,
  input  logic         sample,
  input  logic         drive,
  output logic [3:0]   rast_valid,
  output logic [511:0] rast_data,
  input  logic         rast_ready
);

  import bench_pkg::*;

  beat_t offered;
  int wait_cycles;
  bit waiting;
  bit [511:0] presented;

  // IDLE LANE DATA
  // An idle lane mostly keeps the last word sent on it and sometimes holds random
  // bits. A generator of its own leaves the sequences' random numbers as they were.
  longint unsigned idle_state = 64'hD1B54A32D192ED03;

  function automatic bit [31:0] idle_random();
    idle_state ^= idle_state >> 12;
    idle_state ^= idle_state << 25;
    idle_state ^= idle_state >> 27;
    return 32'((idle_state * 64'h2545F4914F6CDD1D) >> 32);
  endfunction

  function automatic bit [511:0] with_idle_lanes(beat_t beat, bit [511:0] previous);
    bit [511:0] data = beat.data;
    if (beat.exact)
      return data;
    for (int lane = 0; lane < 4; lane++)
      if (!beat.valid[lane]) begin
        if (idle_random() % 4 != 0)
          data[128*lane +: 128] = previous[128*lane +: 128];
        else
          data[128*lane +: 128] = {idle_random(), idle_random(), idle_random(), idle_random()};
      end
    return data;
  endfunction

  initial begin
    rast_valid = '0;
    rast_data = '0;
    presented = '0;
    wait_cycles = 0;
    waiting = 0;
    offered = '{default: 0};
  end

  // TRANSFER AT THE COMING EDGE
  always @(posedge sample) begin
    if (rst_n && rast_busy && rast_valid != 0 && rast_ready) begin
      accepted_beats.push_back(offered);
      rast_busy = 0;
    end
  end

  // NEXT BEAT
  // A beat offered when rst_n falls is dropped, like the rest of the traffic that the reset discards.
  always @(posedge drive) begin
    if (!rst_n) begin
      rast_busy = 0;
      waiting = 0;
      rast_valid <= '0;
    end else if (!rast_busy) begin
      if (!waiting && beat_queue.size() != 0) begin
        offered = beat_queue.pop_front();
        wait_cycles = offered.gap;
        waiting = 1;
      end
      if (waiting && wait_cycles > 0) begin
        wait_cycles--;
        rast_valid <= '0;
      end else if (waiting) begin
        waiting = 0;
        rast_busy = 1;
        presented = with_idle_lanes(offered, presented);
        rast_valid <= offered.valid;
        rast_data <= presented;
      end else
        rast_valid <= '0;
    end
  end

endmodule
