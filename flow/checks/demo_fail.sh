#!/usr/bin/env bash
# Every check once on a broken input, where it must fail
# Inputs as for run_flat.sh (one SPEF per level), plus FLOORPLAN_TILE_ODB and FLOORPLAN_TOP_ODB
set -u
output=${1:?usage: demo_fail.sh OUTPUT_FOLDER}
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
python=${PYTHON_EXE:-python3}
mkdir -p "$output" || exit 2
misses=0

# Run a command that must fail with a given line in its output
expect_fail() {
    local label=$1 pattern=$2
    shift 2
    local log=$output/$label.log
    "$@" > "$log" 2>&1
    local result=$?
    if [ $result -ne 0 ] && grep -qE "$pattern" "$log"; then
        echo "ok   $label: failed as it must ($(grep -m1 -E "$pattern" "$log"))"
    else
        echo "MISS $label: exit $result, no line matching '$pattern' (see $log)"
        misses=$((misses + 1))
    fi
}

for name in CHECK_TOP_NETLIST CHECK_TILE_NETLIST CHECK_TOP_SPEF CHECK_TILE_SPEF FLOORPLAN_TILE_ODB FLOORPLAN_TOP_ODB; do
    if [ -z "${!name:-}" ] || [ ! -s "${!name}" ]; then
        echo "ERROR: $name must name an existing file"
        exit 2
    fi
done
export CHECK_TOP_NETLIST CHECK_TILE_NETLIST CHECK_TOP_SPEF FLOORPLAN_TILE_ODB
sta_run=(sta -no_init -no_splash -threads 2 -exit)

# Flat timing at a 1 ns compute clock
sed -e 's/^create_clock -name clk -period 7.2 /create_clock -name clk -period 1.0 /' \
    "$root/flow/constraints/sa_top.func.sdc" > "$output/tight.func.sdc"
grep -q -- '-period 1.0 ' "$output/tight.func.sdc" || { echo "ERROR: no clk period to tighten"; exit 2; }
expect_fail flat_timing_tight 'FAIL negative slack' \
    env CHECK_CORNER=slow CHECK_MODE=func CHECK_SDC="$output/tight.func.sdc" CHECK_TILE_SPEF="$CHECK_TILE_SPEF" \
    CHECK_REPORT="$output/flat_timing_tight.rpt" "${sta_run[@]}" "$here/flat_timing.tcl"

# Flat timing with all but the first of the tile's nets cut from its SPEF
awk '/^\*D_NET/ { nets++ } nets <= 1 { print } nets == 1 && /^\*END/ { exit }' \
    "$CHECK_TILE_SPEF" > "$output/tile_no_nets.spef"
expect_fail flat_timing_no_tile_nets 'loaded nets have no parasitics' \
    env CHECK_CORNER=fast CHECK_MODE=func CHECK_TILE_SPEF="$output/tile_no_nets.spef" \
    CHECK_REPORT="$output/flat_timing_no_tile_nets.rpt" "${sta_run[@]}" "$here/flat_timing.tcl"

# Clock tree under a 50 ps clock-path slew limit
cp "$root/flow/constraints/sa_top.func.sdc" "$output/slew.func.sdc"
echo 'set_max_transition 0.05 -clock_path [get_clocks clk]' >> "$output/slew.func.sdc"
expect_fail clock_tree_slew 'over the 0.05 ns slew limit' \
    env CHECK_CORNER=slow CHECK_MODE=func CHECK_SDC="$output/slew.func.sdc" CHECK_TILE_SPEF="$CHECK_TILE_SPEF" \
    CHECK_REPORT="$output/clock_tree_slew.rpt" "${sta_run[@]}" "$here/clock_tree.tcl"

# Floorplan with the east tile of the north row moved 20 um east
cat > "$output/move_tile.tcl" <<EOF
read_db $FLOORPLAN_TOP_ODB
set tile [[ord::get_db_block] findInst u_tile_r0_c2]
set units [[ord::get_db_block] getDbUnitsPerMicron]
lassign [\$tile getLocation] x y
\$tile setPlacementStatus PLACED
\$tile setLocation [expr {\$x + 20 * \$units}] \$y
write_db $output/top_wide_channel.odb
EOF
openroad -no_init -no_splash -exit -threads 1 "$output/move_tile.tcl" > "$output/move_tile.log" 2>&1 || {
    echo "ERROR: could not write the moved-tile database (see $output/move_tile.log)"
    exit 2
}
expect_fail floorplan_wide_channel 'FAIL channel u_tile_r0_c1 to u_tile_r0_c2' \
    env FLOORPLAN_TOP_ODB="$output/top_wide_channel.odb" CHECK_REPORT="$output/floorplan_wide_channel.rpt" \
    openroad -no_init -no_splash -exit -threads 1 "$here/floorplan_figures.tcl"

# TopMetal2 lines 3 um apart, and the same lines 6 um apart, which must pass
"$python" "$here/tm2_spacing.py" --demo "$output/tm2" > /dev/null || exit 2
expect_fail tm2_close 'FAIL 1 TopMetal2 spacing' "$python" "$here/tm2_spacing.py" "$output/tm2/tm2_close.gds"
if "$python" "$here/tm2_spacing.py" "$output/tm2/tm2_clear.gds" > "$output/tm2_clear.log" 2>&1; then
    echo "ok   tm2_clear: 6 um passes"
else
    echo "MISS tm2_clear: lines 6 um apart failed (see $output/tm2_clear.log)"
    misses=$((misses + 1))
fi

# Antenna ratios: an inverter whose input carries a 500 um Metal2 wire, with
# and without a diode joined to the wire by Via1
"$python" "$here/antenna_strict.py" --demo "$output/antenna" > /dev/null || exit 2
expect_fail antenna_bad 'FAIL [0-9]+ marker groups' "$python" "$here/antenna_strict.py" \
    "$output/antenna/antenna_bad.gds" --top antenna_bad --threads 2 --work "$output/antenna/bad"
if "$python" "$here/antenna_strict.py" "$output/antenna/antenna_diode.gds" --top antenna_diode --threads 2 \
    --work "$output/antenna/diode" > "$output/antenna_diode.log" 2>&1; then
    echo "ok   antenna_diode: the wire with a diode passes"
else
    echo "MISS antenna_diode: the wire with a diode failed (see $output/antenna_diode.log)"
    misses=$((misses + 1))
fi

if [ $misses -ne 0 ]; then
    echo "$misses demonstrations did not behave"
    exit 1
fi
echo "every check failed on its broken input"
