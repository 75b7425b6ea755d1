#!/usr/bin/env bash
set -u
root=$(cd "$(dirname "$0")/.." && pwd)

usage() {
  echo "usage: scripts/handoff.sh --run NAME [--constraints DIR] BUILD OUT"
  echo "BUILD holds depth_slice/, depth_arbiter/ and signoff/ as make builds them. OUT is emptied"
  echo "and gets the views, NOTES.md and MANIFEST.tsv; sessions and logs go to OUT_work."
  exit 2
}

fail() {
  echo "HANDOFF FAIL: $1"
  exit 1
}

run_name=""
constraints=$root/constraints
while [ $# -gt 0 ]; do
  case "$1" in
    --run) run_name=${2:-}; shift 2 ;;
    --constraints) constraints=$(readlink -f "${2:-}"); shift 2 ;;
    -*) usage ;;
    *) break ;;
  esac
done
[ $# -eq 2 ] && [ -n "$run_name" ] || usage
build=$(readlink -f "$1")
out=$(readlink -m "$2")
work=${out}_work
[ -n "${DONT_USE:-}" ] || fail "DONT_USE is not set: run it through make handoff"
flow_home=${FLOW_HOME:-/opt/orfs/flow}
platform=$flow_home/platforms/asap7
python=${PYTHON_EXE:-python3}
jobs=${NUM_CORES:-4}
for tool in openroad sta make git "$python"; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done

slice_results=$build/depth_slice/results/asap7/depth_slice/base
slice_views=$build/depth_slice/out
top_results=$build/depth_arbiter/results/asap7/depth_arbiter/base
sram_libs="$platform/lib/NLDM/fakeregfile_128x64.lib $platform/lib/NLDM/fakeregfile_64x64.lib"

# INPUTS
for file in $slice_results/6_final.{odb,v,spef} $slice_views/depth_slice.{gds,lef,v} \
    $slice_views/depth_slice_{ss,tt,ff}.lib $top_results/6_final.{odb,v,spef,gds} \
    $constraints/depth_{slice,arbiter}_{func,shift}.sdc $root/views/thermal_droop_sensor.lef \
    $root/views/thermal_droop_sensor_{ss,tt,ff}.lib $root/tb/models/thermal_droop_sensor.sv; do
  [ -s "$file" ] || fail "$file is missing or empty"
done
sha() { sha256sum "$1" | cut -d' ' -f1; }

# The top was built on the slice views, so they must come from the final slice.
# A view that differs from the final slice in its dates alone was kept by
# make slice-views (scripts/keep_views.py).
python3 $root/scripts/keep_views.py --same $slice_views/depth_slice.gds $slice_results/6_final.gds && \
  python3 $root/scripts/keep_views.py --same $slice_views/depth_slice.v $slice_results/6_final.v || \
  fail "the slice views in $slice_views are not from the final slice: make slice-views"

rm -rf "$out" "$work"
mkdir -p "$out" "$work"
files=$work/files.tsv
: > $files
deliver() {
  cp "$1" "$out/$2" || fail "cannot copy $1"
  printf '%s\t%s\t%s\t%s\n' "$2" "$3" "$4" "$5" >> $files
}

# PARASITICS
# Sign-off extracts each corner from its own copy of the database. Its SPEF
# files are taken when that copy is the final database, and the flow's own
# extraction otherwise. ASAP7 has one rule set, so the corners may be equal,
# and equal files are delivered once.
declare -A spef
declare -A flat_source
for level in depth_slice depth_arbiter; do
  results=$build/$level/results/asap7/$level/base
  signoff=$build/signoff/$level
  flat_source[$level]=$results
  source_text="the flow's extraction (6_final.spef) at every corner"
  for corner in ss tt ff; do
    spef[$level,$corner]=$results/6_final.spef
  done
  if [ -s $signoff/layout/final.odb ] && [ -s $signoff/parasitics/SS.spef ] && [ -s $signoff/parasitics/TT.spef ] && \
     [ -s $signoff/parasitics/FF.spef ] && [ "$(sha $signoff/layout/final.odb)" = "$(sha $results/6_final.odb)" ]; then
    source_text="sign-off's extraction of the final database (parasitics/{SS,TT,FF}.spef)"
    flat_source[$level]=$signoff
    for corner in ss tt ff; do
      spef[$level,$corner]=$signoff/parasitics/${corner^^}.spef
    done
  fi
  # The date line aside, equal extractions give equal files.
  digests=$(for corner in ss tt ff; do grep -v '^\*DATE' "${spef[$level,$corner]}" | sha256sum; done | sort -u | wc -l)
  if [ "$digests" = 1 ]; then
    deliver "${spef[$level,ss]}" $level.spef $level spef "SS TT FF"
    echo "$level SPEF: $source_text, one extraction for SS, TT and FF" | tee -a $work/notes.txt
  else
    for corner in ss tt ff; do
      deliver "${spef[$level,$corner]}" ${level}_$corner.spef $level spef ${corner^^}
    done
    echo "$level SPEF: $source_text, one file a corner" | tee -a $work/notes.txt
  fi
done

# LAYOUT, NETLISTS AND SLICE VIEWS
deliver $top_results/6_final.gds depth_arbiter.gds depth_arbiter gds -
deliver $slice_views/depth_slice.gds depth_slice.gds depth_slice gds -
deliver $top_results/6_final.v depth_arbiter.v depth_arbiter verilog -
deliver $slice_results/6_final.v depth_slice.v depth_slice verilog -
deliver $slice_views/depth_slice.lef depth_slice.lef depth_slice lef -
for corner in ss tt ff; do
  deliver $slice_views/depth_slice_$corner.lib depth_slice_$corner.lib depth_slice liberty ${corner^^}
done
deliver $root/views/thermal_droop_sensor.lef thermal_droop_sensor.lef thermal_droop_sensor lef -
for corner in ss tt ff; do
  deliver $root/views/thermal_droop_sensor_$corner.lib thermal_droop_sensor_$corner.lib thermal_droop_sensor liberty ${corner^^}
done
deliver $root/tb/models/thermal_droop_sensor.sv thermal_droop_sensor.sv thermal_droop_sensor model -
merged="6_final.gds of the top, which differs from the flow's merged 6_1_merged.gds"
cmp -s $top_results/6_final.gds $top_results/6_1_merged.gds && merged="6_final.gds of the top, the same file as the flow's merged 6_1_merged.gds"

# SESSIONS
# Every session runs on one thread, at most NUM_CORES at a time. Each leaves
# its log and exit status in the work folder.
session() {
  local name=$1
  shift
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    wait -n
  done
  ( "$@" > $work/$name.log 2>&1; echo $? > $work/$name.status ) &
}

sessions_passed() {
  wait
  local status=0
  for name in "$@"; do
    if [ "$(cat $work/$name.status 2>/dev/null)" != 0 ]; then
      echo "FAIL  $name (see $work/$name.log)"
      tail -5 $work/$name.log | sed 's/^/      /'
      status=1
    else
      echo "PASS  $name"
    fi
  done
  return $status
}

orfs() {
  local level=$1
  shift
  make --no-print-directory -C $flow_home NUM_CORES=1 DONT_USE_CELLS="$DONT_USE" \
    DESIGN_CONFIG=$root/flow/$level/config.mk WORK_HOME=$work/$level SLICE_VIEWS=$slice_views run "$@"
}

macro_libs() {
  if [ $1 = depth_arbiter ]; then
    echo "$sram_libs $root/views/thermal_droop_sensor_$2.lib $slice_views/depth_slice_$2.lib"
  else
    echo "$sram_libs"
  fi
}

# CLOCK GATES IN SHIFT
# With scan enable held at 1, OpenSTA passes no clock edge through the kit's
# ICG on its conditional GCLK arc, so the mean clock arrival in shift would
# leave out every gated register. The SDC sessions read copies of the SEQ
# libraries in which that arc is unconditional, as sign-off times shift.
library_copies=$work/liberty
mkdir -p $library_copies
for lib_file in $platform/lib/NLDM/asap7sc7p5t_SEQ_*VT_*_nldm_*.lib; do
  sed '/timing_type : combinational_fall;/{n;/when : "(ENA) + (!ENA \* SE)";/d}' $lib_file \
    > $library_copies/$(basename $lib_file) || fail "cannot copy $lib_file"
done

# TOP VIEWS AND STANDALONE SDC
names=()
for corner in ss tt ff; do
  session top_views_$corner orfs depth_arbiter RUN_SCRIPT=$root/flow/scripts/write_top_views.tcl \
    RUN_LOG_NAME_STEM=handoff_views_$corner VIEW_CORNER=$corner VIEW_DIR=$out \
    VIEW_ODB=$top_results/6_final.odb VIEW_SPEF=${spef[depth_arbiter,$corner]} \
    VIEW_MACRO_LIBS="$(macro_libs depth_arbiter $corner)" SDC_FILE=$constraints/depth_arbiter_func.sdc
  names+=(top_views_$corner)
done
for level in depth_slice depth_arbiter; do
  for mode in func shift; do
    for corner in ss tt ff; do
      name=${level}_${mode}_$corner
      session sdc_$name orfs $level RUN_SCRIPT=$root/scripts/handoff_sdc.tcl RUN_LOG_NAME_STEM=handoff_sdc_${mode}_$corner \
        VIEW_CORNER=$corner VIEW_SDC=$constraints/${level}_$mode.sdc VIEW_OUTPUT=$out/$name.sdc \
        VIEW_ODB=$build/$level/results/asap7/$level/base/6_final.odb VIEW_SPEF=${spef[$level,$corner]} \
        VIEW_MACRO_LIBS="$(macro_libs $level $corner)" VIEW_LIBRARY_COPIES=$library_copies VIEW_RUN=$run_name \
        VIEW_LIBRARY_LIST=$work/${name}_libraries.txt VIEW_FIGURES=$work/${name}_original.txt
      names+=(sdc_$name)
    done
  done
done
sessions_passed "${names[@]}" || fail "a view session failed"
for corner in ss tt ff; do
  printf '%s\t%s\t%s\t%s\n' depth_arbiter_$corner.lib depth_arbiter liberty ${corner^^} >> $files
done
printf '%s\t%s\t%s\t%s\n' depth_arbiter.lef depth_arbiter lef - >> $files
for level in depth_slice depth_arbiter; do
  for mode in func shift; do
    for corner in ss tt ff; do
      printf '%s\t%s\t%s\t%s\n' ${level}_${mode}_$corner.sdc $level sdc "$mode ${corner^^}" >> $files
    done
  done
done

# CHECKS
# Each check runs on the delivered files, and once on its bad input in
# tests/cases, where it must fail.
sdc_check() {
  local level=$1 mode=$2 corner=$3
  shift 3
  local name=${level}_${mode}_$corner
  env CHECK_LIBRARY_LIST=$work/${name}_libraries.txt CHECK_NETLIST=$out/$level.v CHECK_DESIGN=$level \
    CHECK_SPEF=${spef[$level,$corner]} CHECK_SDC=$out/$name.sdc CHECK_AGAINST=$work/${name}_original.txt \
    CHECK_FIGURES=$work/${name}_standalone.txt "$@" sta -no_splash -no_init -threads 1 -exit $root/scripts/handoff_sdc_check.tcl
}

names=()
for level in depth_slice depth_arbiter; do
  for mode in func shift; do
    for corner in ss tt ff; do
      session check_sdc_${level}_${mode}_$corner sdc_check $level $mode $corner
      names+=(check_sdc_${level}_${mode}_$corner)
    done
  done
done
session case_sdc_ideal_clock sdc_check depth_slice func ss CHECK_CASE=$root/tests/cases/handoff_sdc_ideal_clock.tcl
names+=(case_sdc_ideal_clock)

check=$root/scripts/check_handoff.py
session check_gds $python $check gds $out/depth_arbiter.gds $out/depth_slice.gds
session check_lef_slice $python $check lef $out/depth_slice.lef $out/depth_slice.v depth_slice VDD VSS
session check_lef_top $python $check lef $out/depth_arbiter.lef $out/depth_arbiter.v depth_arbiter VDD VSS VDD_SENSOR
session check_lib_slice $python $check lib $out/depth_slice.v depth_slice --supplies VDD,VSS $out/depth_slice_{ss,tt,ff}.lib
session check_lib_top $python $check lib $out/depth_arbiter.v depth_arbiter --supplies VDD,VDD_SENSOR,VSS \
  $out/depth_arbiter_{ss,tt,ff}.lib
names+=(check_gds check_lef_slice check_lef_top check_lib_slice check_lib_top)
for case in empty_slice stale_slice sensor_layout; do
  session case_gds_$case $python $check --case $root/tests/cases/handoff_gds_$case.py gds \
    $out/depth_arbiter.gds $out/depth_slice.gds
  names+=(case_gds_$case)
done
session case_lef_no_sensor_supply $python $check --case $root/tests/cases/handoff_lef_no_sensor_supply.py lef \
  $out/depth_arbiter.lef $out/depth_arbiter.v depth_arbiter VDD VSS VDD_SENSOR
session case_lib_slow_fast_view $python $check --case $root/tests/cases/handoff_lib_slow_fast_view.py lib \
  $out/depth_arbiter.v depth_arbiter --supplies VDD,VDD_SENSOR,VSS $out/depth_arbiter_{ss,tt,ff}.lib
names+=(case_lef_no_sensor_supply case_lib_slow_fast_view)
sessions_passed "${names[@]}" || fail "a check failed"

# FLAT TIMING
# Timing across both levels flat, each slice placement with the slice's own
# netlist and parasitics, in func and shift at SS and FF, by
# scripts/flat_sta.sh on the same databases and extraction as the SPEF
# above. Its reports go beside the views and its verdict into the notes:
# failing timing is delivered as measured, and a run that leaves no verdict
# fails the hand-off.
mkdir -p $out/flat_timing
bash $root/scripts/flat_sta.sh "${flat_source[depth_slice]}" "${flat_source[depth_arbiter]}" $work/flat \
  > $work/flat_timing.log 2>&1
flat_verdict=$(tail -1 $work/flat_timing.log)
case "$flat_verdict" in
  "FLAT TIMING PASSED"|"FLAT TIMING FAILED") ;;
  *) cat $work/flat_timing.log; fail "flat timing gave no verdict" ;;
