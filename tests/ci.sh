#!/usr/bin/env bash
# Checks of every landing. Independent groups run side by side in lanes,
# whose thread counts add up to the 15 cores of the CI machine. Each step is
# run even when an earlier one fails, and the summary line counts them.
cd "$(dirname "$0")/.."
STEP_LOGS=build/ci
source tests/steps.sh

# A signoff run passes on SIGNOFF PASS, OPEN or PARTIAL, which exit 0
signoff_step() {
  local name=$1
  shift
  step "$name" signoff run "$@" --out "build/ci/$name"
}

# Tile through placement, then what reads it (6 threads, then 2)
# Every make below walks the tile's stage stamps, which two makes at once
# would rewrite under each other, so the make steps stay in this order. The
# stuck-column regression (6 threads) starts when the tile's placement ends,
# so that the two never share the cores.
flow_lane() {
  step tile-flow make ci-flow
  lane stuck_lane
  lane signoff_step signoff-tile-early signoff/sa_tile.toml --early build/sa_tile/results/ihp-sg13g2/sa_tile/base/3_3_place_gp.odb -j 1
  step top-synth make top-synth TILE_VIEW_STAGE=3_5_place_dp
  lane signoff_step signoff-top-early signoff/sa_top.toml --early build/sa_top/results/ihp-sg13g2/sa_top/base/1_2_yosys.v -j 1
  step floorplan-check-fails make tile-check-demo
  step scan-check-fails make tile-scan-demo
  wait
}

stuck_lane() {
  step stuck-columns env JOBS=6 tests/run_stuck.sh
}

# Mutants at both levels (7 threads), the longest lane
mutants_lane() {
  signoff_step signoff-top-mutants signoff/sa_top.toml --only mutants -j 7
  signoff_step signoff-tile-mutants signoff/sa_tile.toml --only mutants -j 7
}

# Reference model, function and coverage at both levels, and the four-state
# simulation of the top after reset with its check failing on bad inputs
# (2 threads)
function_lane() {
  step model-tests python3 model/test_model.py
  step model-schedule python3 model/schedule.py
  step cases-rebuilt bash -c 'python3 model/gen_cases.py --out build/ci/cases >/dev/null && diff -r -q -x README.rst tests/cases build/ci/cases'
  signoff_step signoff-top-function signoff/sa_top.toml --only lock,design,bench -j 2
  signoff_step signoff-tile-function signoff/sa_tile.toml --only lock,design,bench -j 2
  signoff_step signoff-top-coverage signoff/sa_top.toml --only coverage -j 2
  signoff_step signoff-tile-coverage signoff/sa_tile.toml --only coverage -j 2
  step xprop env XPROP_DIR=build/ci/xprop tests/xprop/run_xprop.sh
  step xprop-fails-on-x env XPROP_DIR=build/ci/xprop tests/xprop/run_xprop.sh --demo
}

lane flow_lane
lane mutants_lane
lane function_lane
finish ci
