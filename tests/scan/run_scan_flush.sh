#!/usr/bin/env bash
# Scan flush of a stitched netlist in Verilator with the PDK's cell models.
# Usage: run_scan_flush.sh [--demo] sa_tile NETLIST REPORT
#        run_scan_flush.sh [--demo] sa_top NETLIST REPORT TILE_NETLIST TILE_REPORT
# Exit status: 0 pass, 1 a chain missed, 2 the flush could not run.
set -u

demo=0
if [ "${1:-}" = "--demo" ]; then
  demo=1
  shift
fi
level=${1:-}
case "$level" in
  sa_tile) [ $# -eq 3 ] || { echo "usage: $0 [--demo] sa_tile NETLIST REPORT"; exit 2; } ;;
  sa_top) [ $# -eq 5 ] || { echo "usage: $0 [--demo] sa_top NETLIST REPORT TILE_NETLIST TILE_REPORT"; exit 2; } ;;
  *) echo "usage: $0 [--demo] sa_tile|sa_top NETLIST REPORT [TILE_NETLIST TILE_REPORT]"; exit 2 ;;
esac
for file in "${@:2}"; do
  [ -r "$file" ] || { echo "SCAN FLUSH FAIL: cannot read $file"; exit 2; }
done

root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/scan
out=$(realpath -m "${SCAN_SIM_DIR:-$root/build/scan_sim/$level}")
threads=${SCAN_SIM_THREADS:-3}
netlist=$(realpath "$2")
report=$(realpath "$3")
if [ "$level" = sa_top ]; then
  tile_netlist=$(realpath "$4")
  tile_report=$(realpath "$5")
fi
mkdir -p "$out"

# Chain count of a netlist, from the width of its scan_in port
chain_count() {
  local width
  width=$(grep -m 1 -E '^\s*input\s+\[[0-9]+:0\]\s+scan_in\s*;' "$1" | sed -E 's/.*\[([0-9]+):0\].*/\1/')
  [ -n "$width" ] && echo $((width + 1))
}

# The report must list every chain of the netlist once, with a length and
# first and last elements that the netlist contains. A tile segment is named
# by its pin, as u_tile_r0_c0/scan_in[2].
check_report() {
  local netlist=$1 report=$2 lengths=$3 chains
  chains=$(chain_count "$netlist") || true
  if [ -z "$chains" ]; then
    echo "SCAN FLUSH FAIL: $netlist has no scan_in bus"
    return 1
  fi
  python3 - "$netlist" "$report" "$chains" "$lengths" <<'EOF'
import re, sys
netlist, report, chains, lengths = sys.argv[1], sys.argv[2], int(sys.argv[3]), sys.argv[4]
text = open(netlist).read()
instances = set(re.findall(r"^\s*\w+\s+\\?(\S+)\s*\(", text, re.M))
inputs = set(re.findall(r"^\s*input\s+(\w+)\s*;", text, re.M))
problems = []
seen = {}
for number, line in enumerate(open(report), 1):
    fields = line.split()
    if not fields or fields[0].startswith("#"):
        continue
    if len(fields) != 5 or not fields[0].isdigit() or not fields[2].isdigit() or int(fields[2]) < 1:
        problems.append("line %d is not 'chain clock length first last'" % number)
        continue
    chain, clock, length = int(fields[0]), fields[1], int(fields[2])
    if chain in seen:
        problems.append("chain %d is listed twice" % chain)
    seen[chain] = length
    if chain >= chains:
        problems.append("chain %d is listed, the netlist has scan_in[%d:0]" % (chain, chains - 1))
    if clock not in inputs:
        problems.append("chain %d: clock %s is no input of the netlist" % (chain, clock))
    for end in fields[3:]:
        name = end.replace("\\", "")
        pin = re.match(r"(.*)/scan_(in|out)\[\d+\]$", name)
        if pin:
            name = pin.group(1)
        if name not in instances:
            problems.append("chain %d: %s is not in the netlist" % (chain, name))
for chain in range(chains):
    if chain not in seen:
        problems.append("scan_in[%d] of the netlist has no chain in the report" % chain)
for problem in problems:
    print("SCAN FLUSH FAIL: %s: %s" % (report, problem))
if problems:
    sys.exit(1)
with open(lengths, "w") as handle:
    for chain in sorted(seen):
        handle.write("%d %d\n" % (chain, seen[chain]))
EOF
}

# The kit's models feed their primitives from the delayed_ copies that the
# specify block's timing checks would drive. Verilator drops specify blocks, so
# a copy without them is built and delayed_X is read as X.
cell_models() {
  local cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
  [ -r "$cells/sg13g2_stdcell.v" ] || { echo "SCAN FLUSH FAIL: no cell models under $cells"; return 1; }
  sed -e '/^\s*specify\b/,/^\s*endspecify\b/d' -e 's/\bdelayed_//g' "$cells/sg13g2_stdcell.v" > "$out/sg13g2_stdcell_functional.v"
  cp "$cells/sg13g2_udp.v" "$out/sg13g2_udp.v"
}

