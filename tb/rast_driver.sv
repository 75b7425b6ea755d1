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

  initial begin
    rast_valid = '0;
    rast_data = '0;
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
        rast_valid <= offered.valid;
        rast_data <= offered.data;
      end else
        rast_valid <= '0;
    end
  end

endmodule
