#!/usr/bin/env bash
# usage: tests/layout/clock.sh [lane|top [DATABASE]]
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${CHECK_BUILD:-$root/build/checks/clock}
signoff=${SIGNOFF_DIR:-$root/build/signoff}
sram_views=${SRAM_VIEWS:-$root/build/flow/top/views}
lane_views=${LANE_VIEWS:-$root/build/views}
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib
rules=$PDK_ROOT/sky130A/libs.tech/openlane
mkdir -p "$build"
rm -f "$build"/*.log "$build"/*.tsv "$build"/*.v "$build"/*.sdc "$build"/*.spef "$build"/*.txt

fail() {
    echo "CLOCK FAIL: $*"
    exit 1
}

level=${1:-lane}
case $level in
    lane) design=dtof_lane ;;
    top) design=dtof_top ;;
    *) fail "unknown level $level" ;;
esac

# Sign-off's database comes with its own parasitics. Any other database, or
# one whose parasitics are missing, is extracted here with the calibre rules.
database=${2:-$signoff/$design/layout/final.odb}
declare -A top_spef=([slow]=$signoff/dtof_top/parasitics/ss_100C_1v60.spef
                     [fast]=$signoff/dtof_top/parasitics/ff_n40C_1v95.spef)
if [ "$database" -ef "$signoff/$design/layout/final.odb" ] && [ -f "${top_spef[slow]}" ] \
        && [ -f "${top_spef[fast]}" ]; then
    parasitics=sign-off
else
    declare -A top_spef=([slow]=$build/dtof_top_slow.spef [fast]=$build/dtof_top_fast.spef)
    parasitics=extracted
fi
power=$signoff/$design/power/instances.tsv
report=$signoff/dtof_lane/report.json
[ -f "$database" ] || fail "missing $database"
if [ "$level" = top ]; then
    echo "top: $database, parasitics $parasitics"
else
    echo "lane: $database"
fi

# run a tool script, which must end with its own "done" line
run() {
    local log=$1 tool=$2 script=$3
    if ! timeout 3600 "$tool" -no_splash -threads "${THREADS:-3}" -exit "$script" > "$log" 2>&1 \
            || ! grep -q ': done$' "$log"; then
        grep -v '^\[INFO' "$log" | tail -5
        fail "$(basename "$script") did not finish (log in $log)"
    fi
}

# clock network, trunks and tree cells
CLOCK_DB=$database CLOCK_PORT=clk CLOCK_CLASSES=$build/classes.tsv \
    run "$build/tree.log" openroad "$root/tests/layout/clock_tree.tcl"
[ -f "$power" ] || fail "missing $power"
if ! python3 "$root/tests/power/breakdown.py" "$power" "$build/classes.tsv" > "$build/power.txt"; then
    cat "$build/power.txt"
    fail "the clock tree power can't be computed"
fi

# flat timing of the top with both levels' netlists, as tests/flat builds it
if [ "$level" = top ]; then
    # the lane as signed off, else as the lane flow and its views left it
    lane_db=$signoff/dtof_lane/layout/final.odb
    declare -A lane_spef=([slow]=$signoff/dtof_lane/parasitics/ss_100C_1v60.spef
                          [fast]=$signoff/dtof_lane/parasitics/ff_n40C_1v95.spef)
    if [ ! -f "$lane_db" ] || [ ! -f "${lane_spef[slow]}" ] || [ ! -f "${lane_spef[fast]}" ]; then
        lane_results=$root/build/flow/lane/results/sky130hd/dtof_lane/base
        lane_db=$lane_results/6_final.odb
        lane_spef=([slow]=$lane_results/6_final_slow.spef [fast]=$lane_results/6_final_fast.spef)
    fi
    echo "lane: $lane_db"
    declare -A cell_lib=([slow]=$cells/sky130_fd_sc_hd__ss_100C_1v60.lib [fast]=$cells/sky130_fd_sc_hd__ff_n40C_1v95.lib)
    declare -A rc_rules=([slow]=$rules/rules.openrcx.sky130A.max.calibre [fast]=$rules/rules.openrcx.sky130A.min.calibre)
    sram_libs="$sram_views/sky130_sram_1kbyte_1rw1r_32x256_8.lib $sram_views/sky130_sram_2kbyte_1rw1r_32x512_8.lib"
    for file in "$lane_db" "${lane_spef[slow]}" "${lane_spef[fast]}" $sram_libs \
            "$lane_views/dtof_lane_slow.lib" "$lane_views/dtof_lane_fast.lib" "$root/flow/top/func.sdc"; do
        [ -f "$file" ] || fail "missing $file"
    done
    export FLAT_ROOT=$root FLAT_TOP_DB=$database FLAT_PARASITICS=extract
    export PLATFORM_DIR=${PLATFORM_DIR:-$FLOW_HOME/platforms/sky130hd}
    export FLAT_TOP_NETLIST=$build/dtof_top.v FLAT_LANE_NETLIST=$build/dtof_lane.v
    FLAT_DB=$database FLAT_NETLIST=$FLAT_TOP_NETLIST run "$build/netlist_top.log" openroad "$root/tests/flat/netlist.tcl"
    FLAT_DB=$lane_db FLAT_NETLIST=$FLAT_LANE_NETLIST run "$build/netlist_lane.log" openroad "$root/tests/flat/netlist.tcl"
    for corner in slow fast; do
        export FLAT_CORNER=$corner FLAT_LIBERTY="${cell_lib[$corner]} $sram_libs"
        export FLAT_TOP_SPEF=${top_spef[$corner]} FLAT_LANE_SPEF=${lane_spef[$corner]}
        if [ $parasitics = extracted ]; then
            FLAT_RULES=${rc_rules[$corner]} run "$build/extract_$corner.log" openroad "$root/tests/flat/extract.tcl"
        fi
        [ -f "$FLAT_TOP_SPEF" ] || fail "missing $FLAT_TOP_SPEF"
        export FLAT_SDC=$root/flow/top/func.sdc FLAT_CONSTRAINTS=$build/func_$corner.sdc
        FLAT_LIBERTY="$FLAT_LIBERTY $lane_views/dtof_lane_$corner.lib" \
            run "$build/constraints_$corner.log" sta "$root/tests/flat/constraints.tcl"
        run "$build/timing_$corner.log" sta "$root/tests/layout/clock_timing.tcl"
    done
fi

python3 "$root/tests/layout/clock_summary.py" "$level" "$build" "$report" | tee "$build/summary.txt"
grep -q -E '^CLOCK (PASS|OPEN)' "$build/summary.txt"
