`timescale 1ns/1ps

module dispatch_sink (
  input  logic         rst_n,
  input  logic         sample,
  input  logic         drive,
  input  logic [3:0]   disp_valid,
  input  logic [127:0] disp_data,
  output logic [3:0]   disp_ready
);

  import depth_pkg::*;
  import bench_pkg::*;

  bit [3:0] waiting;
  bit [31:0] waiting_word[4];

  initial begin
    disp_ready = '0;
    waiting = '0;
    for (int lane = 0; lane < 4; lane++)
      waiting_word[lane] = '0;
  end

  // TRANSFERS AT THE COMING EDGE
  always @(posedge sample) begin
    for (int lane = 0; lane < 4; lane++) begin
      automatic bit [31:0] word = disp_data[32*lane +: 32];
      if (checking && rst_n && waiting[lane] && (!disp_valid[lane] || word != waiting_word[lane]))
        fail($sformatf("dispatch lane %0d dropped or changed result %08h before it was taken", lane,
                       waiting_word[lane]));
      if (checking && rst_n && disp_valid[lane] && disp_ready[lane])
        results.push_back('{lane: lane, word: word});
      waiting[lane] = checking && rst_n && disp_valid[lane] && !disp_ready[lane];
      waiting_word[lane] = word;
    end
  end

  // READY
  // A shade result is held only while the shader core has no room, so no lane ever
  // waits for a late result.
  always @(posedge drive) begin
    automatic int room = shader_room - shader_queue.size();
    automatic bit [3:0] ready;
    for (int lane = 0; lane < 4; lane++) begin
      ready[lane] = chance(ready_percent);
      if (disp_valid[lane] && disp_data[32*lane + R_KIND_LSB +: 2] == KIND_SHADE) begin
        if (room <= 0)
          ready[lane] = 0;
        else if (ready[lane])
          room--;
      end
    end
    disp_ready <= ready;
  end

endmodule
