#!/bin/sh
# Builds the sa_host unit testbench with Verilator and runs it at several clock ratios.
set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/host/tb}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

verilator --binary --timing --assert -j 4 --output-split 4000 -CFLAGS -O0 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
  -DFUNCTIONAL --top-module sa_host_tb -Mdir "$build" -o sa_host_tb \
  "$root"/tests/host/sa_host_tb.sv \
  "$root"/rtl/sa_host.sv "$root"/rtl/sa_reg_bridge.sv "$root"/rtl/sa_regs.sv \
  "$root"/rtl/sa_desc_queue.sv "$root"/rtl/sa_scheduler.sv "$root"/rtl/sa_stream_in.sv \
  "$root"/rtl/sa_act_buffer.sv "$root"/rtl/sa_wgt_buffer.sv \
  "$root"/rtl/sa_secded39_enc.sv "$root"/rtl/sa_secded39_dec.sv \
  "$root"/rtl/sa_sync.sv "$root"/rtl/sa_reset_sync.sv "$root"/rtl/sa_sram_1p_256x39.sv \
  "$sram"/RM_IHPSG13_1P_256x48_c2_bm_bist.v "$sram"/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  > "$build.log" 2>&1 || { cat "$build.log"; echo "FAIL sa_host_tb: build"; exit 1; }

# Full run at the specified clocks, then the crossing tests at other ratios
status=0
for ratio in "7.2 20.0 1" "7.2 7.7 0" "29.0 20.0 0" "7.2 3.3 0"; do
  set -- $ratio
  "$build"/sa_host_tb +clk_period=$1 +cfg_period=$2 +full=$3 > "$build-$1-$2.log" 2>&1 || true
  grep -E "^(ERROR|PASS|FAIL)|crossing|descriptor|flight" "$build-$1-$2.log" | head -40
  grep -q "^PASS" "$build-$1-$2.log" || status=1
done

if [ $status -eq 0 ]; then
  echo "PASS sa_host unit tests"
else
  echo "FAIL sa_host unit tests"
fi
exit $status
