`timescale 1ns/1ps

module depth_arbiter_tb;

  import depth_pkg::*;
  import depth_model_pkg::*;
  import bench_pkg::*;
  import bench_tests_pkg::*;

  // CLOCKS, RESETS AND STROBES
  logic clk = 0;
  logic sensor_clk = 0;
  logic rst_n;
  logic sensor_rst_n;
  logic sample = 0;                       // 2 ps before each rising edge of clk
  logic drive = 0;                        // a quarter period after it
  real high_ns;
  bit clocks_running = 0;
  sequencer tests;

  assign rst_n = rst_level;
  assign sensor_rst_n = sensor_rst_level;

  // PORTS
  logic [3:0] rast_valid;
  logic [511:0] rast_data;
  logic rast_ready;
  logic [3:0] disp_valid;
  logic [127:0] disp_data;
  logic [3:0] disp_ready;
  logic shd_valid;
  logic [111:0] shd_data;
  logic shd_ready;
  logic throttle_over_temp;
  logic throttle_droop;
  logic [19:0] scan_out;

  depth_arbiter dut (
    .clk(clk),
    .rst_n(rst_n),
    .rast_valid(rast_valid),
    .rast_data(rast_data),
    .rast_ready(rast_ready),
    .disp_valid(disp_valid),
    .disp_data(disp_data),
    .disp_ready(disp_ready),
    .shd_valid(shd_valid),
    .shd_data(shd_data),
    .shd_ready(shd_ready),
    .sensor_clk(sensor_clk),
    .sensor_rst_n(sensor_rst_n),
    .throttle_over_temp(throttle_over_temp),
    .throttle_droop(throttle_droop),
    .scan_en(1'b0),
    .test_mode(test_mode_level),
    .scan_in(20'd0),
    .scan_out(scan_out)
  );

  rast_driver u_rast (
    .rst_n(rst_n),
    .sample(sample),
    .drive(drive),
    .rast_valid(rast_valid),
    .rast_data(rast_data),
    .rast_ready(rast_ready)
  );

  dispatch_sink u_sink (
    .rst_n(rst_n),
    .sample(sample),
    .drive(drive),
    .disp_valid(disp_valid),
    .disp_data(disp_data),
    .disp_ready(disp_ready)
  );

  shader_core u_shader (
    .rst_n(rst_n),
    .sample(sample),
    .drive(drive),
    .shd_valid(shd_valid),
    .shd_data(shd_data),
    .shd_ready(shd_ready)
  );

  port_monitor u_monitor (
    .rst_n(rst_n),
    .sample(sample),
    .sensor_clk(sensor_clk),
    .sensor_rst_n(sensor_rst_n),
    .rast_valid(rast_valid),
    .rast_ready(rast_ready),
    .shd_valid(shd_valid),
    .shd_ready(shd_ready),
    .disp_valid(disp_valid),
    .disp_ready(disp_ready),
    .throttle_over_temp(throttle_over_temp),
    .throttle_droop(throttle_droop)
  );

  // CORE CLOCK
  // Edges are placed on the 1 ps grid so that the period is exact over two halves.
  initial begin
    wait (clocks_running);
    #1;
    forever begin
      clk = 1;
      cycle++;
      -> rising;
      #0.001;
      process_edge();
      #(quarter_ns - 0.001);
      drive = 1;
      #(high_ns - quarter_ns);
      clk = 0;
      drive = 0;
      over_temp_seen = throttle_over_temp;
      droop_seen = throttle_droop;
      rast_ready_seen = rast_ready;
      shd_ready_seen = shd_ready;
      -> falling;
      #(period_ns - high_ns - 0.002);
      sample = 1;
      #0.002;
      sample = 0;
    end
  end

  // SENSOR CLOCK
  initial begin
    wait (clocks_running);
    #(1.0 + 0.001 * below(19000));
    forever begin
      sensor_clk = 1;
      -> sensor_rising;
      #10;
      sensor_clk = 0;
      -> sensor_falling;
      #10;
    end
  end

  // WATCHDOG
  initial begin
    real limit_us = 400.0;
    void'($value$plusargs("limit_us=%f", limit_us));
    #(limit_us * 1000.0);
    fail($sformatf("watchdog: run passed %0.0f us", limit_us));
  end

  // RUN

  initial begin
    string test = "random";
    int seed = 1;
    $assertoff;
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    quarter_ns = $floor(period_ns * 250.0 + 0.5) / 1000.0;
    initialize(seed);
    tests = new();
    rast_valid = '0;
    sensor_env_pkg::temperature = 10'd300;
    sensor_env_pkg::supply = 8'hC0;
    $display("bench test %s seed %0d period %0.3f ns", test, seed, period_ns);

    // Both resets fall before the first edge so that they act from any start state.
    // Registers start random, so assertions and checks wait until the reset has
    // reached every register, 16 edges after rst_n fell.
    clocks_running = 1;
    #0.3;
    rst_level = 0;
    sensor_rst_level = 0;
    repeat (10)
      @(posedge clk);
    #(quarter_ns);
    rst_level = 1;
    repeat (6)
      @(posedge clk);
    #(quarter_ns);
    $asserton;
    checking = 1;
    repeat (3)
      @(posedge sensor_clk);
    #3;
    sensor_rst_level = 1;

    // A comma-separated list runs its tests one after the other.
    while (test.len() != 0) begin
      string name;
      int comma;
      name = test;
      comma = -1;
      for (int index = 0; index < test.len() && comma < 0; index++)
        if (test[index] == ",")
          comma = index;
      if (comma >= 0) begin
        name = test.substr(0, comma - 1);
        test = test.substr(comma + 1, test.len() - 1);
      end else
        test = "";
      phase_name = name;
      case (name)
        "workload": tests.test_workload();
        "one_slot": tests.test_one_slot();
        "late": tests.test_late();
        "bounded": tests.test_bounded();
        "stencil": tests.test_stencil();
        "clear": tests.test_clear();
        "backpressure": tests.test_backpressure();
        "reset": tests.test_reset();
        "sensor": tests.test_sensor();
        "idle_lanes": tests.test_idle_lanes();
        "lane_lending": tests.test_lane_lending();
        "sensor_reset_words": tests.test_sensor_reset_words();
        default: tests.test_random();
      endcase
      tests.drain();
    end
    $display("bench results %0d: early %0d, shade %0d, late %0d, culled %0d, stray returns %0d",
             board.results_seen, board.early_results, board.shade_results, board.late_results,
             board.culled_results, strays_accepted);
    if (!failed)
      $display("BENCH PASS");
    $finish;
  end

endmodule
