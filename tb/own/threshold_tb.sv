// Threshold crossing of depth_arbiter: a droop pulse and a temperature ramp reach the throttle ports.
`timescale 1ns/1ps
module threshold_tb;
  import sensor_env_pkg::temperature;
  import sensor_env_pkg::supply;

  // CONFIGURATION WORD
  localparam int KIND_BIT = 127;
  localparam int INDEX_LSB = 64;
  localparam logic [7:0] SENSOR_INDEX = 8'd3;
  localparam int ENABLE_BIT = 0;
  localparam int DROOP_LSB = 1;
  localparam int TEMPERATURE_LSB = 9;

  // SETTINGS AND ENVIRONMENT
  localparam logic [7:0] DROOP_THRESHOLD = 8'h40;
  localparam logic [9:0] TEMPERATURE_THRESHOLD = 10'd600;
  localparam int RAMP_START = 580;
  localparam int RAMP_END = 620;
  localparam logic [7:0] SUPPLY_NOMINAL = 8'hC0;
  localparam logic [7:0] SUPPLY_DROOP = 8'h30;

  // LIMITS
  // A sensor-domain flag reaches its port through two synchronizer stages and
  // a register. The fall after a sensor reset is bounded on that path to
  // 4 clk cycles from the sensor_clk edge, and the rise is held to the same.
  localparam int FLAG_CYCLES = 4;
  localparam int CORE_RESET_EDGES = 8;
  localparam int SENSOR_RESET_EDGES = 2;
  localparam int THROTTLE_RESET_EDGES = 3;
  localparam int SETTINGS_CYCLES = 2000;
  localparam int TIME_OUT_CYCLES = 6000;

  // CLOCKS
  // The halves sit on the 1 ps grid, so the period is exactly 909 ps.
  logic clk = 1'b0;
  logic sensor_clk = 1'b0;

  always begin
    #0.455 clk = 1'b1;
    #0.454 clk = 1'b0;
  end

  // The first sensor_clk edge falls mid-cycle of clk. 20 ns is 2 ps longer
  // than 22 clk periods, so the edges drift slowly against clk.
  localparam real SENSOR_PHASE_NS = 3.65;

  initial begin
    #(SENSOR_PHASE_NS);
    forever begin
      sensor_clk = 1'b1;
      #10 sensor_clk = 1'b0;
      #10;
    end
  end

  // PORTS
  logic rst_n;
  logic sensor_rst_n;
  logic [3:0] rast_valid = '0;
  logic [511:0] rast_data = '0;
  logic rast_ready;
  logic [3:0] disp_valid;
  logic [127:0] disp_data;
  logic shd_ready;
  logic throttle_over_temp;
  logic throttle_droop;
  logic [19:0] scan_out;

  depth_arbiter dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .sensor_clk        (sensor_clk),
    .sensor_rst_n      (sensor_rst_n),
    .rast_valid        (rast_valid),
    .rast_data         (rast_data),
    .rast_ready        (rast_ready),
    .disp_valid        (disp_valid),
    .disp_data         (disp_data),
    .disp_ready        (4'hF),
    .shd_valid         (1'b0),
    .shd_data          (112'd0),
    .shd_ready         (shd_ready),
    .throttle_over_temp(throttle_over_temp),
    .throttle_droop    (throttle_droop),
    .scan_en           (1'b0),
    .test_mode         (1'b0),
    .scan_in           (20'd0),
    .scan_out          (scan_out)
  );

  task automatic fail(input string text);
    $display("THRESHOLD FAIL: %s", text);
    $finish;
  endtask

  // EXPECTED SENSOR FLAGS
  // The flags that the sensor domain must hold, from the sensor's pins at
  // each sensor_clk edge. The droop flag follows the sampled droop output.
  // The over-temperature flag is set at the edge after the one that samples
  // a code at or above the threshold.
  localparam int DROOP = 0;
  localparam int OVER_TEMP = 1;
  string names [2] = '{"throttle_droop", "throttle_over_temp"};
  logic [1:0] expected = 2'b00;
  logic [9:0] sampled_code = '0;
  int clk_edges = 0;
  int changed_edge [2] = '{0, 0};
  realtime changed_time [2] = '{0.0, 0.0};
  bit waiting [2] = '{0, 0};
  int crossing_edge = -1;
  realtime crossing_time = 0.0;

  always @(posedge clk)
    clk_edges++;

  always @(posedge sensor_clk) begin
    logic [1:0] next;
    next = expected;
    if (sensor_rst_n !== 1'b1 || dut.u_sensor.enable !== 1'b1) begin
      next = 2'b00;
      sampled_code = '0;
    end else begin
      if (dut.u_sensor.droop_threshold !== DROOP_THRESHOLD)
        fail($sformatf("sensor droop threshold %h, programmed %h", dut.u_sensor.droop_threshold, DROOP_THRESHOLD));
      next[OVER_TEMP] = sampled_code >= TEMPERATURE_THRESHOLD;
      if (dut.u_sensor.valid === 1'b1) begin
        if (crossing_edge < 0 && dut.u_sensor.temp_code >= TEMPERATURE_THRESHOLD) begin
          crossing_edge = clk_edges;
          crossing_time = $realtime;
        end
        sampled_code = dut.u_sensor.temp_code;
        next[DROOP] = dut.u_sensor.droop === 1'b1;
      end
    end
    for (int flag = 0; flag < 2; flag++) begin
      if (next[flag] != expected[flag]) begin
        changed_edge[flag] = clk_edges;
        changed_time[flag] = $realtime;
        waiting[flag] = 1;
      end
    end
    expected = next;
  end

  // PORT CHECK
  // Each port must follow its flag within FLAG_CYCLES rising edges of clk and
  // may not change otherwise. Checked mid-cycle from the third edge of the
  // core reset, by which both flags must be 0.
  bit checking = 0;
  int rise_cycles [2] = '{-1, -1};
  int fall_cycles [2] = '{-1, -1};
  int over_temp_from_sample = -1;

  always @(negedge clk) begin
    if (checking) begin
      for (int flag = 0; flag < 2; flag++) begin
        int cycles;
        logic port;
        cycles = clk_edges - changed_edge[flag];
        port = (flag == DROOP) ? throttle_droop : throttle_over_temp;
        if (port === expected[flag]) begin
          if (waiting[flag]) begin
            waiting[flag] = 0;
            if (expected[flag]) begin
              rise_cycles[flag] = cycles;
            end else begin
              fall_cycles[flag] = cycles;
            end
            if (flag == OVER_TEMP && expected[flag]) begin
              over_temp_from_sample = clk_edges - crossing_edge;
              $display("%s rose %0d clk cycles after the sensor_clk edge at %0.3f ns that set its flag (limit %0d), %0d after the edge at %0.3f ns that sampled code %0d",
                       names[flag], cycles, changed_time[flag], FLAG_CYCLES, over_temp_from_sample, crossing_time,
                       TEMPERATURE_THRESHOLD);
            end else begin
              $display("%s %s %0d clk cycles after the sensor_clk edge at %0.3f ns (limit %0d)",
                       names[flag], expected[flag] ? "rose" : "fell", cycles, changed_time[flag], FLAG_CYCLES);
            end
          end
        end else if (waiting[flag]) begin
          if (cycles >= FLAG_CYCLES)
            fail($sformatf("%s did not %s within %0d clk cycles of the sensor_clk edge at %0.3f ns",
                           names[flag], expected[flag] ? "rise" : "fall", FLAG_CYCLES, changed_time[flag]));
        end else if (port === 1'b1 && flag == OVER_TEMP) begin
          fail($sformatf("throttle_over_temp high before the crossing, sampled code %0d against the threshold %0d",
                         sampled_code, TEMPERATURE_THRESHOLD));
        end else if (port === 1'b1) begin
          fail("throttle_droop high before the crossing, no droop sampled");
        end else begin
          fail($sformatf("%s is %b while its sensor flag is %b", names[flag], port, expected[flag]));
        end
      end
    end
  end

  // RASTERIZER
  // A beat is offered at the falling edge and held until a rising edge where
  // rast_ready is high.
  task automatic send_word(input logic [127:0] word);
    int cycles;
    @(negedge clk);
    rast_data <= {384'd0, word};
    rast_valid <= 4'b0001;
    cycles = 0;
    do begin
      @(posedge clk);
      cycles++;
      if (cycles > SETTINGS_CYCLES)
        fail($sformatf("SENSOR word not taken within %0d clk cycles", SETTINGS_CYCLES));
    end while (rast_ready !== 1'b1);
    @(negedge clk);
    rast_valid <= '0;
    rast_data <= '0;
  endtask

  // SEQUENCE
  logic [63:0] sensor_value;
  logic [127:0] sensor_word;

  initial begin
    temperature = RAMP_START;
    supply = SUPPLY_NOMINAL;
    sensor_value = '0;
    sensor_value[ENABLE_BIT] = 1'b1;
    sensor_value[DROOP_LSB +: 8] = DROOP_THRESHOLD;
    sensor_value[TEMPERATURE_LSB +: 10] = TEMPERATURE_THRESHOLD;
    void'($value$plusargs("sensor_value=%h", sensor_value));
    sensor_word = '0;
    sensor_word[KIND_BIT] = 1'b1;
    sensor_word[INDEX_LSB +: 8] = SENSOR_INDEX;
    sensor_word[63:0] = sensor_value;
    $display("SENSOR word %h: enable %0d, droop threshold %h, temperature threshold %0d",
             sensor_word, sensor_value[ENABLE_BIT], sensor_value[DROOP_LSB +: 8],
             sensor_value[TEMPERATURE_LSB +: 10]);

    // POWER-ON RESET
    // Both resets fall before the first edges and are held for their minimum
    // lengths.
    #0.1;
    rst_n = 1'b0;
    sensor_rst_n = 1'b0;
    fork
      begin
        repeat (THROTTLE_RESET_EDGES) @(posedge clk);
        checking = 1;
      end
      begin
        repeat (CORE_RESET_EDGES) @(posedge clk);
        #0.2 rst_n = 1'b1;
      end
      begin
        repeat (SENSOR_RESET_EDGES) @(posedge sensor_clk);
        #3 sensor_rst_n = 1'b1;
      end
    join

    // SENSOR SETTINGS
    send_word(sensor_word);
    for (int cycle = 0; dut.u_sensor.enable !== 1'b1; cycle++) begin
      if (cycle == SETTINGS_CYCLES)
        fail($sformatf("sensor not enabled within %0d clk cycles of the SENSOR word", SETTINGS_CYCLES));
      @(posedge clk);
    end
    $display("sensor enabled at %0.3f ns", $realtime);
    repeat (6) @(negedge sensor_clk);

    // DROOP PULSE
    // The supply is below the droop threshold for one sample.
    @(negedge sensor_clk);
    supply = SUPPLY_DROOP;
    @(negedge sensor_clk);
    supply = SUPPLY_NOMINAL;
    repeat (6) @(negedge sensor_clk);

    // TEMPERATURE RAMP
    for (int code = RAMP_START + 1; code <= RAMP_END; code++) begin
      @(negedge sensor_clk);
      temperature = code;
    end
    repeat (6) @(negedge sensor_clk);
    @(negedge sensor_clk);
    temperature = RAMP_START;
    repeat (6) @(negedge sensor_clk);

    // RESULT
    for (int flag = 0; flag < 2; flag++) begin
      if (rise_cycles[flag] < 0 || fall_cycles[flag] < 0)
        fail($sformatf("%s did not both rise and fall", names[flag]));
    end
    $display("THRESHOLD PASS: throttle_droop rose after %0d and fell after %0d, throttle_over_temp rose after %0d and fell after %0d clk cycles (limit %0d), %0d clk cycles from sampling code %0d to throttle_over_temp",
             rise_cycles[DROOP], fall_cycles[DROOP], rise_cycles[OVER_TEMP], fall_cycles[OVER_TEMP], FLAG_CYCLES,
             over_temp_from_sample, TEMPERATURE_THRESHOLD);
    $finish;
  end

  initial begin
    repeat (TIME_OUT_CYCLES) @(posedge clk);
    fail($sformatf("time-out after %0d clk cycles", TIME_OUT_CYCLES));
  end

endmodule
