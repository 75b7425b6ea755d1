#!/usr/bin/env bash
set -u

source "$(dirname "$(readlink -f "$0")")/own_sim.sh"
sim_dir=${SIM_DIR:-build/own_threshold}

fail() {
  echo "THRESHOLD FAIL: $1"
  exit 1
}

[ $# -eq 1 ] || [ $# -eq 2 ] || fail "usage: scripts/threshold_crossing.sh SLICE_NETLIST [TOP_NETLIST]"
slice_netlist=$1
top_netlist=${2:-}
[ -f "$slice_netlist" ] || fail "slice netlist $slice_netlist not found"
[ -z "$top_netlist" ] || [ -f "$top_netlist" ] || fail "top netlist $top_netlist not found"
for tool in yosys iverilog vvp timeout; do
  command -v $tool > /dev/null || fail "$tool not found"
done
[ -d "$platform_dir/lib/NLDM" ] || fail "platform Liberty folder $platform_dir/lib/NLDM not found"
models=(tb/models/fakeregfile_128x64.sv tb/models/fakeregfile_64x64.sv
  tb/models/sensor_env_pkg.sv tb/models/thermal_droop_sensor.sv)
for model in "${models[@]}" tb/own/threshold_tb.sv; do
  [ -f "$model" ] || fail "$model not found"
done

# Every bad input must make the bench fail, with the text on its
# "# expect:" line.
cases=(tests/cases/threshold_*.args)
[ -f "${cases[0]}" ] || fail "no bad inputs tests/cases/threshold_*.args"
for case_file in "${cases[@]}"; do
  grep -q '^# expect: ' "$case_file" || fail "$case_file has no '# expect:' line"
done

run_dir=$sim_dir/rtl
[ -n "$top_netlist" ] && run_dir=$sim_dir/netlist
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
sources=()
if [ -z "$top_netlist" ]; then
  sources=(rtl/common/depth_pkg.sv)
  for file in rtl/common/*.sv rtl/top/*.sv; do
    case $file in
      */depth_pkg.sv|*/thermal_droop_sensor.sv) ;;
      *) sources+=("$file") ;;
    esac
  done
else
  sources=("$top_netlist")
fi
sources+=("$slice_netlist" "$run_dir/asap7_cells.v" "${models[@]}" tb/own/threshold_tb.sv)

# COMPILE
# The RTL gives three kinds of harmless message in Icarus: processes made
# sensitive to a whole vector, and two synthesis remarks. Any other message
# fails the run, since a port width mismatch is only a warning.
iverilog -g2012 -o "$run_dir/sim.vvp" -s threshold_tb "${sources[@]}" > "$run_dir/compile.log" 2>&1
compile_status=$?
grep -v -e 'sorry: constant selects in always_\* processes are not' \
  -e 'warning: System task (\$error) cannot be synthesized in an always_ff process' \
  -e 'warning: A for statement must \(compare against\|have\) a constant .* to be synthesized in an always_comb process' \
  "$run_dir/compile.log" > "$run_dir/compile_other.log"
cat "$run_dir/compile_other.log"
[ $compile_status -eq 0 ] || fail "compile failed"
[ -s "$run_dir/compile_other.log" ] && fail "unexpected compiler messages"

# SIMULATIONS
# The crossing and each bad input run at most two at a time.
simulate() {
  local name=$1
  shift
  timeout "$time_limit" vvp -n "$run_dir/sim.vvp" "$@" > "$run_dir/$name.log" 2>&1
  echo $? > "$run_dir/$name.status"
}

simulate crossing &
for case_file in "${cases[@]}"; do
  [ "$(jobs -rp | wc -l)" -lt 2 ] || wait -n
  simulate "$(basename "$case_file" .args)" $(grep -v '^#' "$case_file") &
done
wait

# A run has ended cleanly when the simulator stopped by itself at $finish,
# without an RTL assertion, and the bench printed its verdict.
ended() {
  local name=$1
  local status
  status=$(cat "$run_dir/$name.status" 2> /dev/null)
  if [ -z "$status" ]; then
    echo "no exit status from the simulator"
  elif [ "$status" -eq 124 ]; then
    echo "simulation passed its time limit of $time_limit s"
  elif [ "$status" -ne 0 ]; then
    echo "simulator exit status $status"
  elif grep -q -e '^ERROR' -e 'internal error' "$run_dir/$name.log"; then
    echo "errors in the simulation log"
  elif ! grep -q '^THRESHOLD \(PASS\|FAIL\)' "$run_dir/$name.log"; then
    echo "no verdict from the bench"
  fi
}

failures=0
what=rtl
[ -n "$top_netlist" ] && what=netlist

grep -v '\$finish called' "$run_dir/crossing.log"
problem=$(ended crossing)
if [ -n "$problem" ]; then
  echo "FAIL  crossing on the $what: $problem"
  failures=$((failures + 1))
elif grep -q '^THRESHOLD FAIL' "$run_dir/crossing.log" || ! grep -q '^THRESHOLD PASS' "$run_dir/crossing.log"; then
  echo "FAIL  crossing on the $what"
  failures=$((failures + 1))
else
  echo "PASS  crossing on the $what"
fi

for case_file in "${cases[@]}"; do
  name=$(basename "$case_file" .args)
  expect=$(sed -n 's/^# expect: //p' "$case_file")
  grep '^THRESHOLD' "$run_dir/$name.log" | sed "s|^|$name: |"
  problem=$(ended "$name")
  if [ -n "$problem" ]; then
    echo "FAIL  $case_file: $problem"
    failures=$((failures + 1))
  elif ! grep -q '^THRESHOLD FAIL' "$run_dir/$name.log"; then
    echo "FAIL  $case_file: the bench passed a bad input"
    failures=$((failures + 1))
  elif ! grep '^THRESHOLD FAIL' "$run_dir/$name.log" | grep -qF "$expect"; then
    echo "FAIL  $case_file: the bench failed, but without '$expect'"
    failures=$((failures + 1))
  else
    echo "PASS  $case_file fails as expected"
  fi
done

echo "threshold crossing on the $what: $(( $(date +%s) - start )) s"
[ $failures -eq 0 ] || fail "$failures of $(( ${#cases[@]} + 1 )) runs"
echo "THRESHOLD PASS"
