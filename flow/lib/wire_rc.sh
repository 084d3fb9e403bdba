#!/bin/bash
# Wire RC of the placement and global-route estimates against extraction
# usage: wire_rc.sh BUILD OUT [SETTINGS]
# BUILD is a release build folder (the flow's results and sign-off's), OUT
# takes the data and the figures, SETTINGS is the RC file to judge beside the
# platform's (flow/lib/set_rc.tcl).
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
build=$(realpath "$1")
out=$(realpath -m "$2")
project_rc=$(realpath "${3:-$here/set_rc.tcl}")
platform_rc=$FLOW_HOME/platforms/ihp-sg13g2/setRC.tcl
platform_lib=$FLOW_HOME/platforms/ihp-sg13g2/lib
sram_lib=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib
threads=2

top=$build/sa_top/results/ihp-sg13g2/sa_top/eco2
tile=$build/sa_tile/results/ihp-sg13g2/sa_tile/base
mkdir -p "$out/sa_top" "$out/sa_tile"

# One timing session: level, label, database, settings, parasitics
timing() {
    local level=$1 label=$2
    WIRE_RC_ODB=$3 WIRE_RC_SETTINGS=$4 WIRE_RC_PARASITICS=$5 \
        WIRE_RC_NETS=$out/$level/long_nets.txt WIRE_RC_OUT=$out/$level/timing_$label \
        openroad -no_splash -no_init -threads $threads -exit "$here/wire_rc_timing.tcl" \
        > "$out/$level/timing_$label.log" 2>&1
    if [ -f "$out/$level/timing_$label.spef" ]; then
        mv "$out/$level/timing_$label.spef" "$out/$level/$label.spef"
    fi
    echo "$level $label: $(grep 'worst slack' "$out/$level/timing_$label.log")"
}

# Top
# Its routed wires, and a global route of the same placement
WIRE_RC_ODB=$top/6_final.odb WIRE_RC_OUT=$out/sa_top \
    openroad -no_splash -no_init -threads $threads -exit "$here/wire_rc_routes.tcl" > "$out/sa_top/routes.log" 2>&1
python3 "$here/wire_rc.py" sample "$out/sa_top"

export WIRE_RC_SDC=$top/6_final.sdc
export WIRE_RC_LIBS="$platform_lib/sg13g2_stdcell_slow_1p08V_125C.lib
    $sram_lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib
    $sram_lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
    $build/sa_tile/views/sa_tile_slow.lib"
signoff_spef=$build/signoff/sa_top/parasitics/slow_1p08V_125C.spef
timing sa_top extracted "$top/6_final.odb" "$platform_rc" "$signoff_spef"
timing sa_top placement_platform "$top/6_final.odb" "$platform_rc" placement
timing sa_top global_platform "$out/sa_top/global_route.odb" "$platform_rc" global_routing
timing sa_top placement_project "$top/6_final.odb" "$project_rc" placement
timing sa_top global_project "$out/sa_top/global_route.odb" "$project_rc" global_routing
python3 "$here/wire_rc.py" fit "$out/sa_top" "$top/6_final.spef" > "$out/sa_top/fit.txt"
python3 "$here/wire_rc.py" report "$out/sa_top" "$signoff_spef" > "$out/sa_top/report.txt"

# Tile
# Its own global route database stands for the global route, and the long
# nets start at 200 um, since few are longer than 500 um
WIRE_RC_ODB=$tile/6_final.odb WIRE_RC_OUT=$out/sa_tile WIRE_RC_GLOBAL_ROUTE=0 \
    openroad -no_splash -no_init -threads $threads -exit "$here/wire_rc_routes.tcl" > "$out/sa_tile/routes.log" 2>&1
python3 "$here/wire_rc.py" sample "$out/sa_tile" 200

export WIRE_RC_SDC=$tile/6_final.sdc
export WIRE_RC_LIBS=$platform_lib/sg13g2_stdcell_slow_1p08V_125C.lib
signoff_spef=$build/signoff/sa_tile/parasitics/slow_1p08V_125C.spef
timing sa_tile extracted "$tile/6_final.odb" "$platform_rc" "$signoff_spef"
timing sa_tile placement_platform "$tile/6_final.odb" "$platform_rc" placement
timing sa_tile global_platform "$tile/5_1_grt.odb" "$platform_rc" global_routing
timing sa_tile placement_project "$tile/6_final.odb" "$project_rc" placement
timing sa_tile global_project "$tile/5_1_grt.odb" "$project_rc" global_routing
python3 "$here/wire_rc.py" fit "$out/sa_tile" "$tile/6_final.spef" > "$out/sa_tile/fit.txt"
python3 "$here/wire_rc.py" report "$out/sa_tile" "$signoff_spef" > "$out/sa_tile/report.txt"
