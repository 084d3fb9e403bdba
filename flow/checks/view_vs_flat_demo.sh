#!/usr/bin/env bash
# view_vs_flat.sh on tile views whose setup arcs are shortened, where it must fail
# Inputs as for view_vs_flat.sh (TOP_SIGNOFF, TILE_SIGNOFF, TILE_VIEWS), slow corner, functional mode
set -u
output=${1:?usage: view_vs_flat_demo.sh OUTPUT_FOLDER}
here=$(cd "$(dirname "$0")" && pwd)
shortening=${DEMO_SHORTENING:-0.100}
mkdir -p "$output/views" || exit 2
output=$(cd "$output" && pwd)
view=${TILE_VIEWS:-}/sa_tile_slow.lib
if [ ! -s "$view" ]; then
    echo "ERROR: no tile view $view"
    exit 2
fi
export CHECK_CORNERS=slow CHECK_MODES=func
misses=0

# Every setup_rising constraint of the slow view, less the shortening
awk -v shortening="$shortening" '
    /timing\(\) *\{/ { setup = 0 }
    /timing_type *: *setup_rising;/ { setup = 1 }
    setup && /values\(/ {
        rest = $0
        line = ""
        while (match(rest, /-?[0-9]+\.[0-9]+/)) {
            line = line substr(rest, 1, RSTART - 1) sprintf("%.5f", substr(rest, RSTART, RLENGTH) - shortening)
            rest = substr(rest, RSTART + RLENGTH)
        }
        print line rest
        changed++
        next
    }
    { print }
    END { if (!changed) exit 1; print changed > "/dev/stderr" }
' "$view" > "$output/views/sa_tile_slow.lib" 2> "$output/views/changed.txt" || {
    echo "ERROR: no setup arc found in $view"
    exit 2
}
echo "$(cat "$output/views/changed.txt") setup values shortened by $shortening ns"

# The views as written, then the shortened ones
"$here/view_vs_flat.sh" "$output/written" > "$output/written.log" 2>&1
written=$?
TILE_VIEWS=$output/views "$here/view_vs_flat.sh" "$output/shortened" > "$output/shortened.log" 2>&1
shortened=$?
echo "written views: exit $written, shortened views: exit $shortened"
if [ $written -gt 1 ] || [ $shortened -ne 1 ]; then
    echo "MISS the shortened views must fail with exit 1 (see $output/shortened.log)"
    misses=$((misses + 1))
fi

# Bus by bus, the view slack must rise by the shortening and the flat slack stay
rows() {
    grep -E ' view +[-0-9.]+ flat +[-0-9.]+ diff' "$1" | awk '{ print $1, $3, $5, $8 }'
}
join <(rows "$output/written.log" | sort) <(rows "$output/shortened.log" | sort) > "$output/pairs.txt"
if [ ! -s "$output/pairs.txt" ]; then
    echo "MISS no bus compared in both runs"
    misses=$((misses + 1))
fi
turned=0
while read -r bus view flat verdict new_view new_flat new_verdict; do
    rise=$(awk -v a="$view" -v b="$new_view" 'BEGIN { printf "%.3f", b - a }')
    if awk -v r="$rise" -v s="$shortening" -v f="$flat" -v g="$new_flat" \
        'BEGIN { exit !((r - s) ^ 2 < 0.0015 ^ 2 && (f - g) ^ 2 < 0.0015 ^ 2) }'; then
        echo "ok   $bus: view slack +$rise ns, flat slack $flat ns in both, $verdict then $new_verdict"
    else
        echo "MISS $bus: view slack $view then $new_view, flat slack $flat then $new_flat"
        misses=$((misses + 1))
    fi
    if [ "$verdict" = ok ] && [ "$new_verdict" = FAULT ]; then
        turned=$((turned + 1))
    fi
done < "$output/pairs.txt"
if [ $turned -eq 0 ]; then
    echo "MISS no bus that passes with the written views fails with the shortened ones"
    misses=$((misses + 1))
fi
grep '^FAIL' "$output/shortened/summary.txt"

# A missing view must stop the check
TILE_VIEWS=$output/no_views "$here/view_vs_flat.sh" "$output/missing" > "$output/missing.log" 2>&1
missing=$?
if [ $missing -eq 2 ] && grep -q '^ERROR: missing or empty file' "$output/missing.log"; then
    echo "ok   missing view: exit 2, $(grep -m1 '^ERROR' "$output/missing.log")"
else
    echo "MISS missing view: exit $missing (see $output/missing.log)"
    misses=$((misses + 1))
fi

if [ $misses -ne 0 ]; then
    echo "$misses demonstrations did not behave"
    exit 1
fi
echo "the check failed on the shortened views, $turned passing buses turned to FAULT"
