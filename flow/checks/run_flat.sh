#!/usr/bin/env bash
# Flat timing or clock-tree check of sa_top at every corner and mode, one sta session each
set -u

usage() {
    echo "usage: $0 timing|tree OUTPUT_FOLDER" >&2
    echo "inputs: TOP_SIGNOFF and TILE_SIGNOFF (signoff output folders), or CHECK_TOP_NETLIST," >&2
    echo "CHECK_TILE_NETLIST, CHECK_TOP_SPEF, CHECK_TILE_SPEF ({corner} in a SPEF path becomes slow or fast)" >&2
    exit 2
}
[ $# -eq 2 ] || usage
case "$1" in
    timing) script=flat_timing.tcl ;;
    tree) script=clock_tree.tcl ;;
    *) usage ;;
esac
output=$2
here=$(cd "$(dirname "$0")" && pwd)
mkdir -p "$output" || exit 2

source "$here/flat_inputs.sh"

top_netlist=${CHECK_TOP_NETLIST:-${TOP_SIGNOFF:-}/layout/final.v}
tile_netlist=${CHECK_TILE_NETLIST:-${TILE_SIGNOFF:-}/layout/final.v}
modes=${CHECK_MODES:-func shift}
corners=${CHECK_CORNERS:-slow fast}
status=0
summary=$output/summary.txt
: > "$summary"

for corner in $corners; do
    for mode in $modes; do
        log=$output/${corner}_$mode.log
        CHECK_CORNER=$corner CHECK_MODE=$mode \
        CHECK_TOP_NETLIST=$top_netlist CHECK_TILE_NETLIST=$tile_netlist \
        CHECK_TOP_SPEF=$(spef_for "${CHECK_TOP_SPEF:-}" "${TOP_SIGNOFF:-}" "$corner") \
        CHECK_TILE_SPEF=$(spef_for "${CHECK_TILE_SPEF:-}" "${TILE_SIGNOFF:-}" "$corner") \
        CHECK_REPORT=$output/${corner}_$mode.rpt \
            sta -no_init -no_splash -threads 2 -exit "$here/$script" > "$log" 2>&1
        result=$?

        # Exit 1 is a miss, anything else a run that did not finish
        case $result in
            0) verdict=PASS ;;
            1) verdict=FAIL ;;
            *) verdict=ERROR ;;
        esac
        if [ $result -eq 1 ] && ! grep -q '^FAIL' "$log"; then
            verdict=ERROR
        fi
        if [ $result -eq 0 ] && ! grep -q '^PASS' "$log"; then
            verdict=ERROR
        fi
        {
            echo "== $corner $mode: $verdict"
            grep -E '^(corner|slow|fast|sinks|arrival|skew|clock slew|FAIL|ERROR)' "$log"
        } | tee -a "$summary"
        if [ $verdict = ERROR ]; then
            grep -q '^ERROR' "$log" || tail -n 5 "$log" | tee -a "$summary"
            status=2
        elif [ $verdict = FAIL ] && [ $status -eq 0 ]; then
            status=1
        fi
    done
done
exit $status
