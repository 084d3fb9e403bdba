#!/usr/bin/env bash
# Hand-off SDC check of both levels, each mode, setup at the slow corner and hold at the fast one
set -u

usage() {
    echo "usage: $0 [--demo] VIEWS TILE_SIGNOFF TOP_SIGNOFF OUTPUT_FOLDER" >&2
    echo "optional: TILE_NETLIST, TOP_NETLIST in place of the hand-off netlists" >&2
    exit 2
}
demo=0
if [ "${1:-}" = --demo ]; then
    demo=1
    shift
fi
[ $# -eq 4 ] || usage
views=$1
tile_signoff=$2
top_signoff=$3
output=$4
here=$(cd "$(dirname "$0")" && pwd)
mkdir -p "$output" || exit 2
export PLATFORM_DIR=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/ihp-sg13g2}
export PDK_ROOT=${PDK_ROOT:-/opt/pdk}
sta_run=(sta -no_init -no_splash -threads 2 -exit "$here/handoff_sdc.tcl")

# One level, mode and corner; extra settings as NAME=VALUE after the first three
check() {
    local level=$1 mode=$2 corner=$3
    shift 3
    local signoff=$tile_signoff netlist=${TILE_NETLIST:-}
    if [ "$level" = sa_top ]; then
        signoff=$top_signoff
        netlist=${TOP_NETLIST:-}
    fi
    env CHECK_VIEWS="$views" CHECK_LEVEL="$level" CHECK_MODE="$mode" CHECK_CORNER="$corner" \
        CHECK_SIGNOFF="$signoff" CHECK_NETLIST="$netlist" "$@" "${sta_run[@]}"
}

if [ $demo -eq 0 ]; then
    failed=0
    broken=0
    for level in sa_tile sa_top; do
        for mode in func shift; do
            for corner in slow fast; do
                label=$level.$mode.$corner
                check $level $mode $corner CHECK_REPORT="$output/$label.rpt" > "$output/$label.log" 2>&1
                result=$?
                tail -n 1 "$output/$label.log"
                case $result in
                    0) ;;
                    1) failed=$((failed + 1)) ;;
                    *) broken=$((broken + 1)); echo "  could not run (see $output/$label.log)" ;;
                esac
            done
        done
    done
    if [ $broken -ne 0 ]; then
        echo "$broken checks could not run, $failed failed"
        exit 2
    fi
    if [ $failed -ne 0 ]; then
        echo "$failed checks failed"
        exit 1
    fi
    echo "every hand-off SDC times as sign-off did"
    exit 0
fi

# Demonstration
# The tile's functional SDC, once as written and three times broken. The
# broken copies sit in a views folder of their own beside links to the rest.
misses=0
expect() {
    local label=$1 wanted=$2 pattern=$3
    shift 3
    local log=$output/$label.log
    "$@" > "$log" 2>&1
    local result=$?
    if [ $result -eq "$wanted" ] && grep -qE "$pattern" "$log"; then
        echo "ok   $label: exit $result, $(grep -m1 -E "$pattern" "$log")"
    else
        echo "MISS $label: exit $result, wanted $wanted and a line matching '$pattern' (see $log)"
        misses=$((misses + 1))
    fi
}

broken_views=$output/views
mkdir -p "$broken_views/sa_tile" || exit 2
for file in "$views"/sa_tile/*; do
    ln -sfn "$(cd "$(dirname "$file")" && pwd)/$(basename "$file")" "$broken_views/sa_tile/"
done
sdc=$views/sa_tile/sa_tile.func.sdc
[ -s "$sdc" ] || { echo "ERROR: no $sdc"; exit 2; }

expect as_written 0 '^PASS sa_tile func slow' check sa_tile func slow

# An output budget 0.1 ns tighter, on the port of the worst output path
rm -f "$broken_views/sa_tile/sa_tile.func.sdc"
awk '/^set_output_delay .* -max .*\[get_ports \{scan_out\[0\]\}\]$/ { $2 = sprintf("%.4f", $2 + 0.1) } { print }' \
    "$sdc" > "$broken_views/sa_tile/sa_tile.func.sdc"
cmp -s "$sdc" "$broken_views/sa_tile/sa_tile.func.sdc" && { echo "ERROR: no scan_out[0] budget to change"; exit 2; }
expect output_budget 1 'FAIL budget set_output_delay -max scan_out\[0\]' \
    check sa_tile func slow CHECK_VIEWS="$broken_views"

# An input budget 0.1 ns looser on a port that no endpoint's worst path starts from
awk '/^set_input_delay .* -max .*\[get_ports \{act_in\[0\]\}\]$/ { $2 = sprintf("%.4f", $2 - 0.1) } { print }' \
    "$sdc" > "$broken_views/sa_tile/sa_tile.func.sdc"
cmp -s "$sdc" "$broken_views/sa_tile/sa_tile.func.sdc" && { echo "ERROR: no act_in[0] budget to change"; exit 2; }
expect input_budget 1 'FAIL budget set_input_delay -max act_in\[0\]' \
    check sa_tile func slow CHECK_VIEWS="$broken_views"

# A timer's own command left in
{ cat "$sdc"; echo 'source /opt/signoff/sdc.tcl'; } > "$broken_views/sa_tile/sa_tile.func.sdc"
expect stray_command 1 'FAIL not plain SDC: source' check sa_tile func slow CHECK_VIEWS="$broken_views"

if [ $misses -ne 0 ]; then
    echo "$misses demonstrations did not behave"
    exit 1
fi
echo "the check passed the SDC as written and failed each broken copy"
