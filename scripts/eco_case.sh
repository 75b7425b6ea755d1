#!/usr/bin/env bash
# Runs the post-route ECO (flow/scripts/eco.tcl) of the slice on a copy of its
# routed database, under a case SDC from tests/cases/eco_*.sdc that reads the
# flow's SDC and tightens hold. The case's "# expect: RESULT" line names the
# result that the ECO's record must give, and "# hold_after: ok" asks that no
# hold endpoint fail at any corner when the result is measured again in
# a session of its own, and "# hold_path: PIN" that the delay cell for that
# endpoint drive another pin of its hold path.
# With --judge, the record of an earlier run of the case is judged again
# without running the ECO.
#   scripts/eco_case.sh [--judge] tests/cases/eco_hold_over_limit.sdc
set -euo pipefail
cd "$(dirname "$0")/.."

judge_only=0
if [ "${1:-}" = --judge ]; then
  judge_only=1
  shift
fi
case_sdc=$1
name=$(basename "$case_sdc" .sdc)
cores=${NUM_CORES:-4}
results=build/depth_slice/results/asap7/depth_slice/base
work=$PWD/build/eco_cases/$name
case_results=$work/results/asap7/depth_slice/base

# The ECO starts from the route step's database: the copy kept beside an ECO
# result, or the routed database itself when the ECO left it unchanged.
source_odb=$results/5_route.odb
[ -f $results/5_route_pre_eco.odb ] && source_odb=$results/5_route_pre_eco.odb
for file in $source_odb $results/5_route.sdc; do
  [ -f "$file" ] || { echo "eco_case: missing $file"; exit 1; }
done
expect=$(sed -n 's/^# expect: //p' "$case_sdc")
[ -n "$expect" ] || { echo "eco_case: $case_sdc has no expect line"; exit 1; }

status=0
if [ $judge_only -eq 0 ]; then
rm -rf "$work"
mkdir -p "$case_results"
cp $source_odb "$case_results/5_route.odb"
cp $results/5_route.sdc "$case_results/5_route.sdc"

eco_session() {
  ECO_CASE_BASE_SDC=$PWD/constraints/depth_slice_func.sdc \
  make --no-print-directory -C ${FLOW_HOME:-/opt/orfs/flow} NUM_CORES=$cores \
    DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4_ASAP7*' \
    DESIGN_CONFIG=$PWD/flow/depth_slice/config.mk WORK_HOME=$work \
    FLOW_SDC=$PWD/$case_sdc run RUN_SCRIPT=$PWD/flow/scripts/eco.tcl "$@"
}
# The ECO's sessions, as the Makefile runs them: extraction, repair, up to
# three resumed routes, and the measure of the result.
eco_session RUN_LOG_NAME_STEM=5_3_eco_extract ECO_EXTRACT=1 || status=$?
[ $status -eq 0 ] && { eco_session RUN_LOG_NAME_STEM=5_4_eco || status=$?; }
for resume in 1 2 3; do
  [ $status -eq 0 ] && { eco_session RUN_LOG_NAME_STEM=5_4_eco_resume$resume ECO_RESUME=1 || status=$?; }
done
[ $status -eq 0 ] && { eco_session RUN_LOG_NAME_STEM=5_5_eco_measure ECO_MEASURE=1 || status=$?; }
fi
report=$work/reports/asap7/depth_slice/base/eco.rpt
log=$work/logs/asap7/depth_slice/base/5_4_eco.log
if [ $status -ne 0 ]; then
  echo "eco_case: $name: the ECO stopped (exit $status)"
  tail -5 "$log"
  exit 1
fi
[ -f "$report" ] || { echo "eco_case: $name: no record $report"; exit 1; }
result=$(awk -F'\t' '$1 == "result" { print $3 }' "$report")
awk -F'\t' '$1 != "figure" && $1 != "measured" && $1 != "rerouted" && shown++ < 40' "$report"
awk -F'\t' '$1 == "measured" && $3 ~ /^(setup_worst|hold_worst|hold_endpoints)$/' "$report"
if [ "$result" != "$expect" ]; then
  echo "eco_case: $name: result '$result', expected '$expect'"
  exit 1
fi
if grep -q '^# hold_after: ok' "$case_sdc"; then
  after=$(awk -F'\t' '$1 == "measured" && $3 == "hold_endpoints" { n++; sum += $5 } END { print n ? sum : "none" }' "$report")
  if [ "$after" != "0" ]; then
    echo "eco_case: $name: $after hold endpoints still fail (over every corner)"
    exit 1
  fi
fi
target=$(sed -n 's/^# hold_path: //p' "$case_sdc")
if [ -n "$target" ]; then
  # Each added row is followed by the hold row of the endpoint it serves.
  load=$(awk -F'\t' -v target="$target" '$1 == "added" { load = $4 } $1 == "hold" && $3 == target { print load }' "$report")
  if [ -z "$load" ] || [ "$load" = "$target" ]; then
    echo "eco_case: $name: no delay cell on the hold path of $target (before '${load}')"
    exit 1
  fi
  echo "eco_case: $name: the delay cell for $target drives $load"
fi
echo "eco_case: $name: result $result as expected"
