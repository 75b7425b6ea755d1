`timescale 1ns/1ps

module shader_core (
  input  logic         rst_n,
  input  logic         sample,
  input  logic         drive,
  output logic         shd_valid,
  output logic [111:0] shd_data,
  input  logic         shd_ready
);

  import depth_pkg::*;
  import depth_model_pkg::*;
  import bench_pkg::*;

  quad_record offered;
  bit offering;
  bit offering_stray;

  initial begin
    shd_valid = 0;
    shd_data = '0;
    offered = null;
    offering = 0;
    offering_stray = 0;
  end

  function automatic bit [111:0] return_word(bit [6:0] tag, shading_t shading);
    bit [111:0] word = '0;
    word[S_DEPTH_LSB +: 96] = shading.depth;
    word[S_COVER_LSB +: 4] = shading.coverage;
    word[S_DEPTH_WRITTEN] = shading.depth_written;
    word[S_TAG_LSB +: 7] = tag;
    return word;
  endfunction

  // TRANSFER AT THE COMING EDGE
  always @(posedge sample) begin
    if (rst_n && offering && shd_valid && shd_ready) begin
      if (offering_stray)
        strays_accepted++;
      else begin
        foreach (shader_queue[index])
          if (shader_queue[index] == offered) begin
            shader_queue.delete(index);
            break;
          end
        returns_taken.push_back(offered);
      end
      offering = 0;
    end
  end

  // NEXT RETURN
  // Returns leave in random order, and everything held is discarded while rst_n is low.
  always @(posedge drive) begin
    if (!rst_n) begin
      offering = 0;
      shader_queue.delete();
      shd_valid <= 0;
    end else if (!offering) begin
      automatic int choices[$];
      foreach (shader_queue[index])
        if (!shader_queue[index].hold && !hold_returns)
          choices.push_back(index);
      if (stray_tags.size() != 0) begin
        automatic shading_t junk;
        junk.depth = {random_word(), random_word(), random_word()};
        junk.coverage = 4'hF;
        junk.depth_written = 1;
        offering = 1;
        offering_stray = 1;
        shd_valid <= 1;
        shd_data <= return_word(stray_tags.pop_front(), junk);
      end else if (choices.size() != 0 && chance(return_percent)) begin
        offered = shader_queue[choices[below(choices.size())]];
        offering = 1;
        offering_stray = 0;
        shd_valid <= 1;
        shd_data <= return_word(offered.tag, offered.shading);
      end else
        shd_valid <= 0;
    end
  end

endmodule
