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
