// Ports of the thermal and droop sensor macro, a black box in synthesis.
(* blackbox *)
module thermal_droop_sensor (
  input  logic       clk,
  input  logic       enable,
  input  logic [7:0] droop_threshold,
  output logic [9:0] temp_code,
  output logic       droop,
  output logic       valid
);
endmodule
