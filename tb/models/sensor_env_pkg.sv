// Temperature and supply seen by the sensor model, set by the testbench.
package sensor_env_pkg;

  logic [9:0] temperature = 10'd300;        // sensor code
  logic [7:0] supply = 8'd200;              // compared with droop_threshold

endpackage
