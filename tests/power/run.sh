#!/usr/bin/env bash
# usage: tests/power/run.sh [BUILD]
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${POWER_OUT:-$root/build/checks/power}
tests=${POWER_TESTS:-calibration}
cores=${POWER_CORES:-0-$(($(nproc) - 1))}
threads=${THREADS:-3}
period=12.0
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd
rams=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros

fail() {
    echo "POWER FAIL: $*"
    exit 1
}

[ -d "${1:-$root/build}" ] || fail "no build folder ${1:-$root/build}"
source_build=$(cd "${1:-$root/build}" && pwd)
mkdir -p "$build"
rm -f "$build"/*.log "$build"/*.activity

top_netlist=$source_build/flow/top/results/sky130hd/dtof_top/base/6_final.v
lane_netlist=$source_build/flow/lane/results/sky130hd/dtof_lane/base/6_final.v
top_db=$source_build/signoff/dtof_top/layout/final.odb
lane_db=$source_build/signoff/dtof_lane/layout/final.odb
top_spef=$source_build/signoff/dtof_top/parasitics/tt_025C_1v80.spef
lane_spef=$source_build/signoff/dtof_lane/parasitics/tt_025C_1v80.spef
lane_view=$source_build/views/dtof_lane_typical.lib
cell_lib=$cells/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
sram_names="sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8"
sram_libs=$(for ram in $sram_names; do echo "$rams/lib/${ram}_TT_1p8V_25C.lib"; done)
for file in "$top_netlist" "$lane_netlist" "$top_db" "$lane_db" "$top_spef" "$lane_spef" "$lane_view" \
        "$cell_lib" $sram_libs "$cells/verilog/primitives.v" "$cells/verilog/sky130_fd_sc_hd.v" \
        "$root/tb/dtof_tb.sv" "$root/signoff/dtof_top.limits.toml"; do
    [ -f "$file" ] || fail "missing $file"
done

# POWER_SAIF names a folder with the activity files of an earlier run
activity=${POWER_SAIF:-}
if [ -n "$activity" ]; then
    for test in $tests; do
        [ -f "$activity/$test.saif" ] || fail "missing $activity/$test.saif"
        grep -q '^BENCH PASS$' "$activity/$test.bench.log" 2>/dev/null \
            || fail "$test: no passing bench log beside the activity file"
    done
else
    activity=$build
    rm -rf "$build"/*.saif "$build"/*.v "$build"/*.sv "$build"/obj
    for ram in $sram_names; do
        [ -f "$rams/verilog/$ram.v" ] || fail "missing $rams/verilog/$ram.v"
        sed -e 's/^\( *parameter VERBOSE = \)1/\10/' "$rams/verilog/$ram.v" > "$build/$ram.v"
    done

    # the bench is locked, so the activity file is opened from a bound module
    cat > "$build/power_dump.sv" <<'DUMP'
module power_dump;
    string file;
    initial begin
        if (!$value$plusargs("saif=%s", file))
            $fatal(1, "no +saif=FILE");
        $dumpfile(file);
        $dumpvars;
    end
endmodule

bind dtof_tb power_dump dump();
DUMP

    # the netlist behind ports that are 0.1 ns late
    python3 "$root/tests/power/wrap.py" "$top_netlist" "$build/dtof_top_netlist.v" "$build/dtof_top.sv" \
        || fail "can't wrap $top_netlist"

    # gate level, both netlists, kit cells without delay. The set-up code runs
    # once, so it is compiled without optimisation, which saves most of the build.
    if ! taskset -c "$cores" verilator --binary --timing --trace-saif --timescale 1ns/1ps -Wno-fatal -Wno-lint \
            -Wno-style -Wno-UNOPTFLAT -Wno-MULTITOP -Wno-TIMESCALEMOD -Wno-ZERODLY \
            -DFUNCTIONAL -DUNIT_DELAY=#0 --top-module dtof_tb \
            -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0" --Mdir "$build/obj" -o bench -j "$threads" \
            "$build"/sky130_sram_*.v "$build/dtof_top.sv" "$build/dtof_top_netlist.v" "$lane_netlist" \
            "$cells/verilog/primitives.v" "$cells/verilog/sky130_fd_sc_hd.v" \
            "$root/tb/dtof_tb.sv" "$build/power_dump.sv" > "$build/compile.log" 2>&1; then
        grep -E '%Error' "$build/compile.log" | head -5 || true
        fail "verilator could not build the bench (log in $build/compile.log)"
    fi

    # the bench reads its cases from the repository root
    for test in $tests; do
        (cd "$root" && taskset -c "$cores" timeout 14400 "$build/obj/bench" +test="$test" +period_ns="${period%.0}" \
            +saif="$build/$test.saif" > "$build/$test.bench.log" 2>&1) &
    done
    wait
    for test in $tests; do
        grep -q '^BENCH PASS$' "$build/$test.bench.log" || fail "$test: the bench did not pass (log in $build/$test.bench.log)"
        [ -s "$build/$test.saif" ] || fail "$test: no activity file"
    done
fi

# the top with the lanes' view, and each lane on its own database with the
# activity of its instance
export POWER_PERIOD=$period
jobs=$(taskset -c "$cores" nproc)
for test in $tests; do
    for level in top u_lane0 u_lane1 u_lane2 u_lane3; do
        scope=dtof_tb/dut/netlist
        [ $level = top ] || scope=$scope/$level
        python3 "$root/tests/power/activity.py" "$activity/$test.saif" $scope $period "$build/$test.$level.activity" \
            || fail "$test: no activity of $level"
    done
done
for test in $tests; do
    for level in top u_lane0 u_lane1 u_lane2 u_lane3; do
        while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
            wait -n || true
        done
        if [ $level = top ]; then
            export POWER_DB=$top_db POWER_SPEF=$top_spef
            export POWER_LIBERTY="$cell_lib $(echo $sram_libs) $lane_view"
        else
            export POWER_DB=$lane_db POWER_SPEF=$lane_spef
            export POWER_LIBERTY=$cell_lib
        fi
        export POWER_ACTIVITY=$build/$test.$level.activity
        (cd "$build" && timeout 7200 taskset -c "$cores" openroad -no_splash -no_init -threads 1 -exit \
            "$root/tests/power/power.tcl" > "$test.$level.log" 2>&1) &
    done
done
wait

python3 "$root/tests/power/summary.py" "$root/signoff/dtof_top.limits.toml" "$source_build/signoff" "$build" $tests
