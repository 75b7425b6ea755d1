#!/bin/bash
set -u
cd "$(dirname "$0")/.."

rtl_dir=${RTL_DIR:-rtl}
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
out=build/contract_violation
test_args="+test=late +seed=1"

fail() {
  echo "CONTRACT CHECK FAIL: $1"
  exit 1
}

# BUILD
# The sensor stub in the top's RTL is replaced by the sensor model.
[ -f "$cells" ] || fail "kit cell models not found at $cells"
mkdir -p $out
files="$rtl_dir/common/depth_pkg.sv $(ls $rtl_dir/common/*.sv | grep -v /depth_pkg.sv)"
files="$files $(ls $rtl_dir/slice/*.sv) $(ls $rtl_dir/top/*.sv | grep -v /thermal_droop_sensor.sv)"
files="$files tb/models/sensor_env_pkg.sv $(ls tb/models/*.sv | grep -v /sensor_env_pkg.sv)"
files="$files model/depth_model_pkg.sv tb/bench_pkg.sv tb/bench_tests_pkg.sv tb/port_monitor.sv tb/rast_driver.sv"
files="$files tb/dispatch_sink.sv tb/shader_core.sv tb/depth_arbiter_tb.sv"
verilator --binary --timing -j 3 --threads 1 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -DFUNCTIONAL \
  --top-module depth_arbiter_tb -Itb -Mdir $out/obj -o bench $files $cells > $out/build.log 2>&1 ||
  fail "bench did not build, see $out/build.log"

# CONTROL RUN
timeout 300 $out/obj/bench $test_args +period_ns=0.909 > $out/control.log 2>&1
[ "$(grep -v '^- ' $out/control.log | tail -1)" = "BENCH PASS" ] ||
  fail "the run without the violation did not pass, see $out/control.log"

# VIOLATING RUN
# Every quad with writes_depth set is returned with depth_written 0, and the
# reorder buffer's assertion on that rule must stop the run.
timeout 300 $out/obj/bench $test_args +break_contract +period_ns=0.909 > $out/violation.log 2>&1
grep -q "^BENCH PASS" $out/violation.log && fail "the run with the violation passed, see $out/violation.log"
message=$(grep -m1 "Assertion failed" $out/violation.log)
[ -n "$message" ] || fail "the run with the violation stopped without an assertion, see $out/violation.log"
line=$(echo "$message" | sed -n 's/.*reorder_buffer\.sv:\([0-9]*\): Assertion failed in .*u_reorder_buffer.*/\1/p')
[ -n "$line" ] || fail "the first failed assertion is not in the reorder buffer: $message"
sed -n "${line}p" $rtl_dir/top/reorder_buffer.sv | grep -q "return_depth_written" ||
  fail "the failed assertion at reorder_buffer.sv:$line is not the depth_written check: $message"

echo "$message"
echo "CONTRACT CHECK PASS"
