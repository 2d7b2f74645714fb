#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=${RTL_DIR:-$root/rtl}
build=$root/build/checks/xprop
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

if ! iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#0 -s dtof_xprop_tb -o "$build/xprop.vvp" \
        "$root/tests/xprop/dtof_xprop_tb.sv" \
        "$rtl"/common/*.sv "$rtl"/lane/*.sv "$rtl"/top/*.sv \
        "$build"/sky130_sram_*.v \
        -l "$cells/primitives.v" -l "$cells/sky130_fd_sc_hd.v" > "$build/compile.log" 2>&1; then
    grep -v 'sorry: constant selects' "$build/compile.log" || true
    echo "XPROP FAIL: icarus could not compile the RTL (log in $build/compile.log)"
    exit 1
fi

cd "$build"
vvp -n xprop.vvp | tee run.log
grep -q '^XPROP PASS' run.log
