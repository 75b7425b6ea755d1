// Four-state reset check of depth_arbiter: no control signal is unknown once reset has acted.
`timescale 1ns/1ps
module reset_x_tb;
  import depth_pkg::*;

  logic clk = 1'b0;
  logic sensor_clk = 1'b0;
  logic rst_n;
  logic sensor_rst_n;
  logic [3:0] rast_valid = '0;
  logic [4*QUAD_W-1:0] rast_data = '0;
  logic rast_ready;
  logic [3:0] disp_valid;
  logic [4*RESULT_W-1:0] disp_data;
  logic [3:0] disp_ready = 4'hF;
  logic shd_valid = 1'b0;
  logic [RETURN_W-1:0] shd_data = '0;
  logic shd_ready;
  logic throttle_over_temp;
  logic throttle_droop;
  logic [TOP_CHAINS-1:0] scan_out;

  always #0.4545 clk = ~clk;
  always #10 sensor_clk = ~sensor_clk;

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
    .disp_ready        (disp_ready),
    .shd_valid         (shd_valid),
    .shd_data          (shd_data),
    .shd_ready         (shd_ready),
    .throttle_over_temp(throttle_over_temp),
    .throttle_droop    (throttle_droop),
    .scan_en           (1'b0),
    .test_mode         (1'b0),
    .scan_in           ({TOP_CHAINS{1'b0}}),
    .scan_out          (scan_out)
  );

  // CHECKED SIGNALS
  // Ports close at once on rst_n, the throttle flags fall by the third edge,
  // and everything else has taken its reset by the end of the minimum reset.
  logic check_ports = 1'b0;
  logic check_throttle = 1'b0;
  logic check_core = 1'b0;
  logic check_sensor = 1'b0;
  localparam int CONTROLS = 37;
  logic [CONTROLS-1:0] unknown;
  string names [CONTROLS];
  int unknown_samples [CONTROLS];
  realtime first_unknown [CONTROLS];
  realtime last_unknown [CONTROLS];
  int samples = 0;

  `define CONTROL(index, enable, name, signal) \
    assign unknown[index] = enable && (^(signal) === 1'bx); \
    initial names[index] = name;

  `CONTROL(0, check_ports, "rast_ready", rast_ready)
  `CONTROL(1, check_ports, "shd_ready", shd_ready)
  `CONTROL(2, check_ports, "disp_valid", disp_valid)
  `CONTROL(3, check_throttle, "throttle_over_temp", throttle_over_temp)
  `CONTROL(4, check_throttle, "throttle_droop", throttle_droop)
  `CONTROL(5, check_core, "u_slice0.rst_n", dut.u_slice0.rst_n)
  `CONTROL(6, check_core, "u_slice1.rst_n", dut.u_slice1.rst_n)
  `CONTROL(7, check_core, "u_slice2.rst_n", dut.u_slice2.rst_n)
  `CONTROL(8, check_core, "u_slice3.rst_n", dut.u_slice3.rst_n)
  `CONTROL(9, check_core, "u_slice0.in_valid", dut.u_slice0.in_valid)
  `CONTROL(10, check_core, "u_slice1.in_valid", dut.u_slice1.in_valid)
  `CONTROL(11, check_core, "u_slice2.in_valid", dut.u_slice2.in_valid)
  `CONTROL(12, check_core, "u_slice3.in_valid", dut.u_slice3.in_valid)
  `CONTROL(13, check_core, "u_slice0.in_ready", dut.u_slice0.in_ready)
  `CONTROL(14, check_core, "u_slice1.in_ready", dut.u_slice1.in_ready)
  `CONTROL(15, check_core, "u_slice2.in_ready", dut.u_slice2.in_ready)
  `CONTROL(16, check_core, "u_slice3.in_ready", dut.u_slice3.in_ready)
  `CONTROL(17, check_core, "u_slice0.late_valid", dut.u_slice0.late_valid)
  `CONTROL(18, check_core, "u_slice1.late_valid", dut.u_slice1.late_valid)
  `CONTROL(19, check_core, "u_slice2.late_valid", dut.u_slice2.late_valid)
  `CONTROL(20, check_core, "u_slice3.late_valid", dut.u_slice3.late_valid)
  `CONTROL(21, check_core, "u_slice0.late_ready", dut.u_slice0.late_ready)
  `CONTROL(22, check_core, "u_slice1.late_ready", dut.u_slice1.late_ready)
  `CONTROL(23, check_core, "u_slice2.late_ready", dut.u_slice2.late_ready)
  `CONTROL(24, check_core, "u_slice3.late_ready", dut.u_slice3.late_ready)
  `CONTROL(25, check_core, "u_slice0.out_valid", dut.u_slice0.out_valid)
  `CONTROL(26, check_core, "u_slice1.out_valid", dut.u_slice1.out_valid)
  `CONTROL(27, check_core, "u_slice2.out_valid", dut.u_slice2.out_valid)
  `CONTROL(28, check_core, "u_slice3.out_valid", dut.u_slice3.out_valid)
  `CONTROL(29, check_core, "u_slice0.out_credit", dut.u_slice0.out_credit)
  `CONTROL(30, check_core, "u_slice1.out_credit", dut.u_slice1.out_credit)
  `CONTROL(31, check_core, "u_slice2.out_credit", dut.u_slice2.out_credit)
  `CONTROL(32, check_core, "u_slice3.out_credit", dut.u_slice3.out_credit)
  `CONTROL(33, check_sensor, "u_sensor.enable", dut.u_sensor.enable)
  `CONTROL(34, check_sensor, "u_sensor.droop_threshold", dut.u_sensor.droop_threshold)
`ifndef TOP_NETLIST
  `CONTROL(35, check_core, "sensor request", dut.u_sensor_control.request_q)
  `CONTROL(36, check_sensor, "sensor acknowledge", dut.u_sensor_control.acknowledge_q)
`else
  `CONTROL(35, 1'b0, "sensor request (RTL only)", 1'b0)
  `CONTROL(36, 1'b0, "sensor acknowledge (RTL only)", 1'b0)
`endif

  always @(negedge clk) begin
    samples++;
    for (int index = 0; index < CONTROLS; index++) begin
      if (unknown[index]) begin
        if (unknown_samples[index] == 0) begin
          first_unknown[index] = $realtime;
        end
        unknown_samples[index]++;
        last_unknown[index] = $realtime;
      end
    end
  end

  // SHADER CORE
  // Every shade result is answered in order with four written depths.
  logic [TAG_W-1:0] shade_tags [$];
  int final_results = 0;
  int shade_results = 0;
  int returns = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      shade_tags.delete();
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        if (disp_valid[lane] === 1'b1 && disp_ready[lane] === 1'b1) begin
          if (disp_data[RESULT_W*lane + R_KIND_LSB +: 2] == KIND_SHADE) begin
            shade_tags.push_back(disp_data[RESULT_W*lane + R_TAG_LSB +: TAG_W]);
            shade_results++;
          end else begin
            final_results++;
          end
        end
      end
      if (shd_valid === 1'b1 && shd_ready === 1'b1) begin
        void'(shade_tags.pop_front());
        returns++;
      end
    end
  end

  always @(negedge clk) begin
    if (rst_n && shade_tags.size() > 0) begin
      shd_valid <= 1'b1;
      shd_data <= '0;
      shd_data[S_TAG_LSB +: TAG_W] <= shade_tags[0];
      shd_data[S_DEPTH_WRITTEN] <= 1'b1;
      shd_data[S_COVER_LSB +: 4] <= 4'hF;
      for (int sample = 0; sample < 4; sample++) begin
        shd_data[S_DEPTH_LSB + DEPTH_W*sample +: DEPTH_W] <= 24'h000400 + sample;
      end
    end else begin
      shd_valid <= 1'b0;
    end
  end

  // RASTERIZER
  function automatic logic [QUAD_W-1:0] quad(input int slot, input int x, input int y, input int id,
                                             input logic may_discard);
    logic [QUAD_W-1:0] word;
    word = '0;
    for (int sample = 0; sample < 4; sample++) begin
      word[Q_DEPTH_LSB + DEPTH_W*sample +: DEPTH_W] = 24'h008000 + 24'(16*id + sample);
    end
    word[Q_COVER_LSB +: 4] = 4'hF;
    word[Q_SLOT_LSB +: 2] = 2'(slot);
    word[Q_X_LSB +: 4] = 4'(x);
    word[Q_Y_LSB +: 4] = 4'(y);
    word[Q_ID_LSB +: 8] = 8'(id);
    word[Q_MAY_DISCARD] = may_discard;
    return word;
  endfunction

  function automatic logic [QUAD_W-1:0] config_word(input logic [7:0] index, input logic [63:0] value);
    logic [QUAD_W-1:0] word;
    word = '0;
    word[Q_KIND] = 1'b1;
    word[C_INDEX_LSB +: 8] = index;
    word[63:0] = value;
    return word;
  endfunction

  int quads_sent = 0;

  task automatic send_beat(input logic [3:0] valid, input logic [4*QUAD_W-1:0] data);
    @(negedge clk);
    rast_valid <= valid;
    rast_data <= data;
    do @(posedge clk); while (rast_ready !== 1'b1);
    @(negedge clk);
    rast_valid <= '0;
    rast_data <= '0;
  endtask

  task automatic send_quads(input int first_id, input logic may_discard);
    logic [4*QUAD_W-1:0] data;
    for (int lane = 0; lane < 4; lane++) begin
      data[QUAD_W*lane +: QUAD_W] = quad(lane, (first_id + 2*lane) % 16, first_id / 16, first_id + lane, may_discard);
    end
    send_beat(4'hF, data);
    quads_sent += 4;
  endtask

  // SEQUENCE
  int errors = 0;
  int first_results;
  logic [63:0] value;

  task automatic drain();
    for (int cycle = 0; cycle < 2000 && !(final_results == quads_sent && shade_tags.size() == 0); cycle++) begin
      @(posedge clk);
    end
  endtask

  task automatic sensor_on();
    // Temperature threshold below the model's code (300)
    value = '0;
    value[SN_ENABLE] = 1'b1;
    value[SN_DROOP_LSB +: 8] = 8'd100;
    value[SN_TEMP_LSB +: 10] = 10'd250;
    send_beat(4'h1, {{3*QUAD_W{1'b0}}, config_word(REG_SENSOR, value)});
  endtask

  initial begin
    // POWER-ON RESET
    // Both resets fall before the first clock edge and are held for their
    // minimum lengths.
    #0.1;
    rst_n = 1'b0;
    sensor_rst_n = 1'b0;
    check_ports = 1'b1;
    repeat (3) @(posedge clk);
    check_throttle = 1'b1;
    repeat (5) @(posedge clk);
    check_core = 1'b1;
    #0.2 rst_n = 1'b1;
    repeat (2) @(posedge sensor_clk);
    check_sensor = 1'b1;
    #3 sensor_rst_n = 1'b1;

    // Idle, through the settings transfer that follows the clk reset
    repeat (300) @(posedge clk);

    // SIMPLE TRAFFIC
    // Depth test LESS with writes, early quads on every slot, then late
    // quads that go out for shading and early quads behind them
    sensor_on();
    value = '0;
    value[DS_TEST_ENABLE] = 1'b1;
    value[DS_FUNC_LSB +: 3] = FUNC_LESS;
    value[DS_WRITE_ENABLE] = 1'b1;
    send_beat(4'h1, {{3*QUAD_W{1'b0}}, config_word(REG_DEPTH_STATE, value)});
    for (int beat = 0; beat < 16; beat++) begin
      send_quads(4 * beat, beat >= 8 && beat < 12);
    end
    drain();
    repeat (200) @(posedge clk);
    $display("after power-on reset: quads %0d, final results %0d, shade results %0d, returns %0d, throttle_over_temp %b",
             quads_sent, final_results, shade_results, returns, throttle_over_temp);
    if (final_results != quads_sent) begin
      $display("FAIL: %0d final results for %0d quads", final_results, quads_sent);
      errors++;
    end
    if (shade_results == 0 || returns != shade_results) begin
      $display("FAIL: %0d shade results and %0d returns", shade_results, returns);
      errors++;
    end
    if (throttle_over_temp !== 1'b1) begin
      $display("FAIL: throttle_over_temp did not rise with the sensor enabled");
      errors++;
    end

    // CORE RESET ALONE IN MID-TRAFFIC
    // The shader core drops its quads at the reset, so results are not
    // counted from here on.
    fork
      for (int beat = 16; beat < 32; beat++) begin
        send_quads(4 * beat, beat % 2);
      end
      begin
        repeat (12) @(posedge clk);
        #0.3 rst_n = 1'b0;
        repeat (8) @(posedge clk);
        #0.2 rst_n = 1'b1;
      end
    join
    repeat (300) @(posedge clk);

    // SENSOR RESET ALONE IN MID-TRAFFIC
    sensor_on();
    fork
      for (int beat = 32; beat < 48; beat++) begin
        send_quads(4 * beat, beat % 2);
      end
      begin
        repeat (6) @(posedge clk);
        #0.3 sensor_rst_n = 1'b0;
        repeat (2) @(posedge sensor_clk);
        #3 sensor_rst_n = 1'b1;
      end
    join
    repeat (300) @(posedge clk);
    if (shade_tags.size() != 0) begin
      $display("FAIL: %0d shade results without a return at the end", shade_tags.size());
      errors++;
    end

    finish_run();
  end

  // The rasterizer waits for rast_ready without a bound, so a run that
  // stalls is ended here.
  initial begin
    repeat (4000) @(posedge clk);
    $display("FAIL: time-out after 4000 cycles");
    errors++;
    finish_run();
  end

  // RESULTS
  task automatic finish_run();
    for (int index = 0; index < CONTROLS; index++) begin
      if (unknown_samples[index] > 0) begin
        $display("FAIL: %s unknown in %0d samples, from %0.3f ns to %0.3f ns", names[index],
                 unknown_samples[index], first_unknown[index], last_unknown[index]);
        errors++;
      end
    end
    if (errors == 0) begin
      $display("RESET X PASS: %0d cycles, %0d control signals, no unknown value", samples, CONTROLS);
    end else begin
      $display("RESET X FAIL");
    end
    $finish;
  endtask

endmodule
