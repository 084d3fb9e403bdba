#!/usr/bin/env bash
# Sign-off of both levels from the committed sources, then the project's own
# checks on the results. Each step runs even when an earlier one fails.
# With --checks, only the own checks run, on the build and sign-off results
# that are there.
cd "$(dirname "$0")/.."
case "${1:-}" in
  "") checks_only=0 ;;
  --checks) checks_only=1 ;;
  *) echo "usage: $0 [--checks]" >&2; exit 2 ;;
esac
STEP_LOGS=build/checks
source tests/steps.sh

# The tile to GDS and its views first, since the top reads them. The tile's
# sign-off (4 jobs) then runs beside the top's flow, ECO and sign-off (8
# threads, then 4 jobs), which take most of the time.
if [ $checks_only = 0 ]; then
  step tile-views make tile-views
  lane step signoff-tile make signoff-tile
  step signoff-top make signoff-top
  wait
fi

# Own checks of the results, in four lanes that write separate folders: the
# hand-off views and their SDC check, the flat sta sessions, the bad-input
# demonstrations with the scan flushes, and the antenna ratios on the GDS.
# The first three hold two or three threads each, the last four. The lanes
# read the layouts that the steps above left and build none (LAYOUT_BUILT,
# see the Makefile): after a failed flow each lane would otherwise start the
# same flow stages at once, writing the same files.
export LAYOUT_BUILT=1
hand_off_lane() {
  step views make views
  step hand-off-sdc make views-check
  step hand-off-sdc-fails make views-check-demo
  step floorplan make checks-floorplan
  step tm2-spacing make checks-tm2
  step xprop env XPROP_DIR=build/checks/xprop tests/xprop/run_xprop.sh
}
flat_lane() {
  step flat-timing make checks-flat-timing
  step clock-tree make checks-clock-tree
  step view-vs-flat make checks-view-vs-flat
  step view-vs-flat-fails make checks-view-vs-flat-demo
}
scan_lane() {
  step checks-fail-on-bad-input make checks-demo
  step tile-scan-flush make tile-scan-flush
  step tile-scan-flush-fails make tile-scan-flush-demo
  step top-scan-flush make top-scan-flush
  step top-scan-flush-fails make top-scan-flush-demo
}
# Antenna ratios on both levels' GDS (4 threads; the top's takes over half an
# hour)
antenna_lane() {
  step antenna-tile make checks-antenna-tile
  step antenna-top make checks-antenna-top
}
lane hand_off_lane
lane flat_lane
lane scan_lane
lane antenna_lane

finish signoff