esac
deliver $work/flat_timing.log flat_timing/summary.txt depth_arbiter "flat timing" "func shift SS FF"
for mode in func shift; do
  for corner in slow fast; do
    tag=SS
    [ $corner = fast ] && tag=FF
    for report in $work/flat/${mode}_${corner}*.rpt; do
      [ -s "$report" ] || fail "flat timing left no report for $mode at $tag"
      deliver "$report" flat_timing/$(basename "$report") depth_arbiter "flat timing" "$mode $tag"
    done
  done
done
echo "Flat timing: $flat_verdict"

# NOTES
commit=$(git -C $root rev-parse HEAD)
state=clean
[ -z "$(git -C $root status --porcelain --untracked-files=no)" ] || state=dirty
latencies=$(for level in depth_slice depth_arbiter; do
  for mode in func shift; do
    for corner in ss tt ff; do
      sed -n "s/^\([a-z_]*\) resolves to \(.*\), late \(.*\) ps, early \(.*\) ps$/| $level | $mode | ${corner^^} | \1 | \`\2\` | \3 | \4 |/p" \
        $work/sdc_${level}_${mode}_$corner.log
    done
  done
done)
lib_notes=$(grep -h '^note: depth_.*\.lib' $work/check_lib_slice.log $work/check_lib_top.log | grep '_ss\.lib' | sed 's/^note: /- /')
gds_notes=$(grep -h '^note:' $work/check_gds.log | sed 's/^note: /- /')
cat > $out/NOTES.md <<EOF
# depth_arbiter hand-off views

