#!/usr/bin/env bash
# Slack at every slice pin in the top's own view (the slices as their
# Liberty views, the top's SPEF) and in flat timing (both netlists and
# SPEFs), in func: setup at the slow corner, hold at the fast one. Prints
# the 20 worst pins each way and check, with the two slacks and their
# difference.
#   scripts/boundary_compare.sh SLICE_SIGNOFF TOP_SIGNOFF SLICE_VIEWS REPORTS
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
if [ $# -ne 4 ]; then
  echo "usage: scripts/boundary_compare.sh SLICE TOP SLICE_VIEWS REPORTS"
  exit 2
fi
slice=$(realpath "$1")
top=$(realpath "$2")
views=$(realpath "$3")
reports=$(mkdir -p "$4" && cd "$4" && pwd)

for corner in slow fast; do
  tag=SS
  [ $corner = fast ] && tag=FF
  for file in "$slice/parasitics/$tag.spef" "$top/parasitics/$tag.spef" "$views/depth_slice_${tag,,}.lib"; do
    [ -s "$file" ] || { echo "FAIL: missing $file"; exit 1; }
  done
  python3 "$root/scripts/flat_spef.py" "$reports/flat_$corner.spef" "$top/parasitics/$tag.spef" \
    u_slice0="$slice/parasitics/$tag.spef" u_slice1="$slice/parasitics/$tag.spef" \
    u_slice2="$slice/parasitics/$tag.spef" u_slice3="$slice/parasitics/$tag.spef" || exit 1
done

session() {
  local level=$1 corner=$2 spef=$3
  FLAT_LEVEL=$level FLAT_MODE=func FLAT_CORNER=$corner FLAT_SPEF=$spef FLAT_REPORTS=$reports \
    FLAT_SLICE_NETLIST=$slice/layout/final.v FLAT_TOP_NETLIST=$top/layout/final.v FLAT_SLICE_VIEWS=$views \
    sta -no_splash -threads 1 -exit "$root/scripts/boundary_paths.tcl" > "$reports/${level}_$corner.log" 2>&1
  echo $? > "$reports/${level}_$corner.status"
}
session views slow "$top/parasitics/SS.spef" &
session views fast "$top/parasitics/FF.spef" &
session depth_arbiter slow "$reports/flat_slow.spef" &
session depth_arbiter fast "$reports/flat_fast.spef" &
wait

failed=0
for run in views_slow views_fast depth_arbiter_slow depth_arbiter_fast; do
  if [ "$(cat "$reports/$run.status")" != 0 ]; then
    echo "FAIL: session $run (see $reports/$run.log)"
    tail -3 "$reports/$run.log"
    failed=1
  fi
done
[ $failed -eq 0 ] || exit 1

python3 - "$reports" <<'PY'
import sys, pathlib
reports = pathlib.Path(sys.argv[1])

def read(name):
    rows = {}
    for line in (reports / name).read_text().splitlines():
        direction, pin, slack = line.split("\t")
        rows[pin] = (direction, None if slack == "untimed" else float(slack))
    return rows

for corner, check in (("slow", "setup"), ("fast", "hold")):
    views = read(f"func_{corner}_boundary_views.txt")
    flat = read(f"func_{corner}_boundary_depth_arbiter.txt")
    missing = sorted(set(views) ^ set(flat))
    if missing:
        sys.exit(f"FAIL: pins in one session only: {missing[:5]}")
    for direction, label in (("input", "into the slices"), ("output", "out of the slices")):
        pins = [p for p, (d, s) in views.items() if d == direction and s is not None]
        pins.sort(key=lambda p: views[p][1])
        print(f"{check} at {corner}, {label}: 20 worst pins in the top's view")
        print(f"  {'pin':44s} {'top view':>9s} {'flat':>9s} {'flat-top':>9s}")
        worst = 0.0
        for pin in pins[:20]:
            top_slack = views[pin][1]
            flat_slack = flat[pin][1]
            if flat_slack is None:
                print(f"  {pin:44s} {top_slack:9.1f} {'untimed':>9s}")
                continue
            worst = max(worst, abs(flat_slack - top_slack))
            print(f"  {pin:44s} {top_slack:9.1f} {flat_slack:9.1f} {flat_slack - top_slack:9.1f}")
        print(f"  largest difference {worst:.1f} ps")
PY
