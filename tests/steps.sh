# Step runner shared by tests/ci.sh and tests/signoff.sh. STEP_LOGS names the
# folder of the step logs; each step runs even when an earlier one failed.
passed=0
failed=0
failures=""
mkdir -p "$STEP_LOGS"

step() {
  local name=$1
  shift
  local log=$STEP_LOGS/$name.log
  local start=$SECONDS
  if "$@" >"$log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS  $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "FAIL  $name ($((SECONDS - start)) s), last lines of $log:"
    tail -n 15 "$log" | sed 's/^/      /'
  fi
}

# The summary line, and the exit status
finish() {
  echo "$1: $passed passed, $failed failed"
  [ "$failed" -eq 0 ] || { echo "failed:$failures"; exit 1; }
}