Written by scripts/handoff.sh from run $run_name, at commit $commit (working tree $state).
The databases are the final ones of both levels in $build, whose final stages had the
input hashes $(cat $build/depth_slice/stamps/final 2>/dev/null || echo unknown) (slice) and
$(cat $build/depth_arbiter/stamps/final 2>/dev/null || echo unknown) (top). MANIFEST.tsv lists every file with its level,
corner or mode and sha256.

The block is delivered as the hard macro \`depth_arbiter\`. It holds four placements of
the hardened \`depth_slice\`, three \`fakeregfile_128x64\` SRAMs and the thermal and droop
sensor. The slice views are for reference and for flat timing across both levels.

## Black boxes

- \`thermal_droop_sensor\` is a black box. Its GDS cell in depth_arbiter.gds is empty, and
  its layout must come from the analog team. Its LEF, Liberty at SS, TT and FF and its
  behavioural model are delivered as the project wrote them from the sensor figures.
- \`fakeregfile_128x64\` and \`fakeregfile_64x64\` are the ASAP7 kit's SRAM abstracts. Their
  GDS cells are empty and they have a typical view only, so timing through them is an
  estimate.

## Views

| view | files | notes |
|---|---|---|
| GDS | depth_arbiter.gds, depth_slice.gds | $merged, with the slice layout in it |
| LEF | depth_arbiter.lef, depth_slice.lef | abstracts from write_abstract_lef, obstructions over every occupied layer |
| Liberty | LEVEL_{ss,tt,ff}.lib | write_timing_model in function mode, one OpenROAD session a corner, without the port driving cell |
| netlist | LEVEL.v | final Verilog of each level |
| SPEF | see below | extracted parasitics of each level on its own |
| SDC | LEVEL_MODE_CORNER.sdc | function and shift, standalone |

The top's supply pins are VDD and VSS on the M9 mesh and VDD_SENSOR on the two M9 straps
over the sensor, where its dedicated bumps land. The slice has VDD and VSS on M6. The
Liberty views carry the supplies as plain input pins without pg_pin groups.

## Parasitics

$(sed 's/^/- /' $work/notes.txt)

## Constraints

The project's SDCs count every port budget from the mean register clock arrival of the
routed layout, through a helper of the sign-off installation. The standalone SDCs give
each port delay as a plain number against its clock instead: the budget plus the clock's
arrival at the register nearest the mean (minus, on outputs), late for -max and early for
-min, with the SDC's derates. Every clock is propagated. The figures hold for this layout
and corner alone. Each SDC was read in a fresh sta session on the final netlist and SPEF,
and its worst slacks, design-wide and at every port, match the original SDC's within 1 ps.

| level | mode | corner | clock | reference register | late (ps) | early (ps) |
|---|---|---|---|---|---|---|
$latencies

## Flat timing

flat_timing/ holds the reports of flat timing across both levels (scripts/flat_sta.sh),
each slice placement with the slice's netlist and parasitics, in func and shift at SS and
FF, with the databases and extraction of the SPEF above. Verdict: $flat_verdict.

\`\`\`
$(grep -E '^(== |FAIL|ok: |setup|hold)' $work/flat_timing.log)
\`\`\`

## Limits

The Liberty views model function mode alone, so scan shift is timed only through the
shift SDCs. Their arcs count from the clock pin and include the level's own clock tree.
Ports without a setup check or without an arc should be the reserved bits of
doc/interface.rst and the test ports, which the function SDC holds at 0.

$lib_notes

The slice layout in the top's GDS was compared with depth_slice.gds cell by cell. Cells
that both levels use are merged by name:

$gds_notes
EOF
printf '%s\t%s\t%s\t%s\n' NOTES.md - notes - >> $files

# MANIFEST
suffix=""
[ $state = dirty ] && suffix=" (dirty)"
$python $check files $out $files --run "$run_name" --commit "$commit$suffix" > $work/check_files.log 2>&1 || \
  { cat $work/check_files.log; fail "a delivered file is missing or empty"; }
cat $work/check_files.log
$python $check --case $root/tests/cases/handoff_files_missing_view.py files $out $files \
  --run "$run_name" --commit "$commit$suffix" > $work/case_files_missing_view.log 2>&1 || \
  { cat $work/case_files_missing_view.log; fail "the file check passed a missing view"; }
tail -1 $work/case_files_missing_view.log
echo "HANDOFF PASSED: $(wc -l < $files) files in $out"
