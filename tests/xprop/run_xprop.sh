#!/usr/bin/env bash
# Four-state simulation of sa_top in Icarus. With --demo, each bad-input build must fail instead.
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
build=${XPROP_DIR:-build/xprop}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
mkdir -p "$build"

design_files=$(python3 -c 'import json; d = json.load(open("designs/sa_top.json")); print(" ".join(d["files"]))') || exit 1
models="$sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v $sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v
        $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
        $cells/sg13g2_stdcell.v $cells/sg13g2_udp.v"

# Build and run one variant, judged by its last XPROP line
run_variant() {
  local name=$1
  shift
  local log=$build/$name.log
  # Icarus does not take the RTL's concurrent assertions, and the cell models' specify
  # blocks only add warnings, so both are switched off.
  # shellcheck disable=SC2086
  if ! iverilog -g2012 -gno-assertions -gno-specify -DFUNCTIONAL -DUNIT_DELAY= "$@" \
      -s sa_top_xprop_tb -o "$build/$name.vvp" \
      $models $design_files tests/xprop/sa_top_xprop_tb.sv > "$build/$name.build.log" 2>&1; then
    grep -v "sorry:" "$build/$name.build.log" | head -n 10
    echo "$name: the bench does not build"
    return 2
  fi
  timeout 300 vvp -n "$build/$name.vvp" > "$log" 2>&1
  grep "^ERROR" "$log" | head -n 5
  if [ "$(grep "^XPROP" "$log" | tail -n 1)" = "XPROP PASS" ] && ! grep -q "^ERROR\|XPROP FAIL" "$log"; then
    echo "$name: XPROP PASS"
    return 0
  fi
  echo "$name: $(grep -m 1 "XPROP FAIL" "$log" || echo "no verdict, see $log")"
  return 1
}

if [ "${1:-}" != "--demo" ]; then
  run_variant clean
  exit $?
fi

# Bad inputs: cfg_rst_n left undriven, and s_axis_tvalid unknown
status=0
for variant in XPROP_NO_CFG_RESET XPROP_X_TVALID; do
  run_variant "$variant" "-D$variant"
  case $? in
    1) echo "$variant: failed as it must" ;;
    0) echo "$variant: the check passed a bad input"; status=1 ;;
    *) status=1 ;;
  esac
done
exit $status
