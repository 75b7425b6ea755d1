#!/usr/bin/env bash
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
case_file=""
if [ "${1:-}" = --case ]; then
  case_file=$(realpath "$2")
  shift 2
fi
if [ $# -ne 3 ]; then
  echo "usage: scripts/flat_sta.sh [--case CASE] SLICE TOP REPORTS"
  echo "SLICE and TOP are each a sign-off output folder (layout/final.v, parasitics/CORNER.spef)"
  echo "or a flow results folder (6_final.v, 6_final.spef). TOP - times the slice alone."
  exit 2
fi
slice=$1
top=$2
reports=$(mkdir -p "$3" && cd "$3" && pwd)

netlist() {
  for file in "$1/layout/final.v" "$1/6_final.v"; do
    if [ -s "$file" ]; then
      echo "$file"
      return
    fi
  done
  echo "FAIL: no netlist in $1" >&2
  exit 1
}

spef() {
  local tag=SS
  [ "$2" = fast ] && tag=FF
  for file in "$1/parasitics/$tag.spef" "$1/parasitics/$2.spef" "$1/6_final.spef"; do
    if [ -s "$file" ]; then
      echo "$file"
      return
    fi
  done
  echo "FAIL: no $2 SPEF in $1" >&2
  exit 1
}

export FLAT_SLICE_NETLIST FLAT_TOP_NETLIST FLAT_REPORTS=$reports FLAT_CASE=$case_file FLAT_LEVEL=depth_arbiter
FLAT_SLICE_NETLIST=$(netlist "$slice") || exit 1
if [ "$top" = - ]; then
  FLAT_LEVEL=depth_slice
else
  FLAT_TOP_NETLIST=$(netlist "$top") || exit 1
fi

# FLAT PARASITICS
for corner in slow fast; do
  slice_spef=$(spef "$slice" $corner) || exit 1
  if [ $FLAT_LEVEL = depth_slice ]; then
    ln -sf "$(realpath "$slice_spef")" "$reports/flat_$corner.spef"
    continue
  fi
  top_spef=$(spef "$top" $corner) || exit 1
  python3 "$root/scripts/flat_spef.py" "$reports/flat_$corner.spef" "$top_spef" \
    u_slice0="$slice_spef" u_slice1="$slice_spef" u_slice2="$slice_spef" u_slice3="$slice_spef" || exit 1
done

# SESSIONS
# One corner and one mode a session, two sessions at a time.
session() {
  local mode=$1 corner=$2
  shift 2
  local script=$reports/${mode}_$corner.tcl
  echo "set ::flat_batch 1" > "$script"
  for check in "$@"; do
    echo "source $root/scripts/$check.tcl" >> "$script"
  done
  printf 'unset ::flat_batch\nflat_finish\n' >> "$script"
  local start=$(date +%s)
  FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_SPEF=$reports/flat_$corner.spef \
    sta -no_splash -threads 1 -exit "$script" > "$reports/${mode}_$corner.log" 2>&1
  echo $? > "$reports/${mode}_$corner.status"
  echo "$mode $corner took $(( $(date +%s) - start )) s"
}

if [ $FLAT_LEVEL = depth_slice ]; then
  session func slow flat_timing &
  session func fast flat_timing &
else
  session func slow flat_timing flat_insertion sram_clock &
  session func fast flat_timing sram_clock &
fi
wait
session shift slow flat_timing &
session shift fast flat_timing &
wait

# SUMMARY
failed=0
for mode in func shift; do
  for corner in slow fast; do
    log=$reports/${mode}_$corner.log
    status=$(cat "$reports/${mode}_$corner.status" 2>/dev/null || echo 1)
    echo "== $mode $corner (exit $status)"
    grep -E '^(FAIL|ok: |setup|hold|Error)' "$log"
    if [ "$status" != 0 ] || ! tail -1 "$log" | grep -q '^0 failures'; then
      failed=1
    fi
  done
done

# A bad case passes only when the checks fail for the reason that it names.
if [ -n "$case_file" ]; then
  expect=$(sed -n 's/^# expect: //p' "$case_file")
  if [ -n "$expect" ] && [ $failed -ne 0 ] && grep -qF "FAIL: $expect" "$reports"/*.log; then
    echo "$(basename "$case_file"): the flat checks failed as expected"
    exit 0
  fi
  echo "$(basename "$case_file"): the flat checks did not fail with '$expect'"
  exit 1
fi
if [ $failed -ne 0 ]; then
  echo "FLAT TIMING FAILED"
  exit 1
fi
echo "FLAT TIMING PASSED"
