#!/usr/bin/env bash
set -u

source "$(dirname "$(readlink -f "$0")")/own_sim.sh"
sim_dir=${SIM_DIR:-build/own_sim}

fail() {
  echo "RESET X FAIL: $1"
  exit 1
}

usage="usage: scripts/reset_x_sim.sh [--case tests/cases/reset_x_NAME.patch] SLICE_NETLIST [TOP_NETLIST]"
case_file=""
if [ "${1:-}" = "--case" ]; then
  case_file=${2:-}
  shift 2
fi
[ $# -eq 1 ] || [ $# -eq 2 ] || fail "$usage"
slice_netlist=$1
top_netlist=${2:-}
[ -f "$slice_netlist" ] || fail "slice netlist $slice_netlist not found"
[ -z "$top_netlist" ] || [ -f "$top_netlist" ] || fail "top netlist $top_netlist not found"
for tool in yosys iverilog vvp; do
  command -v $tool > /dev/null || fail "$tool not found"
done

# BAD INPUT
# A case is a patch to a copy of rtl/. The check must then fail, and with the
# text on the patch's "expect:" line.
if [ -n "$case_file" ]; then
  [ -f "$case_file" ] || fail "case $case_file not found"
  expect=$(sed -n 's/^expect: //p' "$case_file")
  [ -n "$expect" ] || fail "$case_file has no 'expect:' line"
  case_dir=$sim_dir/case_$(basename "$case_file" .patch)
  rm -rf "$case_dir"
  mkdir -p "$case_dir"
  cp -r rtl "$case_dir/rtl"
  patch -p1 -s --batch -d "$case_dir" < "$case_file" || fail "$case_file does not apply to rtl/"
  RESET_X_RTL=$case_dir/rtl SIM_DIR=$case_dir "$self" "$slice_netlist" ${top_netlist:+"$top_netlist"} > "$case_dir/run.log" 2>&1
  status=$?
  grep -E '^(FAIL|RESET X)' "$case_dir/run.log"
  if [ $status -eq 0 ]; then
    echo "CASE FAIL: the reset check passed $case_file"
    exit 1
  fi
  if ! grep -qF "$expect" "$case_dir/run.log"; then
    echo "CASE FAIL: $case_file failed, but without '$expect'"
    exit 1
  fi
  echo "CASE PASS: $case_file fails as expected"
  exit 0
fi
rtl_dir=${RESET_X_RTL:-rtl}
run_dir=$sim_dir/reset_x
[ -n "$top_netlist" ] && run_dir=$sim_dir/reset_x_netlist

rm -rf "$run_dir"
mkdir -p "$run_dir"
start=$(date +%s)

# CELL MODELS
CELL_MODELS=$run_dir/asap7_cells.v PLATFORM_DIR=$platform_dir \
  yosys -q -l "$run_dir/cells.log" -c scripts/scan/cell_models.tcl > /dev/null 2>&1 \
  || fail "cell models not built, see $run_dir/cells.log"

# SOURCES
# The slice RTL does not elaborate in Icarus, so the slice is always a
# netlist. The stub of the sensor is replaced by its model.
sources=("$rtl_dir/common/depth_pkg.sv")
defines=()
if [ -z "$top_netlist" ]; then
  for file in "$rtl_dir"/common/*.sv "$rtl_dir"/top/*.sv; do
    case $file in
      */depth_pkg.sv|*/thermal_droop_sensor.sv) ;;
      *) sources+=("$file") ;;
    esac
  done
else
  sources+=("$top_netlist")
  defines=(-DTOP_NETLIST)
fi
sources+=("$slice_netlist" "$run_dir/asap7_cells.v"
  tb/models/fakeregfile_128x64.sv tb/models/fakeregfile_64x64.sv
  tb/models/sensor_env_pkg.sv tb/models/thermal_droop_sensor.sv
  tb/own/reset_x_tb.sv)

# COMPILE
# Three kinds of message from the RTL are expected and harmless in
# simulation: processes made sensitive to a whole vector, and two synthesis
# remarks. Any other message fails the run.
iverilog -g2012 "${defines[@]}" -o "$run_dir/sim.vvp" -s reset_x_tb "${sources[@]}" > "$run_dir/compile.log" 2>&1
compile_status=$?
grep -v -e 'sorry: constant selects in always_\* processes are not' \
  -e 'warning: System task (\$error) cannot be synthesized in an always_ff process' \
  -e 'warning: A for statement must \(compare against\|have\) a constant .* to be synthesized in an always_comb process' \
  "$run_dir/compile.log" > "$run_dir/compile_other.log"
cat "$run_dir/compile_other.log"
[ $compile_status -eq 0 ] || fail "compile failed"
[ -s "$run_dir/compile_other.log" ] && fail "unexpected compiler messages"

# SIMULATION
# An RTL assertion prints ERROR in Icarus and fails the run.
timeout "$time_limit" vvp -n "$run_dir/sim.vvp" > "$run_dir/sim.log" 2>&1
sim_status=$?
grep -v '\$finish called' "$run_dir/sim.log"
[ $sim_status -eq 124 ] && fail "simulation passed its time limit of $time_limit s"
[ $sim_status -eq 0 ] || fail "simulator exit status $sim_status"
grep -q -e '^ERROR' -e 'internal error' "$run_dir/sim.log" && fail "errors in the simulation log"
grep -q '^RESET X PASS' "$run_dir/sim.log" || fail "no pass line from the bench"
echo "reset x ${top_netlist:+netlist }run: $(( $(date +%s) - start )) s"
