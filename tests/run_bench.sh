#!/usr/bin/env bash
# Build the sa_top testbench with Verilator and run every plusargs entry of designs/sa_top.json,
# then each [[extra_bench]] of signoff/sa_top.toml
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
build=${BUILD_DIR:-build/bench/top}
jobs=${JOBS:-4}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
mkdir -p "$build/logs"

# sources and runs from the design description
design_files=$(python3 -c 'import json; d = json.load(open("designs/sa_top.json")); print(" ".join(d["files"]))')
bench_files=$(python3 -c 'import json; d = json.load(open("designs/sa_top.json")); print(" ".join(d["bench"]["files"]))')
period=$(python3 -c 'import json; d = json.load(open("designs/sa_top.json")); print("%g" % d["clocks"][0]["period_ns"])')
mapfile -t runs < <(python3 -c 'import json; d = json.load(open("designs/sa_top.json")); print("\n".join(d["bench"]["plusargs"]))')

# build
models="$sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v $sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v
        $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
        $cells/sg13g2_stdcell.v $cells/sg13g2_udp.v"

build_bench() {
  local top=$1
  local dir=$2
  shift 2
  local start
  start=$(date +%s)
  mkdir -p "$dir"
  # shellcheck disable=SC2086
  if ! verilator --assert --cc --main --exe --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
        -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= \
        --x-initial unique --x-assign unique --output-groups "$jobs" --output-split-cfuncs 1000 \
        --top-module "$top" --Mdir "$dir/obj" -o bench \
        $models $design_files "$@" > "$build/logs/verilate.$top.log" 2>&1; then
    grep -m 5 "%Error" "$build/logs/verilate.$top.log"
    return 1
  fi
  if ! make -s -C "$dir/obj" -f "V$top.mk" -j "$jobs" OPT_FAST=-O1 OPT_GLOBAL=-O1 > "$build/logs/make.$top.log" 2>&1; then
    tail -5 "$build/logs/make.$top.log"
    return 1
  fi
  echo "$top built in $(( $(date +%s) - start )) s"
}

# bench runs, side by side on the given number of cores
run_one() {
  local binary=$1
  local args=$2
  local name
  name=$(echo "$args" | sed 's/^+//; s/ +/,/g; s/[^A-Za-z0-9_.,=+-]/_/g')
  local log="$build/logs/run.$(basename "$(dirname "$(dirname "$binary")")").$name.log"
  local begin
  begin=$(date +%s.%N)
  # shellcheck disable=SC2086
  timeout 600 "$binary" +verilator+seed+1 $args "+period_ns=$period" > "$log" 2>&1
  local code=$?
  local seconds
  seconds=$(awk -v a="$begin" -v b="$(date +%s.%N)" 'BEGIN { printf "%.1f", b - a }')
  local body
  body=$(sed -n '/^- .*Verilog \$finish\|^- S i m u l a t i o n/q;p' "$log" | grep -v '^FIGURE ' | grep -v '^\s*$')
  local verdict=FAIL
  if [ $code -eq 0 ] && ! grep -q "BENCH FAIL\|%Error\|%Fatal" "$log" && [ "$(echo "$body" | tail -1)" = "BENCH PASS" ]; then
    verdict=PASS
  fi
  local cpu
  cpu=$(sed -n 's/^- Verilator: cpu \([0-9.]*\) s.*/\1/p' "$log")
  printf '%-4s %6s s wall %6s s cpu  %s\n' "$verdict" "$seconds" "${cpu:-?}" "$args" > "$log.verdict"
  echo "$log" >> "$build/logs/runs.list"
}

run_all() {
  local binary=$1
  shift
  for args in "$@"; do
    while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
      sleep 0.2
    done
    run_one "$binary" "$args" &
  done
  wait
}

rm -f "$build/logs/runs.list"
total=${#runs[@]}
broken=0
# shellcheck disable=SC2086
if build_bench sa_top_tb "$build/main" $bench_files; then
  run_all "$build/main/obj/bench" "${runs[@]}"
else
  echo "sa_top_tb does not build"
  broken=$((broken + ${#runs[@]}))
fi

# extra benches of the signoff configuration, which count for coverage and mutants
extra_count=$(python3 -c 'import tomllib; print(len(tomllib.load(open("signoff/sa_top.toml", "rb")).get("extra_bench", [])))')
for ((e = 0; e < extra_count; e++)); do
  top=$(python3 -c "import tomllib; print(tomllib.load(open('signoff/sa_top.toml', 'rb'))['extra_bench'][$e]['top'])")
  files=$(python3 -c "import tomllib; print(' '.join(tomllib.load(open('signoff/sa_top.toml', 'rb'))['extra_bench'][$e]['files']))")
  mapfile -t extra_runs < <(python3 -c "import tomllib; print('\n'.join(tomllib.load(open('signoff/sa_top.toml', 'rb'))['extra_bench'][$e]['plusargs']))")
  total=$((total + ${#extra_runs[@]}))
  # shellcheck disable=SC2086
  if build_bench "$top" "$build/$top" $files; then
    run_all "$build/$top/obj/bench" "${extra_runs[@]}"
  else
    echo "$top does not build"
    broken=$((broken + ${#extra_runs[@]}))
  fi
done

passed=0
failed=$broken
while IFS= read -r log; do
  cat "$log.verdict"
  grep -h '^FIGURE ' "$log" | sed 's/^/       /'
  if grep -q '^PASS' "$log.verdict"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    grep -m 3 "^ERROR\|BENCH FAIL\|%Error" "$log" | sed 's/^/       /'
  fi
done < <(sort "$build/logs/runs.list" 2>/dev/null)
if [ $((passed + failed)) -ne "$total" ]; then
  failed=$((total - passed))
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
