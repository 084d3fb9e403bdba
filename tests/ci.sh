#!/usr/bin/env bash
# Checks of every landing, in order of cost. Each step is run even when an
# earlier one fails, and the summary line counts them.
cd "$(dirname "$0")/.."
STEP_LOGS=build/ci
source tests/steps.sh

# A signoff run passes on SIGNOFF PASS, OPEN or PARTIAL, which exit 0
signoff_step() {
  local name=$1
  shift
  step "$name" signoff run "$@" --out "build/ci/$name"
}

# Reference model and vectors
step model-tests python3 model/test_model.py
step model-schedule python3 model/schedule.py
step cases-rebuilt bash -c 'python3 model/gen_cases.py --out build/ci/cases >/dev/null && diff -r -q -x README.rst tests/cases build/ci/cases'

# Function at both levels
signoff_step signoff-top-function signoff/sa_top.toml --only lock,design,bench -j 4
signoff_step signoff-tile-function signoff/sa_tile.toml --only lock,design,bench -j 4

# Mutants at both levels
signoff_step signoff-top-mutants signoff/sa_top.toml --only mutants -j 8
signoff_step signoff-tile-mutants signoff/sa_tile.toml --only mutants -j 8

# Coverage at both levels
signoff_step signoff-top-coverage signoff/sa_top.toml --only coverage -j 4
signoff_step signoff-tile-coverage signoff/sa_tile.toml --only coverage -j 4

# Four-state simulation of the top after reset, and the check failing on bad inputs
step xprop env XPROP_DIR=build/ci/xprop tests/xprop/run_xprop.sh
step xprop-fails-on-x env XPROP_DIR=build/ci/xprop tests/xprop/run_xprop.sh --demo

# Stuck-column regression
step stuck-columns tests/run_stuck.sh

# Tile through global placement, its floorplan check and the check's own test
step tile-flow make ci-flow
step floorplan-check-fails make tile-check-demo
step scan-check-fails make tile-scan-demo

# Constraints of every level
signoff_step signoff-tile-early signoff/sa_tile.toml --early build/sa_tile/results/ihp-sg13g2/sa_tile/base/3_3_place_gp.odb -j 4
step top-synth make top-synth TILE_VIEW_STAGE=3_5_place_dp
signoff_step signoff-top-early signoff/sa_top.toml --early build/sa_top/results/ihp-sg13g2/sa_top/base/1_2_yosys.v -j 4

finish ci
