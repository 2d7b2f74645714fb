#!/usr/bin/env bash
# usage: tests/layout/run.sh [lane|top [DATABASE]]
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/checks/layout
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib
sram_views=${SRAM_VIEWS:-$root/build/flow/top/views}
lane_views=${LANE_VIEWS:-$root/build/views}
mkdir -p "$build"

level=${1:-lane}
case $level in
    lane)
        design=dtof_lane
        liberty="$cells/sky130_fd_sc_hd__ss_100C_1v60.lib"
        ;;
    top)
        design=dtof_top
        liberty="$cells/sky130_fd_sc_hd__ss_100C_1v60.lib $sram_views/sky130_sram_1kbyte_1rw1r_32x256_8.lib
                 $sram_views/sky130_sram_2kbyte_1rw1r_32x512_8.lib $lane_views/dtof_lane_slow.lib"
        ;;
    *)
        echo "LAYOUT FAIL: unknown level $level"
        exit 1
        ;;
esac
database=${2:-$root/build/flow/$level/results/sky130hd/$design/base/6_final.odb}
rules=$PDK_ROOT/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
sdc=$root/flow/$level/func.sdc
log=$build/$level.log

for file in "$database" $liberty "$rules" "$sdc"; do
    if [ ! -f "$file" ]; then
        echo "LAYOUT FAIL: missing $file"
        exit 1
    fi
done
echo "$level: $database"

export LAYOUT_LEVEL=$level LAYOUT_DB=$database LAYOUT_LIBERTY=$liberty LAYOUT_RULES=$rules LAYOUT_SDC=$sdc
export LAYOUT_ROOT=$root LAYOUT_SPEF=$build/${level}_slow.spef
export PLATFORM_DIR=${PLATFORM_DIR:-$FLOW_HOME/platforms/sky130hd} LANE_FLOW=$root/flow/lane TOP_FLOW=$root/flow/top
timeout 3600 openroad -no_splash -threads 4 -exit "$root/tests/layout/measure.tcl" > "$log" 2>&1 || true
grep -vE '^\[(INFO|WARNING) (RCX|ODB|EST|STA)-|^(OpenROAD|Features|This program|license|Copyright)' "$log" || true
if ! tail -1 "$log" | grep -q '^LAYOUT PASS$'; then
    tail -1 "$log" | grep -q '^LAYOUT FAIL' || echo "LAYOUT FAIL: openroad stopped early (log in $log)"
    exit 1
fi