# Build one netlist into its own model directory
build_model() {
  local name=$1 top_netlist=$2 chains define=""
  chains=$(chain_count "$top_netlist")
  local sources=("$here/scan_flush_tb.sv" "$top_netlist")
  if [ "$level" = sa_top ]; then
    define=-DLEVEL_TOP
    sources+=("$tile_netlist" "$here/sram_stubs.v")
  fi
  sources+=("$out/sg13g2_stdcell_functional.v" "$out/sg13g2_udp.v")
  local options=(--binary --timing -j "$threads" -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT
    --x-assign unique --x-initial unique $define -GCHAINS="$chains"
    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0"
    --timescale 1ns/1ps --top-module scan_flush_tb --Mdir "$out/$name" -o scan_flush_tb)

  # A top model takes minutes to build, so an unchanged one is kept
  local stamp="$out/$name.hash"
  { verilator --version; echo "${options[*]}"; sha256sum "${sources[@]}"; } > "$stamp.new"
  if [ -x "$out/$name/scan_flush_tb" ] && cmp -s "$stamp.new" "$stamp"; then
    rm -f "$stamp.new"
    echo "$name: up to date"
    return 0
  fi
  rm -f "$stamp"

  local start=$SECONDS
  if ! verilator "${options[@]}" "${sources[@]}" > "$out/$name.build.log" 2>&1; then
    grep -m 10 "%Error" "$out/$name.build.log"
    echo "SCAN FLUSH FAIL: $name does not build, see $out/$name.build.log"
    return 2
  fi
  mv "$stamp.new" "$stamp"
  echo "$name: built in $((SECONDS - start)) s"
}

# Run a built model on a length file; the verdict line decides
run_model() {
  local name=$1 lengths=$2 log=$3 start=$SECONDS
  "$out/$name/scan_flush_tb" +lengths="$lengths" +verilator+rand+reset+2 > "$log" 2>&1
  local status=$?
  grep -E "^chain |^SCAN FLUSH" "$log"
  echo "$name: simulated in $((SECONDS - start)) s"
  if grep -q "^SCAN FLUSH PASS" "$log" && [ $status -eq 0 ]; then
    return 0
  fi
  grep -q "^SCAN FLUSH FAIL" "$log" && return 1
  echo "SCAN FLUSH FAIL: no verdict, see $log"
  return 2
}

cell_models || exit 2

# Reports against netlists
if [ "$level" = sa_top ]; then
  check_report "$tile_netlist" "$tile_report" "$out/tile_lengths.txt" || exit 1
fi
check_report "$netlist" "$report" "$out/lengths.txt" || exit 1

if [ $demo -eq 0 ]; then
  build_model model "$netlist" || exit 2
  run_model model "$out/lengths.txt" "$out/flush.log"
  exit $?
fi

# Bad inputs, each of which must be refused
missed=0
refused() {
  if [ "$2" -eq 1 ]; then
    echo "DEMO $1: refused as it must"
  else
    echo "DEMO $1: NOT REFUSED (status $2)"
    missed=$((missed + 1))
  fi
}

# Damaged netlist: two chains crossed at one depth and one chain a flop short
python3 "$here/break_chain.py" "$netlist" "$out/broken.v" > "$out/broken.txt" || exit 2
cat "$out/broken.txt"
build_model broken "$out/broken.v" || exit 2
run_model broken "$out/lengths.txt" "$out/broken.log"
status=$?
for chain in $(sed -n 's/^broken chains: //p' "$out/broken.txt"); do
  grep -qE "^chain +$chain .*MISS" "$out/broken.log" || { echo "DEMO: chain $chain was broken but not reported"; status=0; }
done
refused "broken netlist" $status

# The chain walk itself must refuse the damaged copy
python3 "$here/break_chain.py" "$out/broken.v" /dev/null > "$out/rewalk.txt" 2>&1
status=$?
cat "$out/rewalk.txt"
refused "chain walk on the broken netlist" $status

# Report one flop too long on chain 0, on the clean netlist
build_model model "$netlist" || exit 2
awk '!/^#/ && $1 == 0 { $3 = $3 + 1 } { print }' "$report" > "$out/report_long.txt"
check_report "$netlist" "$out/report_long.txt" "$out/lengths_long.txt" || exit 2
run_model model "$out/lengths_long.txt" "$out/long.log"
refused "chain 0 one flop longer in the report" $?

# Report without its last chain, and with one chain more than the netlist
awk '!/^#/ { last = NR } { line[NR] = $0 } END { for (i = 1; i <= NR; i++) if (i != last) print line[i] }' \
  "$report" > "$out/report_short.txt"
check_report "$netlist" "$out/report_short.txt" "$out/lengths_short.txt"
refused "report missing a chain" $?
awk '{ print } !/^#/ { extra = $0; count++ } END { split(extra, field, " "); field[1] = count; print field[1], field[2], field[3], field[4], field[5] }' \
  "$report" > "$out/report_extra.txt"
check_report "$netlist" "$out/report_extra.txt" "$out/lengths_extra.txt"
refused "report with a chain the netlist lacks" $?

if [ $missed -ne 0 ]; then
  echo "SCAN FLUSH DEMO FAIL: $missed bad inputs passed"
  exit 1
fi
echo "SCAN FLUSH DEMO PASS: every bad input was refused"
