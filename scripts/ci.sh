#!/usr/bin/env bash
# Runs every CI check, keeps going after a failure, and ends with the count.
set -u
cd "$(dirname "$0")/.."

cores=${NUM_CORES:-8}
logs=build/ci
mkdir -p $logs
source scripts/steps.sh

# A signoff run passes only on its PARTIAL verdict, which --only and --early
# give when every check that ran has passed.
signoff_run() {
  local name=$1
  shift
  signoff run "$@" > "$logs/$name.log" 2>&1
  local status=$?
  if [ $status -eq 0 ] && ! tail -1 "$logs/$name.log" | grep -q "^SIGNOFF PARTIAL"; then
    status=1
  fi
  record "$name" $status
}

# FUNCTION
# The bench and mutant runs of both levels go beside the flow, on 3 cores each.
( signoff_run slice_function signoff/depth_slice.toml --only lock,design,bench,coverage,mutants -j 3 \
    --out build/signoff/ci_slice_function ) > $logs/slice_function.result &
slice_function=$!
( signoff_run top_function signoff/depth_arbiter.toml --only lock,design,bench,coverage,mutants -j 3 \
    --out build/signoff/ci_top_function ) > $logs/top_function.result &
top_function=$!

# OWN CHECKS
run sensor_lef python3 tests/test_check_lef.py
run return_contract bash tests/contract_violation.sh

# SLICE FLOW
run slice_flow make ci-flow NUM_CORES=$cores
run floorplan_bad_input make check-cases NUM_CORES=2
signoff_run slice_early signoff/depth_slice.toml --early build/depth_slice/results/asap7/depth_slice/base/3_place.odb \
  --out build/signoff/ci_slice_early

# SCAN AND RESET SIMULATIONS
# On the placed slice, with the bad inputs that each check must fail.
slice_results=build/depth_slice/results/asap7/depth_slice/base
run scan_shift scripts/scan_shift.sh slice $slice_results/3_place.odb
run scan_gate_closed scripts/scan_shift.sh --case tests/cases/scan_gate_closed.tcl slice $slice_results/3_place.odb
run scan_chain_cut scripts/scan_shift.sh --case tests/cases/scan_chain_cut.tcl slice $slice_results/3_place.odb
run reset_x scripts/reset_x_sim.sh $slice_results/1_2_yosys.v
run reset_x_bad_input scripts/reset_x_sim.sh --case tests/cases/reset_x_dispatch_valid_unreset.patch \
  $slice_results/1_2_yosys.v

# TOP
# Placed against the views of the placed slice.
run top_synthesis make top-synth NUM_CORES=2 SLICE_VIEW_STAGE=place
run top_flow make top-check NUM_CORES=$cores SLICE_VIEW_STAGE=place
run top_floorplan_bad_input make top-check-cases NUM_CORES=2 SLICE_VIEW_STAGE=place \
  TOP_CASES=tests/cases/top_eco_cell_near_sensor.tcl TOP_CASE_ODB=3_place.odb
signoff_run top_early signoff/depth_arbiter.toml --early build/depth_arbiter/results/asap7/depth_arbiter/base/3_place.odb \
  --out build/signoff/ci_top_early

wait $slice_function
wait $top_function
for name in slice_function top_function; do
  cat $logs/$name.result
  if grep -q "^PASS" $logs/$name.result; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    failures="$failures $name"
  fi
done

summary
