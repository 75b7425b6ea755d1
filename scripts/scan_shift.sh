#!/usr/bin/env bash
set -u

source "$(dirname "$(readlink -f "$0")")/own_sim.sh"
sim_dir=${SIM_DIR:-build/own_sim}

fail() {
  echo "SCAN SHIFT FAIL: $1"
  exit 1
}

case_file=""
if [ "${1:-}" = "--case" ]; then
  case_file=${2:-}
  shift 2
fi
level=${1:-}
case "$level" in
  slice) [ $# -eq 2 ] || fail "usage: scripts/scan_shift.sh slice SLICE_NETLIST|SLICE_ODB"; top=depth_slice; chains=4 ;;
  top) [ $# -eq 3 ] || fail "usage: scripts/scan_shift.sh top TOP_NETLIST|TOP_ODB SLICE_NETLIST|SLICE_ODB"; top=depth_arbiter; chains=20 ;;
  *) fail "usage: scripts/scan_shift.sh [--case CASE] slice|top NETLIST..." ;;
esac
shift
netlists=("$@")
for netlist in "${netlists[@]}"; do
  [ -f "$netlist" ] || fail "netlist $netlist not found"
done
for tool in yosys tclsh iverilog vvp; do
  command -v $tool > /dev/null || fail "$tool not found"
done

# NETLISTS FROM DATABASES
# A placed or routed database is written out as Verilog first.
input_dir=$sim_dir/scan_${level}_input
for index in "${!netlists[@]}"; do
  database=${netlists[$index]}
  [ "${database##*.}" = odb ] || continue
  command -v openroad > /dev/null || fail "openroad not found"
  mkdir -p "$input_dir"
  netlists[$index]=$input_dir/netlist$index.v
  NETLIST_ODB=$database NETLIST_OUT=${netlists[$index]} \
    openroad -no_init -exit -threads 1 scripts/scan/write_netlist.tcl > "$input_dir/netlist$index.log" 2>&1 \
    || fail "no netlist from $database, see $input_dir/netlist$index.log"
done

# BAD INPUT
# A case script edits a copy of the first netlist. The check must then fail,
# and with the text on the case's "# expect:" line.
if [ -n "$case_file" ]; then
  [ -f "$case_file" ] || fail "case $case_file not found"
  expect=$(sed -n 's/^# expect: //p' "$case_file")
  [ -n "$expect" ] || fail "$case_file has no '# expect:' line"
  case_dir=$sim_dir/case_$(basename "$case_file" .tcl)
  mkdir -p "$case_dir"
  tclsh "$case_file" "${netlists[0]}" "$case_dir/netlist.v" || fail "case script $case_file failed"
  netlists[0]=$case_dir/netlist.v
  SIM_DIR=$case_dir "$self" "$level" "${netlists[@]}" > "$case_dir/run.log" 2>&1
  status=$?
  grep -E '^(FAIL|SCAN SHIFT|chain .*FAIL)' "$case_dir/run.log"
  if [ $status -eq 0 ]; then
    echo "CASE FAIL: the scan shift check passed $case_file"
    exit 1
  fi
  if ! grep -qF "$expect" "$case_dir/run.log"; then
    echo "CASE FAIL: $case_file failed, but without '$expect'"
    exit 1
  fi
  echo "CASE PASS: $case_file fails as expected"
  exit 0
fi

run_dir=$sim_dir/scan_$level
rm -rf "$run_dir"
mkdir -p "$run_dir"
start=$(date +%s)

# CELL MODELS
CELL_MODELS=$run_dir/asap7_cells.v PLATFORM_DIR=$platform_dir \
  yosys -q -l "$run_dir/cells.log" -c scripts/scan/cell_models.tcl > /dev/null 2>&1 \
  || fail "cell models not built, see $run_dir/cells.log"

# CHAINS FROM THE NETLIST
tclsh scripts/scan/trace_chains.tcl $top "$run_dir/chains.txt" "${netlists[@]}" | tee "$run_dir/trace.log"
[ "${PIPESTATUS[0]}" -eq 0 ] || fail "chains not traced"
[ "$(wc -l < "$run_dir/chains.txt")" -eq $chains ] || fail "expected $chains chains"

# Chain c of slice s is chain 4s + c at the top, and chains 16 to 19 are the
# top's own.
if [ $level = top ]; then
  for chain in $(seq 0 19); do
    if [ $chain -lt 16 ]; then
      via="  through u_slice$((chain / 4)) chain $((chain % 4))"
    else
      via=""
    fi
    grep -qE "^chain +$chain +[0-9]+ flops +(inverted|not inverted) *$via\$" "$run_dir/trace.log" \
      || fail "chain $chain is not where the interface puts it"
  done
fi
longest=$(awk 'BEGIN { n = 0 } $2 > n { n = $2 } END { print n }' "$run_dir/chains.txt")

# SIMULATION
# Any compiler warning fails the run, since a port width mismatch between
# the bench and a netlist is only a warning in Icarus.
iverilog -g2012 -o "$run_dir/sim.vvp" -s ${level}_scan_tb -P ${level}_scan_tb.MAX_CYCLES=$((longest + 128)) \
  "$run_dir/asap7_cells.v" \
  tb/models/fakeregfile_128x64.sv tb/models/fakeregfile_64x64.sv \
  tb/models/sensor_env_pkg.sv tb/models/thermal_droop_sensor.sv \
  "${netlists[@]}" tb/own/scan_checker.sv tb/own/${level}_scan_tb.sv > "$run_dir/compile.log" 2>&1
compile_status=$?
cat "$run_dir/compile.log"
[ $compile_status -eq 0 ] || fail "compile failed"
[ -s "$run_dir/compile.log" ] && fail "compiler warnings"

timeout "$time_limit" vvp -n "$run_dir/sim.vvp" +chains="$run_dir/chains.txt" > "$run_dir/sim.log" 2>&1
sim_status=$?
grep -v '\$finish called' "$run_dir/sim.log"
[ $sim_status -eq 124 ] && fail "simulation passed its time limit of $time_limit s"
[ $sim_status -eq 0 ] || fail "simulator exit status $sim_status"
grep -q '^SCAN SHIFT PASS' "$run_dir/sim.log" || fail "no pass line from the bench"
echo "scan shift $level: $(( $(date +%s) - start )) s"
