#!/usr/bin/env bash
# usage: tests/latency/run.sh [TOP_NETLIST LANE_NETLIST]
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=${RTL_DIR:-$root/rtl}
build=$root/build/checks/latency
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
rams=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog
mkdir -p "$build"

# sram models: quiet, with mem declared before its first use as icarus needs
for ram in sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8; do
    sed -e '/^reg \[DATA_WIDTH-1:0\] *mem \[0:RAM_DEPTH-1\];/d' \
        -e 's/^\( *parameter VERBOSE = \)1/\10/' \
        -e '/^ *parameter T_HOLD/a reg [DATA_WIDTH-1:0] mem [0:RAM_DEPTH-1];' \
        "$rams/$ram.v" > "$build/$ram.v"
done

if [ $# -eq 2 ]; then
    design=(-DFLAT_NETLIST "$1" "$2")
    # netlists written by OpenROAD name flattened instances with a slash
    if grep -q '\\u_bank0/u_sram ' "$1"; then
        design=(-DROUTED_NETLIST "${design[@]}")
    fi
else
    design=("$rtl"/common/*.sv "$rtl"/lane/*.sv "$rtl"/top/*.sv)
fi

if ! iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#0 -s dtof_latency_tb -o "$build/latency.vvp" \
        "$root/tests/latency/dtof_latency_tb.sv" "${design[@]}" \
        "$build"/sky130_sram_*.v \
        -l "$cells/primitives.v" -l "$cells/sky130_fd_sc_hd.v" > "$build/compile.log" 2>&1; then
    grep -v 'sorry: constant selects' "$build/compile.log" || true
    echo "LATENCY FAIL: icarus could not compile the design (log in $build/compile.log)"
    exit 1
fi

cd "$build"
vvp -n latency.vvp | grep -v 'Writing and reading' | tee run.log
grep -q '^LATENCY PASS' run.log
