#!/usr/bin/env bash
# Sign-off of both levels from the committed sources, then the project's own
# checks on the results. Each step runs even when an earlier one fails.
cd "$(dirname "$0")/.."
mkdir -p build/checks
passed=0
failed=0
failures=""

step() {
  local name=$1
  shift
  local log=build/checks/$name.log
  local start=$SECONDS
  if "$@" >"$log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS  $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "FAIL  $name ($((SECONDS - start)) s), last lines of $log:"
  fi
  grep -h "^SIGNOFF " "$log" | tail -n 1 | sed 's/^/      /'
}

# Both levels to GDS, and signoff on each
step signoff-tile make signoff-tile
step signoff-top make signoff-top

# Own checks of the results
step flat-timing make checks-flat-timing
step clock-tree make checks-clock-tree
step floorplan make checks-floorplan
step tm2-spacing make checks-tm2
step checks-fail-on-bad-input make checks-demo
step tile-scan-flush make tile-scan-flush
step tile-scan-flush-fails make tile-scan-flush-demo
step top-scan-flush make top-scan-flush
step xprop env XPROP_DIR=build/checks/xprop tests/xprop/run_xprop.sh

echo "signoff: $passed passed, $failed failed"
[ "$failed" -eq 0 ] || { echo "failed:$failures"; exit 1; }
