#!/usr/bin/env bash
# Builds both levels to GDS from the checkout, runs sign-off on each, then the
# project's own checks. Keeps going after a failure and ends with the count.
set -u
cd "$(dirname "$0")/.."

cores=${NUM_CORES:-8}
logs=build/signoff_logs
mkdir -p $logs
source scripts/steps.sh

# A whole sign-off run is printed with its verdict. OPEN counts as run, with
# its open items in signoff/pending.
signoff_run() {
  local name=$1
  shift
  signoff run "$@" > "$logs/$name.log" 2>&1
  local status=$?
  echo "      $(tail -1 "$logs/$name.log")"
  record "$name" $status
}

slice_results=build/depth_slice/results/asap7/depth_slice/base
top_results=build/depth_arbiter/results/asap7/depth_arbiter/base

# The slice's sign-off and own checks run beside the top's layout, and the
# top's own checks beside its sign-off, each group on a quarter of the cores
# (at least 2). The groups print to result files that collect reads.
side=$(( cores / 4 ))
[ $side -lt 2 ] && side=2

# SLICE
# The top's sign-off reads the slice's report (its levels group), and a
# sign-off run empties its folder first, so the top's sign-off starts only
# once the slice's has ended (slice_signoff.done).
run slice_layout make slice-final slice-views NUM_CORES=$cores
rm -f $logs/slice_signoff.done
(
  signoff_run slice_signoff signoff/depth_slice.toml -j $side
  touch $logs/slice_signoff.done
  run scan_shift_slice scripts/scan_shift.sh slice $slice_results/6_final.v
  run reset_x_rtl scripts/reset_x_sim.sh $slice_results/1_2_yosys.v
  run threshold_rtl scripts/threshold_crossing.sh $slice_results/1_2_yosys.v
  run cell_classes_slice env CHECK_ODB=$slice_results/6_final.odb openroad -no_init -exit scripts/cell_classes.tcl
  run cell_classes_bad_input env CHECK_ODB=$slice_results/1_synth.odb \
    CHECK_CASE=tests/cases/cell_classes_unknown_name.tcl openroad -no_init -exit scripts/cell_classes.tcl
  run slice_outline env CHECK_ODB=$slice_results/6_final.odb openroad -no_init -exit scripts/check_outline.tcl
  echo DONE
) > $logs/slice_group.result 2>&1 &
slice_group=$!

# TOP
run top_layout make top-final NUM_CORES=$cores
(
  run scan_shift_top scripts/scan_shift.sh top $top_results/6_final.v $slice_results/6_final.v
  run reset_x_netlist scripts/reset_x_sim.sh $slice_results/6_final.v $top_results/6_final.v
  run threshold_netlist scripts/threshold_crossing.sh $slice_results/6_final.v $top_results/6_final.v
  run eco_over_limit scripts/eco_case.sh tests/cases/eco_hold_over_limit.sdc
  run slvt_share tclsh scripts/check_slvt.tcl $slice_results/6_final.v $top_results/6_final.v
  run cell_classes_top env CHECK_ODB=$top_results/6_final.odb openroad -no_init -exit scripts/cell_classes.tcl
  run top_channels env CHECK_ODB=$top_results/6_final.odb openroad -no_init -exit scripts/check_outline.tcl
  run top_floorplan_placed make top-check NUM_CORES=2
  run top_floorplan_final make top-check-final NUM_CORES=2
  run top_floorplan_bad_input make top-check-cases NUM_CORES=2
  run spine_overflow env CHECK_ODB=$top_results/4_cts.odb \
    CHECK_LOG=build/depth_arbiter/logs/asap7/depth_arbiter/base/5_1_grt.log \
    CHECK_REPORT=build/depth_arbiter/reports/asap7/depth_arbiter/base/congestion.rpt \
    openroad -no_init -exit scripts/check_spine_overflow.tcl
  run_fails spine_overflow_bad_input env CHECK_ODB=$top_results/4_cts.odb \
    CHECK_LOG=tests/cases/spine_band_congestion.log CHECK_REPORT=tests/cases/spine_band_congestion.rpt \
    openroad -no_init -exit scripts/check_spine_overflow.tcl
  echo DONE
) > $logs/top_group.result 2>&1 &
top_group=$!
while [ ! -f $logs/slice_signoff.done ] && kill -0 $slice_group 2>/dev/null; do
  sleep 10
done
signoff_run top_signoff signoff/depth_arbiter.toml -j $((cores - side))
wait $slice_group
collect slice_group $logs/slice_group.result
wait $top_group
collect top_group $logs/top_group.result

# ACROSS THE LEVELS
# Flat timing and the boundary comparison read both sign-off folders. The
# boundary comparison runs beside the hand-off, which writes the views for
# integration and its own flat timing reports (flat_timing/, in its
# manifest).
run flat_timing scripts/flat_sta.sh build/signoff/depth_slice build/signoff/depth_arbiter build/flat
(
  run boundary_paths scripts/boundary_compare.sh build/signoff/depth_slice build/signoff/depth_arbiter \
    build/depth_slice/out build/boundary
  echo DONE
) > $logs/boundary_group.result 2>&1 &
boundary_group=$!
run handoff make handoff NUM_CORES=$((cores - side)) RUN=${RUN:-local}
wait $boundary_group
collect boundary_group $logs/boundary_group.result

summary
