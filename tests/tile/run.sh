#!/bin/bash
# Builds and runs the tile unit testbench with Verilator, from the repository root
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${TILE_UNIT_DIR:-$root/build/tile_unit}
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

mkdir -p "$out"

# The kit's cell models carry specify blocks and a timescale of their own
verilator --binary --timing -j 4 -MAKEFLAGS OPT_FAST=-O0 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
  --timescale 1ns/1ps --top-module sa_tile_unit_tb --Mdir "$out/obj" -o sa_tile_unit_tb \
  "$root/tests/tile/sa_tile_unit_tb.sv" \
  "$root/rtl/sa_tile.sv" \
  "$root/rtl/sa_pe.sv" \
  "$root/rtl/sa_clock_gate.sv" \
  "$cells/sg13g2_stdcell.v" \
  "$cells/sg13g2_udp.v" > "$out/build.log" 2>&1 || { tail -n 40 "$out/build.log"; echo "TILE UNIT FAIL: build"; exit 1; }

"$out/obj/sa_tile_unit_tb" | tee "$out/run.log"
grep -q "^TILE UNIT PASS" "$out/run.log"
