#!/usr/bin/env bash
# usage: tests/power/holds.sh [TEST...]
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=${RTL_DIR:-$root/rtl}
build=${CHECK_BUILD:-$root/build/checks/holds}
rams=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog
tests=${*:-workload calibration}
mkdir -p "$build"
rm -f "$build"/*.log

# quiet SRAM models, and a model of the one kit cell that the RTL names
for ram in sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8; do
    sed -e 's/^\( *parameter VERBOSE = \)1/\10/' "$rams/$ram.v" > "$build/$ram.v"
done
cat > "$build/cells.sv" <<'CELLS'
module sky130_fd_sc_hd__sdlclkp_4 (input CLK, input GATE, input SCE, output GCLK);
    reg open;
    always @(CLK or GATE or SCE) if (!CLK) open = GATE || SCE;
    assign GCLK = CLK && open;
endmodule
CELLS

# the bench is locked, so the probe is bound into it
python3 "$root/tests/power/hold_probe.py" "$build/hold_probe.sv"
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
        -Wno-MULTITOP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL --top-module dtof_tb \
        -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O1" \
        --Mdir "$build/obj" -o holds -j "${THREADS:-3}" \
        "$build/cells.sv" "$build"/sky130_sram_*.v \
        "$rtl"/common/*.sv "$rtl"/lane/*.sv "$rtl"/top/*.sv \
        "$root/tb/dtof_tb.sv" "$build/hold_probe.sv" > "$build/compile.txt" 2>&1; then
    grep -E '%Error' "$build/compile.txt" | head -5 || true
    echo "HOLDS FAIL: verilator could not build the bench (log in $build/compile.txt)"
    exit 1
fi

# the bench reads its cases from tests/cases
logs=()
for test in $tests; do
    (cd "$root" && "$build/obj/holds" +test="$test" +period_ns=12) > "$build/$test.log" 2>&1 || true
    logs+=("$build/$test.log")
done
python3 "$root/tests/power/hold_probe.py" --table "${logs[@]}"
