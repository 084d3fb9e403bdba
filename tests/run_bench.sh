#!/usr/bin/env bash
# Build the sa_top testbench with Verilator and run every plusargs entry of designs/sa_top.json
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
start=$(date +%s)
if ! verilator --cc --main --exe --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
      -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= \
      --x-initial unique --x-assign unique --output-groups "$jobs" --output-split-cfuncs 1000 \
      --top-module sa_top_tb --Mdir "$build/obj" -o bench \
      $models $design_files $bench_files > "$build/logs/verilate.log" 2>&1; then
  grep -m 5 "%Error" "$build/logs/verilate.log"
  echo "0 passed, ${#runs[@]} failed (the bench does not build)"
  exit 1
fi
if ! make -s -C "$build/obj" -f Vsa_top_tb.mk -j "$jobs" OPT_FAST=-O1 OPT_GLOBAL=-O1 > "$build/logs/make.log" 2>&1; then
  tail -5 "$build/logs/make.log"
  echo "0 passed, ${#runs[@]} failed (the bench does not compile)"
  exit 1
fi
echo "built in $(( $(date +%s) - start )) s"

# runs, side by side on the given number of cores
run_one() {
  local args=$1
  local name
  name=$(echo "$args" | sed 's/^+//; s/ +/,/g; s/[^A-Za-z0-9_.,=+-]/_/g')
  local log="$build/logs/run.$name.log"
  local begin
  begin=$(date +%s.%N)
  # shellcheck disable=SC2086
  timeout 600 "$build/obj/bench" +verilator+seed+1 $args "+period_ns=$period" > "$log" 2>&1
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
}

for args in "${runs[@]}"; do
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    sleep 0.2
  done
  run_one "$args" &
done
wait

passed=0
failed=0
for args in "${runs[@]}"; do
  name=$(echo "$args" | sed 's/^+//; s/ +/,/g; s/[^A-Za-z0-9_.,=+-]/_/g')
  log="$build/logs/run.$name.log"
  cat "$log.verdict"
  grep -h '^FIGURE ' "$log" | sed 's/^/       /'
  if grep -q '^PASS' "$log.verdict"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    grep -m 3 "^ERROR\|BENCH FAIL\|%Error" "$log" | sed 's/^/       /'
  fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
