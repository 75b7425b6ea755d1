// Sensor settings handshake, sensor-domain sampling and the throttle flags.
module sensor_control (
  input  logic        clk,
  input  logic        rst_n,               // registered core reset
  input  logic        crossing_rst_n,      // asynchronous, for the synchronizers into clk
  input  logic        sensor_clk,
  input  logic        sensor_rst_n,        // sensor domain, synchronous
  input  logic        sensor_crossing_rst_n,
  input  logic        settings_write,
  input  logic [18:0] settings,
  output logic        settings_busy,

  // sensor
  output logic        sensor_enable,
  output logic [7:0]  sensor_droop_threshold,
  input  logic [9:0]  sensor_temp_code,
  input  logic        sensor_droop,
  input  logic        sensor_valid,

  output logic        throttle_over_temp,
  output logic        throttle_droop
);

  logic held_enable_q;
  logic [7:0] held_droop_q;
  logic [9:0] held_temp_q;
  logic request_q;
  logic pending_q;
  logic [6:0] settle_q;
  logic settled;
  logic acknowledge_sync;
  logic sensor_ready_sync;
  logic sensor_in_reset;
  logic raise;
  logic request_next;
  logic request_sync;
  logic acknowledge_q;
  logic sensor_ready_q;
  logic captured_enable_q;
  logic [7:0] captured_droop_q;
  logic [9:0] captured_temp_q;
  logic [9:0] temp_sample_q;
  logic droop_sample_q;
  logic over_temp_q;
  logic over_temp_sync;
  logic droop_sync;
  logic throttle_over_temp_q;
  logic throttle_droop_q;

  // HELD SETTINGS
  // The settings change only while no transfer is pending or in flight, or
  // while the sensor domain is seen in reset, so they are stable whenever
  // the sensor domain can capture them.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_enable_q <= 1'b0;
      held_droop_q <= 8'd0;
      held_temp_q <= 10'd0;
    end else if (settings_write) begin
      held_enable_q <= settings[0];
      held_droop_q <= settings[8:1];
      held_temp_q <= settings[18:9];
    end
  end

  // REQUEST SIDE
  sync_2ff u_acknowledge_sync (
    .clk  (clk),
    .rst_n(crossing_rst_n),
    .d    (acknowledge_q),
    .q    (acknowledge_sync)
  );

  sync_2ff u_sensor_reset_sync (
    .clk  (clk),
    .rst_n(crossing_rst_n),
    .d    (sensor_ready_q),
    .q    (sensor_ready_sync)
  );

  assign sensor_in_reset = !sensor_ready_sync;

  // A clk reset can cut a request short, and the sensor domain may still
  // capture and acknowledge it. The first request after a clk reset waits
  // 128 cycles (more than five sensor_clk periods), so that such an
  // acknowledge has come and gone before it is looked for.
  assign settled = &settle_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settle_q <= '0;
    end else if (!settled) begin
      settle_q <= settle_q + 7'd1;
    end
  end

  // A write marks the settings pending and the request rises at a later
  // edge. The request is low while the sensor domain is in reset, and a new
  // transfer starts only once the synchronized acknowledge is low.
  assign raise = pending_q && settled && !sensor_in_reset && !acknowledge_sync;
  assign request_next = request_q ? !acknowledge_sync && !sensor_in_reset : raise;
  assign settings_busy = !sensor_in_reset && (pending_q || request_q || acknowledge_sync);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_q <= 1'b0;
      pending_q <= 1'b1;
    end else begin
      request_q <= request_next;
      pending_q <= sensor_in_reset || settings_write || (pending_q && !raise);
    end
  end

  // SENSOR DOMAIN
  sync_2ff u_request_sync (
    .clk  (sensor_clk),
    .rst_n(sensor_crossing_rst_n),
    .d    (request_q),
    .q    (request_sync)
  );

  always_ff @(posedge sensor_clk) begin
    if (!sensor_rst_n) begin
      sensor_ready_q <= 1'b0;
      acknowledge_q <= 1'b0;
      captured_enable_q <= 1'b0;
      captured_droop_q <= 8'd0;
      captured_temp_q <= 10'd0;
    end else begin
      sensor_ready_q <= 1'b1;
      acknowledge_q <= request_sync;
      if (request_sync && !acknowledge_q) begin
        captured_enable_q <= held_enable_q;
        captured_droop_q <= held_droop_q;
        captured_temp_q <= held_temp_q;
      end
    end
  end

  assign sensor_enable = captured_enable_q;
  assign sensor_droop_threshold = captured_droop_q;

  always_ff @(posedge sensor_clk) begin
    if (!sensor_rst_n || !captured_enable_q) begin
      temp_sample_q <= 10'd0;
      droop_sample_q <= 1'b0;
      over_temp_q <= 1'b0;
    end else begin
      if (sensor_valid) begin
        temp_sample_q <= sensor_temp_code;
        droop_sample_q <= sensor_droop;
      end
      over_temp_q <= temp_sample_q >= captured_temp_q;
    end
  end

  // THROTTLE FLAGS
  sync_2ff u_over_temp_sync (
    .clk  (clk),
    .rst_n(crossing_rst_n),
    .d    (over_temp_q),
    .q    (over_temp_sync)
  );

  sync_2ff u_droop_sync (
    .clk  (clk),
    .rst_n(crossing_rst_n),
    .d    (droop_sample_q),
    .q    (droop_sync)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      throttle_over_temp_q <= 1'b0;
      throttle_droop_q <= 1'b0;
    end else begin
      throttle_over_temp_q <= over_temp_sync && held_enable_q;
      throttle_droop_q <= droop_sync && held_enable_q;
    end
  end

  assign throttle_over_temp = throttle_over_temp_q;
  assign throttle_droop = throttle_droop_q;

  // CHECKS
  // The held settings stay unchanged while the request is high or rising,
  // except while the sensor reset is seen here. The request can still be
  // high in the first cycle of that, but its synchronizer is held in reset,
  // and no capture can follow until two sensor_clk edges after the reset
  // ends, by when the clk side sees the sensor domain out of reset.
  // A word already taken can still be written in the two edges between the
  // reset's assertion and the registered core reset. The held settings are
  // reset right after, so the check waits for crossing_rst_n as well.
  always_ff @(posedge clk) begin
    if (rst_n && crossing_rst_n) begin
      assert (!(settings_write && !sensor_in_reset && (request_q || raise)));
    end
  end

endmodule
