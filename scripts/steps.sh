# Step runner shared by ci.sh and signoff.sh: each step writes $logs/NAME.log,
# prints PASS or FAIL, and the counts build up for the summary.
passed=0
failed=0
failures=""

record() {
  if [ "$2" -eq 0 ]; then
    echo "PASS  $1"
    passed=$((passed + 1))
  else
    echo "FAIL  $1 (see $logs/$1.log)"
    tail -5 "$logs/$1.log" | sed 's/^/      /'
    failed=$((failed + 1))
    failures="$failures $1"
  fi
}

run() {
  local name=$1
  shift
  "$@" > "$logs/$name.log" 2>&1
  record "$name" $?
}

# A check run on a bad input passes here only when the check fails on it.
run_fails() {
  local name=$1
  shift
  ! "$@" > "$logs/$name.log" 2>&1
  record "$name" $?
}

summary() {
  echo
  [ -n "$failures" ] && echo "failed:$failures"
  echo "$passed passed, $failed failed"
  [ $failed -eq 0 ]
}

# A group of steps run beside other work prints its PASS and FAIL lines to a
# result file and ends it with a line DONE. Collecting it adds its counts; a
# file without DONE (the group stopped early) counts as a failure.
collect() {
  local name=$1 file=$2
  cat "$file"
  local p f
  p=$(grep -c '^PASS' "$file")
  f=$(grep -c '^FAIL' "$file")
  passed=$((passed + p))
  failed=$((failed + f))
  failures="$failures $(sed -n 's/^FAIL  \([^ ]*\).*/\1/p' "$file" | tr '\n' ' ')"
  if ! grep -q '^DONE$' "$file"; then
    echo "FAIL  $name (the group stopped before its end, see $file)"
    failed=$((failed + 1))
    failures="$failures $name"
  fi
}
