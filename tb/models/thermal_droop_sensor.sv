// Behavioural model of the thermal and droop sensor.
module thermal_droop_sensor (
  input  logic       clk,
  input  logic       enable,
  input  logic [7:0] droop_threshold,
  output logic [9:0] temp_code,
  output logic       droop,
  output logic       valid
);

  timeunit 1ns;
  timeprecision 1ps;

  initial begin
    temp_code = '0;
    droop = 1'b0;
    valid = 1'b0;
  end

  // SAMPLE
  // Outputs settle 2 ns after the edge from the values sampled at the edge.
  always @(posedge clk) begin
    if (enable) begin
      temp_code <= #2 sensor_env_pkg::temperature;
      droop <= #2 (sensor_env_pkg::supply < droop_threshold);
      valid <= #2 1'b1;
    end else begin
      temp_code <= #2 '0;
      droop <= #2 1'b0;
      valid <= #2 1'b0;
    end
  end

endmodule
