# Step runner shared by tests/ci.sh and tests/signoff.sh. STEP_LOGS names the
# folder of the step logs; each step runs even when an earlier one failed.
mkdir -p "$STEP_LOGS"
step_results=$STEP_LOGS/results.txt
: >"$step_results"
steps_start=$SECONDS

# Steps of parallel lanes report through the results file, one line each. A
# step is marked as started first, so that a lane which dies inside a step
# still leaves a failure to count.
step() {
  local name=$1
  shift
  local log=$STEP_LOGS/$name.log
  local start=$SECONDS
  local report
  echo "START $name" >>"$step_results"
  if "$@" >"$log" 2>&1; then
    echo "PASS $name" >>"$step_results"
    report="PASS  $name ($((SECONDS - start)) s)"
  else
    echo "FAIL $name" >>"$step_results"
    report="FAIL  $name ($((SECONDS - start)) s), last lines of $log:
$(tail -n 15 "$log" | sed 's/^/      /')"
  fi
  printf '%s\n' "$report"
}

# Lanes
# A lane is a command, usually a function of several steps, that runs in the
# background beside the other lanes. Steps of different lanes must not write
# the same files.
lane() {
  "$@" &
}

# The summary line, and the exit status
finish() {
  wait
  local name passed failed
  local failures=""
  passed=$(grep -c '^PASS ' "$step_results")
  failed=0
  while read -r name; do
    if ! grep -qxF "PASS $name" "$step_results"; then
      failed=$((failed + 1))
      failures="$failures $name"
    fi
  done < <(sed -n 's/^START //p' "$step_results")
  echo "$1 took $((SECONDS - steps_start)) s"
  echo "$1: $passed passed, $failed failed"
  [ "$failed" -eq 0 ] || { echo "failed:$failures"; exit 1; }
}
