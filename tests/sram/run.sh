#!/usr/bin/env bash
# usage: tests/sram/run.sh [BUILD]
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
source_build=$(cd "${1:-$root/build}" && pwd)
build=${SRAM_OUT:-$root/build/checks/sram}
top_results=$source_build/flow/top/results/sky130hd/dtof_top/base
lane_results=$source_build/flow/lane/results/sky130hd/dtof_lane/base
signoff=$source_build/signoff/dtof_top
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd
rams=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros
models="$rams/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v $rams/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v"
tests=${SRAM_TESTS:-workload calibration}
jobs=${SRAM_JOBS:-2}
cores=${SRAM_CORES:-0-$(($(nproc) - 1))}
mkdir -p "$build"
rm -f "$build"/*.log "$build"/*.v "$build"/*.sv "$build"/*.vvp

fail() {
    echo "SRAM FAIL: $*"
    exit 1
}

top_netlist=$top_results/6_final.v
lane_netlist=$lane_results/6_final.v
top_db=$signoff/layout/final.odb
top_spef=$signoff/parasitics/ss_100C_1v60.spef
lane_view=$source_build/views/dtof_lane_slow.lib
sram_libs="$rams/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib $rams/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib"
for file in "$top_netlist" "$lane_netlist" "$top_db" "$top_spef" "$lane_view" $sram_libs $models \
        "$cells/lib/sky130_fd_sc_hd__ss_100C_1v60.lib" "$root/flow/top/func.sdc" "$root/tb/dtof_tb.sv"; do
    [ -f "$file" ] || fail "missing $file"
done

# access delay and output hold of the kit's models, the same in both SRAMs
parameter() {
    local values
    values=$(sed -n "s/^ *parameter $1 *= *\([0-9.]*\) *;.*/\1/p" $models | sort -u)
    [ "$(wc -w <<< "$values")" -eq 1 ] || fail "the SRAM models give $1 as '$values'"
    echo "$values"
}
model_delay=$(parameter DELAY)
model_hold=$(parameter T_HOLD)
echo "SRAM models: dout1 $model_delay ns after the falling edge, unknown $model_hold ns after the rising edge"

# SRAM_DELAY gives the model copies another access delay, which the margin is
# then judged against as well
if [ -n "${SRAM_DELAY:-}" ]; then
    model_delay=$SRAM_DELAY
    echo "SRAM model copies changed: dout1 $model_delay ns after the falling edge"
fi

# read margin at ss
export SRAM_ROOT=$root SRAM_DB=$top_db SRAM_SPEF=$top_spef SRAM_MODEL_DELAY=$model_delay SRAM_MODEL_HOLD=$model_hold
export SRAM_LIBERTY="$cells/lib/sky130_fd_sc_hd__ss_100C_1v60.lib $sram_libs $lane_view"
if ! (cd "$build" && timeout 3600 taskset -c "$cores" openroad -no_splash -no_init -threads 2 -exit \
        "$root/tests/sram/read_margin.tcl" > margin.log 2>&1) || ! grep -q '^margin: done$' "$build/margin.log"; then
    tail -5 "$build/margin.log"
    fail "read_margin.tcl did not finish (log in $build/margin.log)"
fi
sed -n '/^sram /,/^margin: done$/p' "$build/margin.log" | grep -v '^margin: done$'
short=$(grep -c ', short' "$build/margin.log" || true)

# sram models: quiet, with mem declared before its first use as icarus needs
for model in $models; do
    {
        echo '`timescale 1ns/1ps'
        sed -e '/^reg \[DATA_WIDTH-1:0\] *mem \[0:RAM_DEPTH-1\];/d' \
            -e 's/^\( *parameter VERBOSE = \)1/\10/' \
            -e "s/^\( *parameter DELAY = \)[0-9.]*/\1$model_delay/" \
            -e '/^ *parameter T_HOLD/a reg [DATA_WIDTH-1:0] mem [0:RAM_DEPTH-1];' \
            "$model"
    } > "$build/$(basename "$model")"
