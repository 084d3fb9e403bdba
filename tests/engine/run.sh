#!/bin/sh
# Runs the (30,24) code check with Icarus, the output engine bench and the engine smoke test
# of sa_top with Verilator.
# Usage: run.sh [tile source]; without an argument the repository's sa_tile is used.
set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/engine/smoke}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
tile=${1:-}
mkdir -p "$build"

iverilog -g2012 -o "$build/secded30.vvp" "$root"/tests/engine/sa_secded30_tb.sv \
  "$root"/rtl/sa_secded30_enc.sv "$root"/rtl/sa_secded30_dec.sv
vvp -n "$build/secded30.vvp" | tee "$build-secded30.log"
grep -q "^PASS" "$build-secded30.log"

verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --top-module sa_out_engine_tb -Mdir "$build-out-engine" -o sa_out_engine_tb \
  "$root"/tests/engine/sa_out_engine_tb.sv "$root"/rtl/sa_out_engine.sv \
  > "$build-out-engine.log" 2>&1 || { tail -30 "$build-out-engine.log"; echo "FAIL output engine bench: build"; exit 1; }
"$build-out-engine"/sa_out_engine_tb | tee "$build-out-engine-run.log"
grep -q "^PASS" "$build-out-engine-run.log"

if [ -z "$tile" ]; then
  tile="$root/rtl/sa_tile.sv $root/rtl/sa_pe.sv"
fi

verilator --binary --timing -j 4 -O2 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
  -DFUNCTIONAL --top-module sa_engine_smoke_tb -Mdir "$build" -o sa_engine_smoke_tb \
  "$root"/tests/engine/sa_engine_smoke_tb.sv \
  $(ls "$root"/rtl/*.sv | grep -v -e sa_tile.sv -e sa_pe.sv) $tile \
  "$sram"/RM_IHPSG13_1P_256x48_c2_bm_bist.v "$sram"/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  "$sram"/RM_IHPSG13_2P_256x32_c2_bm_bist.v "$sram"/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  "${CLOCK_GATE_MODEL:-$root/build/engine/stub/icg.sv}" \
  > "$build.log" 2>&1 || { tail -30 "$build.log"; echo "FAIL engine smoke test: build"; exit 1; }

"$build"/sa_engine_smoke_tb | tee "$build-run.log"
grep -q "^PASS" "$build-run.log"
