// Block minimum and maximum merged with the depths written by one slot.
module summary_merge
  import depth_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic [DEPTH_W-1:0]            current_min,
  input  logic [DEPTH_W-1:0]            current_max,
  input  logic [LANES-1:0][DEPTH_W-1:0] depth,
  input  logic [LANES-1:0]              write,
  input  logic [LANES-1:0][LANES-1:0]   order,
  output logic [DEPTH_W-1:0]            merged_min,
  output logic [DEPTH_W-1:0]            merged_max
);

  // Every lane is compared with the current summary in parallel, and the
  // lane order (bit [i][j] for i < j set when depth i <= depth j) was found
  // in S0. A lane wins when it is written, beyond the summary
  // and first among the written lanes, so the late write enables only drive
  // a one-hot select.
  logic [LANES-1:0] below;
  logic [LANES-1:0] above;
  logic [LANES-1:0] min_pick;
  logic [LANES-1:0] max_pick;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    assign below[lane] = depth[lane] < current_min;
    assign above[lane] = depth[lane] > current_max;
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      min_pick[lane] = write[lane] & below[lane];
      max_pick[lane] = write[lane] & above[lane];
      for (int other = 0; other < LANES; other++) begin
        if (other > lane) begin
          min_pick[lane] = min_pick[lane] & (~write[other] | order[lane][other]);
          max_pick[lane] = max_pick[lane] & (~write[other] | ~order[lane][other]);
        end else if (other < lane) begin
          min_pick[lane] = min_pick[lane] & (~write[other] | ~order[other][lane]);
          max_pick[lane] = max_pick[lane] & (~write[other] | order[other][lane]);
        end
      end
    end
  end

  always_comb begin
    merged_min = (min_pick == '0) ? current_min : '0;
    merged_max = (max_pick == '0) ? current_max : '0;
    for (int lane = 0; lane < LANES; lane++) begin
      merged_min = merged_min | ({DEPTH_W{min_pick[lane]}} & depth[lane]);
      merged_max = merged_max | ({DEPTH_W{max_pick[lane]}} & depth[lane]);
    end
  end

endmodule
