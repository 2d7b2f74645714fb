#!/usr/bin/env bash
# usage: tests/flat/run.sh [TOP_ODB [LANE_ODB_OR_NETLIST [LANE_SLOW_SPEF LANE_FAST_SPEF]]]
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/checks/flat
top_results=$root/build/flow/top/results/sky130hd/dtof_top/base
lane_results=$root/build/flow/lane/results/sky130hd/dtof_lane/base
sram_views=${SRAM_VIEWS:-$root/build/flow/top/views}
lane_views=${LANE_VIEWS:-$root/build/views}
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib
rules=$PDK_ROOT/sky130A/libs.tech/openlane
mkdir -p "$build"
rm -f "$build"/*.log "$build"/*.spef "$build"/*.sdc "$build"/*.v

top_db=${1:-$top_results/6_final.odb}
lane_design=${2:-$lane_results/6_final.odb}
declare -A lane_spef=([slow]=${3:-$lane_results/6_final_slow.spef} [fast]=${4:-$lane_results/6_final_fast.spef})
declare -A cell_lib=([slow]=$cells/sky130_fd_sc_hd__ss_100C_1v60.lib [fast]=$cells/sky130_fd_sc_hd__ff_n40C_1v95.lib)
declare -A rc_rules=([slow]=$rules/rules.openrcx.sky130A.max.calibre [fast]=$rules/rules.openrcx.sky130A.min.calibre)
sram_libs="$sram_views/sky130_sram_1kbyte_1rw1r_32x256_8.lib $sram_views/sky130_sram_2kbyte_1rw1r_32x512_8.lib"

# TOP_PARASITICS=placement estimates the top's wires from its placement, to
# try the run before the top is routed. Only extracted parasitics count.
top_parasitics=${TOP_PARASITICS:-extract}

fail() {
    echo "FLAT_TIMING FAIL: $*"
    exit 1
}

for file in "$top_db" "$lane_design" "${lane_spef[slow]}" "${lane_spef[fast]}" $sram_libs \
        "$lane_views/dtof_lane_slow.lib" "$lane_views/dtof_lane_fast.lib" \
        "${cell_lib[slow]}" "${cell_lib[fast]}" "${rc_rules[slow]}" "${rc_rules[fast]}" \
        "$root/flow/top/func.sdc" "$root/flow/top/shift.sdc"; do
    [ -f "$file" ] || fail "missing $file"
done
case $top_parasitics in
    extract|placement) ;;
    *) fail "TOP_PARASITICS is $top_parasitics, not extract or placement" ;;
esac

export FLAT_ROOT=$root FLAT_TOP_DB=$top_db FLAT_PARASITICS=$top_parasitics
export PLATFORM_DIR=${PLATFORM_DIR:-$FLOW_HOME/platforms/sky130hd}

# run a tool script, which must end with its own "done" line
run() {
    local log=$1 tool=$2 script=$3
    if ! timeout 3600 "$tool" -no_splash -threads 4 -exit "$script" > "$log" 2>&1 \
            || ! grep -q ': done$' "$log"; then
        tail -5 "$log"
        fail "$(basename "$script") did not finish (log in $log)"
    fi
}

# netlists of the databases
# The flow's 6_final.v leaves out the antenna diodes, which the SPEF loads, so a
# lane netlist is written from its database unless one is given.
export FLAT_TOP_NETLIST=$build/dtof_top.v FLAT_LANE_NETLIST=$lane_design
FLAT_DB=$top_db FLAT_NETLIST=$FLAT_TOP_NETLIST run "$build/netlist_top.log" openroad "$root/tests/flat/netlist.tcl"
if [[ $lane_design == *.odb ]]; then
    FLAT_LANE_NETLIST=$build/dtof_lane.v
    FLAT_DB=$lane_design FLAT_NETLIST=$FLAT_LANE_NETLIST run "$build/netlist_lane.log" openroad "$root/tests/flat/netlist.tcl"
fi

# the top's own parasitics
for corner in slow fast; do
    echo "top parasitics, $corner: $top_parasitics"
    FLAT_CORNER=$corner FLAT_RULES=${rc_rules[$corner]} FLAT_LIBERTY="${cell_lib[$corner]} $sram_libs" \
    FLAT_TOP_SPEF=$build/dtof_top_$corner.spef \
        run "$build/extract_$corner.log" openroad "$root/tests/flat/extract.tcl"
done

# constraints as the top's sign-off reads them, then the flat run
for mode in func shift; do
    for corner in slow fast; do
        export FLAT_MODE=$mode FLAT_CORNER=$corner
        export FLAT_LIBERTY="${cell_lib[$corner]} $sram_libs"
        export FLAT_SDC=$root/flow/top/$mode.sdc FLAT_CONSTRAINTS=$build/${mode}_$corner.sdc
        export FLAT_TOP_SPEF=$build/dtof_top_$corner.spef FLAT_LANE_SPEF=${lane_spef[$corner]}
        echo "flat timing, $mode at $corner"
        FLAT_LIBERTY="$FLAT_LIBERTY $lane_views/dtof_lane_$corner.lib" \
            run "$build/constraints_${mode}_$corner.log" sta "$root/tests/flat/constraints.tcl"
        grep '^constraints: mean' "$build/constraints_${mode}_$corner.log"
        run "$build/timing_${mode}_$corner.log" sta "$root/tests/flat/timing.tcl"
    done
done

# table and verdict
cat "$build"/timing_*.log | grep -E '^(slack|arrival) ' > "$build/results.txt" || true
awk -v parasitics="$top_parasitics" '
    function number(value) { return value ~ /^-?[0-9]+\.[0-9]+$/ }
    $1 == "slack" { slack[$2, $3, $4] = $5 " " $6 " " $7 " " $8 }
    $1 == "arrival" { arrival[$2, $3, $4] = $7 }
    END {
        split("func shift", modes, " ")
        split("slow fast", corners, " ")
        split("u_lane0 u_lane1 u_lane2 u_lane3", lanes, " ")
        missing = 0
        negative = 0
        print "mode   corner     setup  setup TNS      hold   hold TNS  top clock"
        for (m = 1; m <= 2; m++) for (c = 1; c <= 2; c++) {
            key = modes[m] SUBSEP corners[c] SUBSEP "design"
            if (!(key in slack)) { missing++; continue }
            split(slack[key], value, " ")
            printf "%-6s %-6s %9s %10s %9s %10s %10s\n", modes[m], corners[c], value[1], value[3], value[2], value[4], \
                arrival[modes[m], corners[c], "top"]
            for (v = 1; v <= 4; v++) if (!number(value[v])) missing++
            if (number(value[1]) && value[1] < 0) negative++
            if (number(value[2]) && value[2] < 0) negative++
        }
        print ""
        print "mode   corner lane     in setup  in hold  out setup  out hold  lane clock"
        for (m = 1; m <= 2; m++) for (c = 1; c <= 2; c++) for (l = 1; l <= 4; l++) {
            inward = modes[m] SUBSEP corners[c] SUBSEP lanes[l] "/in"
            outward = modes[m] SUBSEP corners[c] SUBSEP lanes[l] "/out"
            if (!(inward in slack) || !(outward in slack)) { missing++; continue }
            split(slack[inward], into, " ")
            split(slack[outward], out, " ")
            for (v = 1; v <= 2; v++) if (!number(into[v]) || !number(out[v])) missing++
            printf "%-6s %-6s %-8s %8s %8s %10s %9s %11s\n", modes[m], corners[c], lanes[l], into[1], into[2], \
                out[1], out[2], arrival[modes[m], corners[c], lanes[l]]
        }
        print ""
        print "corner  scan_en setup (four periods)"
        for (c = 1; c <= 2; c++) {
            key = "func" SUBSEP corners[c] SUBSEP "scan_en"
            if (!(key in slack)) { missing++; continue }
            split(slack[key], value, " ")
            printf "%-6s %9s\n", corners[c], value[1]
            if (!number(value[1])) missing++
            else if (value[1] < 0) negative++
        }
        print ""
        print "Slack in ns. Clock is the mean late arrival of the rising edge at the registers, in ns."
        print "The SRAMs have a typical view only, so every SRAM arc is an estimate at both corners."
        if (parasitics != "extract") print "The top parasitics are estimated from placement, so these figures are not the flat sign-off."
        if (missing) printf "FLAT_TIMING FAIL: %d figures missing or unparsed\n", missing
        else if (negative) printf "FLAT_TIMING FAIL: %d negative worst slacks\n", negative
        else print "FLAT_TIMING PASS" (parasitics == "extract" ? "" : " (top parasitics estimated from placement)")
    }' "$build/results.txt" | tee "$build/summary.txt"
grep -q '^FLAT_TIMING PASS' "$build/summary.txt"
