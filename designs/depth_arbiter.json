{
  "top": "depth_arbiter",
  "files": [
    "rtl/common/depth_pkg.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/sram_128x64.sv",
    "rtl/common/sram_64x64.sv",
    "rtl/common/sync_2ff.sv",
    "rtl/slice/*.sv",
    "rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.909, "target_ns": 0.909},
    {"port": "sensor_clk", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "sensor_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "depth_arbiter_tb",
    "files": [
      "model/depth_model_pkg.sv",
      "tb/models/sensor_env_pkg.sv",
      "tb/bench_pkg.sv",
      "tb/bench_tests_pkg.sv",
      "tb/port_monitor.sv",
      "tb/rast_driver.sv",
      "tb/dispatch_sink.sv",
      "tb/shader_core.sv",
      "tb/depth_arbiter_tb.sv"
    ],
    "inc": ["tb"],
    "timescale": "1ns/1ps",
    "seconds": 5,
    "plusargs": [
      "+test=workload",
      "+test=one_slot",
      "+test=late",
      "+test=bounded",
      "+test=stencil",
      "+test=clear",
      "+test=backpressure",
      "+test=reset +seed=3 +verilator+rand+reset+2 +verilator+seed+5",
      "+test=sensor",
      "+test=random +seed=7",
      "+test=random +seed=11",
      "+test=idle_lanes,lane_lending,sensor_reset_words"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/depth_model_pkg.sv",
  "macros": ["fakeregfile_128x64", "fakeregfile_64x64", "thermal_droop_sensor", "depth_slice"],
  "platform": "asap7",
  "flow": {"config": "flow/depth_arbiter/config.mk", "sdc": ["constraints/depth_arbiter_func.sdc"]},
  "goal": {"figure": "bench_samples_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
