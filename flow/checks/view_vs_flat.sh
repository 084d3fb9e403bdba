#!/usr/bin/env bash
# View-based against flat slack at every tile input bus: setup at slow, hold at fast
set -u

usage() {
    echo "usage: $0 OUTPUT_FOLDER" >&2
    echo "inputs: TOP_SIGNOFF and TILE_SIGNOFF (signoff output folders) and TILE_VIEWS (the folder of" >&2
    echo "sa_tile_slow.lib and sa_tile_fast.lib that the top was signed off with), or CHECK_TOP_NETLIST," >&2
    echo "CHECK_TILE_NETLIST, CHECK_TOP_SPEF, CHECK_TILE_SPEF ({corner} becomes slow or fast), CHECK_TILE_VIEW" >&2
    exit 2
}
[ $# -eq 1 ] || usage
mkdir -p "$1" || exit 2
output=$(cd "$1" && pwd)
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)

source "$here/flat_inputs.sh"

top_netlist=${CHECK_TOP_NETLIST:-${TOP_SIGNOFF:-}/layout/final.v}
tile_netlist=${CHECK_TILE_NETLIST:-${TILE_SIGNOFF:-}/layout/final.v}
tile_view=${CHECK_TILE_VIEW:-}
[ -n "$tile_view" ] || tile_view="${TILE_VIEWS:-}/sa_tile_{corner}.lib"
modes=${CHECK_MODES:-func shift}
corners=${CHECK_CORNERS:-slow fast}
sta_run=(sta -no_init -no_splash -threads 2 -exit "$here/view_vs_flat.tcl")
status=0
summary=$output/summary.txt
tables=$output/view_vs_flat.rst
: > "$summary"
{
    echo ".. View-based against flat slack at the tile inputs, from flow/checks/view_vs_flat.sh"
    echo ".. top netlist $top_netlist"
    echo ".. tile netlist $tile_netlist"
    echo ".. tile views $tile_view"
} > "$tables"

# The SDC and limits are found from the repository root
cd "$root" || exit 2

for corner in $corners; do
    for mode in $modes; do
        name=${corner}_$mode
        top_spef=$(spef_for "${CHECK_TOP_SPEF:-}" "${TOP_SIGNOFF:-}" "$corner")
        rm -f "$output/$name.paths" "$output/$name.rst"

        CHECK_SIDE=view CHECK_CORNER=$corner CHECK_MODE=$mode CHECK_PATHS=$output/$name.paths \
        CHECK_TOP_NETLIST=$top_netlist CHECK_TOP_SPEF=$top_spef CHECK_TILE_VIEW=${tile_view//\{corner\}/$corner} \
            "${sta_run[@]}" > "$output/${name}_view.log" 2>&1
        result=$?
        if [ $result -ne 0 ] || ! grep -q '^PASS' "$output/${name}_view.log"; then
            verdict=ERROR
            log=$output/${name}_view.log
        else
            CHECK_SIDE=flat CHECK_CORNER=$corner CHECK_MODE=$mode CHECK_PATHS=$output/$name.paths \
            CHECK_REPORT=$output/$name.rst \
            CHECK_TOP_NETLIST=$top_netlist CHECK_TILE_NETLIST=$tile_netlist CHECK_TOP_SPEF=$top_spef \
            CHECK_TILE_SPEF=$(spef_for "${CHECK_TILE_SPEF:-}" "${TILE_SIGNOFF:-}" "$corner") \
                "${sta_run[@]}" > "$output/${name}_flat.log" 2>&1
            result=$?
            log=$output/${name}_flat.log

            # Exit 1 is a fault, anything else a run that did not finish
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
            if [ $verdict != ERROR ] && [ ! -s "$output/$name.rst" ]; then
                verdict=ERROR
            fi
        fi

        {
            echo "== $corner $mode: $verdict"
            grep -E ' view .* flat |^(FAIL|ERROR)' "$log"
        } | tee -a "$summary"
        if [ $verdict = ERROR ]; then
            grep -q '^ERROR' "$log" || tail -n 5 "$log" | tee -a "$summary"
            status=2
        else
            { echo; cat "$output/$name.rst"; } >> "$tables"
            if [ $verdict = FAIL ] && [ $status -eq 0 ]; then
                status=1
            fi
        fi
    done
done
echo "tables $tables"
exit $status
