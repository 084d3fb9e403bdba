#!/usr/bin/env bash
# Sign-off of both levels from the committed sources, then the project's own
# checks on the results. Each step runs even when an earlier one fails.
cd "$(dirname "$0")/.."
STEP_LOGS=build/checks
source tests/steps.sh

# The tile to GDS and its views first, since the top reads them. The tile's
# sign-off (4 jobs) then runs beside the top's flow, ECO and sign-off (8
# threads, then 4 jobs), which take most of the time.
step tile-views make tile-views
lane step signoff-tile make signoff-tile
step signoff-top make signoff-top
wait
step views make views
step hand-off-sdc make views-check
step hand-off-sdc-fails make views-check-demo

# Own checks of the results
step flat-timing make checks-flat-timing
step clock-tree make checks-clock-tree
step view-vs-flat make checks-view-vs-flat
step view-vs-flat-fails make checks-view-vs-flat-demo
step floorplan make checks-floorplan
step tm2-spacing make checks-tm2
step checks-fail-on-bad-input make checks-demo
step tile-scan-flush make tile-scan-flush
step tile-scan-flush-fails make tile-scan-flush-demo
step top-scan-flush make top-scan-flush
step top-scan-flush-fails make top-scan-flush-demo
step xprop env XPROP_DIR=build/checks/xprop tests/xprop/run_xprop.sh

finish signoff
