#!/bin/bash
# Scan section of check_floorplan.tcl on a stitched database and on broken copies of it
#
# usage: flow/scan_check_demo.sh ODB SETTINGS [WORK_DIR]
# CHECK_SCAN_REPORT and CHECK_BLOCK_REPORTS are passed on to the check.

set -u
odb=$(realpath "$1")
settings=$(realpath "$2")
work=${3:-$(mktemp -d)}
mkdir -p "$work"
flow=$(dirname "$(realpath "$0")")
openroad="openroad -exit -no_init -no_splash -threads 1"

# Broken copies
cat > "$work/break.tcl" <<'EOF'
read_db $::env(DEMO_ODB)
set block [ord::get_db_block]
set flop ""
foreach instance [$block getInsts] {
    if {![string match "sg13g2_sdf*" [[$instance getMaster] getName]]} continue
    set data [[$instance findITerm SCD] getNet]
    if {$data ne "NULL" && $data ne [[$instance findITerm Q] getNet]} {
        set flop $instance
        break
    }
}
if {$flop eq ""} {
    error "no stitched scan flop to break"
}
set input [$flop findITerm SCD]
set net [$input getNet]

switch $::env(DEMO_FAULT) {
    open {
        # SCD left unconnected
        $input disconnect
    }
    inverter {
        # inverter in front of SCD
        set inverter [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_inv_1] demo_inverter]
        set inverted [odb::dbNet_create $block demo_inverted]
        $input disconnect
        [$inverter findITerm A] connect $net
        [$inverter findITerm Y] connect $inverted
        $input connect $inverted
    }
    block {
        # a hardened block's chain input left unconnected
        foreach instance [$block getInsts] {
            set pin [$instance findITerm "scan_in\[1\]"]
            if {[[$instance getMaster] isBlock] && $pin ne "NULL"} {
                $pin disconnect
                break
            }
        }
    }
}
puts "demo: $::env(DEMO_FAULT) fault"
write_db $::env(DEMO_OUT)
EOF

scan_section() {
    CHECK_ODB=$1 CHECK_SETTINGS=$settings $openroad "$flow/check_floorplan.tcl" > "$2" 2>&1
    sed -n '/^Scan$/,/^Power grid$/p' "$2" | sed '$d'
}

passed=0
failed=0

# The stitched database must pass
section=$(scan_section "$odb" "$work/good.log")
echo "$section"
if [ -n "$section" ] && ! grep -q "FAIL" <<< "$section" && grep -q "ok" <<< "$section"; then
    echo "demo: stitched database passes"
    passed=$((passed + 1))
else
    echo "demo: MISS, the stitched database does not pass (see $work/good.log)"
    failed=$((failed + 1))
fi

# Every broken copy must fail
faults="open inverter"
if [ -n "${CHECK_BLOCK_REPORTS:-}" ]; then
    faults="$faults block"
fi
for fault in $faults; do
    if ! DEMO_ODB=$odb DEMO_OUT=$work/$fault.odb DEMO_FAULT=$fault $openroad "$work/break.tcl" > "$work/break_$fault.log" 2>&1; then
        echo "demo: MISS, could not make the $fault copy (see $work/break_$fault.log)"
        failed=$((failed + 1))
        continue
    fi
    section=$(scan_section "$work/$fault.odb" "$work/$fault.log")
    if grep -q "FAIL" <<< "$section"; then
        echo "demo: $fault fault refused: $(grep -m1 FAIL <<< "$section" | sed 's/^ *//')"
        passed=$((passed + 1))
    else
        echo "demo: MISS, the $fault fault passed the check (see $work/$fault.log)"
        failed=$((failed + 1))
    fi
done

echo "scan check demo: $passed passed, $failed failed"
[ $failed -eq 0 ]