done

# Icarus 13 mistakes three constructs of the bench: a case on a string takes
# its first item, $isunknown of a concatenation can be 1 for known bits, and a
# function's result takes no bit select. The copy spells each one out.
perl -pe '
    if (/^\s*case \(test\)/) { s/case \(test\)/case (1\x27b1)/; $labels = 1; }
    elsif ($labels && /^\s*endcase/) { $labels = 0; }
    elsif ($labels) { s/^(\s*)("[a-z_]+"(?:, "[a-z_]+")*):/$1 . join(", ", map { "test == $_" } split(m{, }, $2)) . ":"/e; }
    s/event_entry\(lane, event_index\[lane\]\)\[0\]/event_list[lane * EVENT_DEPTH + event_index[lane]][0]/;
    s/\$isunknown\((\{ev_ready, cmd_ready, hist_valid, hist_last\})\)/((^$1) === 1\x27bx)/;
' "$root/tb/dtof_tb.sv" > "$build/dtof_tb.sv"
changed=$(diff "$root/tb/dtof_tb.sv" "$build/dtof_tb.sv" | grep -c '^>' || true)
if [ "$changed" -ne 13 ] || grep -q 'case (test)\|\$isunknown({\|event_index\[lane\])\[0\]' "$build/dtof_tb.sv"; then
    fail "the bench is no longer the one the Icarus copy was written for ($changed lines changed)"
fi

python3 "$root/tests/sram/monitor.py" "$top_netlist" "$build/sram_read_monitor.sv" > "$build/monitor.log" 2>&1 \
    || { cat "$build/monitor.log"; fail "no monitor for the read data registers"; }
cat "$build/monitor.log"

if ! iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#0 -s dtof_tb -s sram_read_monitor -o "$build/sram.vvp" \
        "$build/dtof_tb.sv" "$top_netlist" "$lane_netlist" "$build"/sky130_sram_*.v "$build/sram_read_monitor.sv" \
        -l "$cells/verilog/primitives.v" -l "$cells/verilog/sky130_fd_sc_hd.v" > "$build/compile.log" 2>&1; then
    grep -v 'sorry: constant selects' "$build/compile.log" || true
    fail "icarus could not compile the design (log in $build/compile.log)"
fi

# the bench reads its cases from the repository root
for test in $tests; do
    while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
        wait -n || true
    done
    (cd "$root" && timeout 14400 taskset -c "$cores" vvp -n "$build/sram.vvp" +test="$test" 2>&1 \
        | grep -v 'Writing and reading' > "$build/$test.log") &
done
wait

verdict=PASS
echo
printf '%-12s %-6s %-8s %s\n' test bench unknown "register loads per SRAM"
for test in $tests; do
    bench=$(sed -n 's/^BENCH \(PASS\|FAIL\)$/\1/p' "$build/$test.log" | tail -1)
    unknown=$(sed -n 's/^SRAM READ: \([0-9]*\) unknown of all loads$/\1/p' "$build/$test.log" | tail -1)
    loads=$(sed -n 's/^SRAM READ: [^ ]*, \([0-9]*\) loads$/\1/p' "$build/$test.log" | tail -5 | tr '\n' ' ')
    printf '%-12s %-6s %-8s %s\n' "$test" "${bench:-none}" "${unknown:-none}" "${loads:-none}"
    grep '^SRAM READ: .*, \(captures\|load enable unknown\)' "$build/$test.log" | head -3 || true
    [ "$bench" = PASS ] && [ "$unknown" = 0 ] && [ "$(wc -w <<< "$loads")" -eq 5 ] || verdict=FAIL
    for count in $loads; do
        [ "$count" -gt 0 ] || verdict=FAIL
    done
done
[ "$short" -eq 0 ] || verdict=FAIL

echo "SRAM $verdict"
[ $verdict = PASS ]
