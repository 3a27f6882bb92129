# ==============================================================================
# steps.sh  Step runner and summary for ci.sh and signoff.sh
# ==============================================================================
# Sourced with $logs set to the folder for the steps' logs.

rm -rf "$logs"
mkdir -p "$logs"
passed=0
failed=0
failures=""

# Run one step, its output to a log, and count the result
step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$logs/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "FAIL $name ($((SECONDS - start)) s), last lines of $logs/$name.log:"
    tail -n 15 "$logs/$name.log" | sed 's/^/    /'
    return 1
  fi
}

# Count the steps that a background job ran, from its summary file. A job
# that reported nothing counts as one failed step.
collect() {
  local summary=$1
  local good bad
  cat "$summary"
  good=$(grep -c '^PASS ' "$summary")
  bad=$(grep -c '^FAIL ' "$summary")
  [ $((good + bad)) -eq 0 ] && bad=1
  passed=$((passed + good))
  failed=$((failed + bad))
  [ "$bad" -gt 0 ] && failures="$failures $(basename "$summary" .summary)"
  return 0
}

# Final line and status
finish() {
  local label=$1
  echo
  [ -n "$failures" ] && echo "failed steps:$failures"
  echo "$label: $passed passed, $failed failed"
  [ "$failed" -eq 0 ]
}
