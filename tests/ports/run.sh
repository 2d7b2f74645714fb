#!/usr/bin/env bash
# usage: tests/ports/run.sh   (RTL_DIR=... for another working copy of rtl/)
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=${RTL_DIR:-$root/rtl}
release=${RELEASE_COMMIT:-75fd366}
build=$root/build/checks/ports
rams=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog
rm -rf "$build"
mkdir -p "$build/release"

# release rtl, with every module renamed so that both copies share one build
if ! git -C "$root" ls-tree -r --name-only "$release" rtl > "$build/release_files.txt"; then
    echo "PORTS FAIL: the release commit $release cannot be read"
    exit 1
fi
while read -r path; do
    git -C "$root" show "$release:$path" > "$build/release/$(basename "$path")"
done < "$build/release_files.txt"

modules=$(sed -n 's/^module \([A-Za-z_0-9]*\).*/\1/p' "$build"/release/*.sv | sort -u)
if [ -z "$modules" ]; then
    echo "PORTS FAIL: no module found in the release rtl"
    exit 1
fi
for module in $modules; do
    sed -i "s/\b$module\b/release_$module/g" "$build"/release/*.sv
done

# same runs as the bench's
tests=$(python3 -c 'import json, sys; print(" ".join(a.split("=", 1)[1] for a in json.load(open(sys.argv[1]))["bench"]["plusargs"]))' \
        "$root/design.json")

# both copies start from all-zero registers, so a difference can only come
# from their logic
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
        -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= \
        --x-initial 0 --x-assign 0 -j 3 --top-module dtof_tb --Mdir "$build/obj" -o ports \
        "$rams/sky130_sram_1kbyte_1rw1r_32x256_8.v" "$rams/sky130_sram_2kbyte_1rw1r_32x512_8.v" \
        "$root/tests/ports/clock_gate_cell.sv" \
        "$rtl"/common/*.sv "$rtl"/lane/*.sv "$rtl"/top/*.sv "$build"/release/*.sv \
        "$root/tests/ports/ports_compare.sv" "$root/tests/ports/gate_checks.sv" "$root/tb/dtof_tb.sv" > "$build/compile.log" 2>&1; then
    tail -20 "$build/compile.log"
    echo "PORTS FAIL: verilator could not build the two copies (log in $build/compile.log)"
    exit 1
fi

failed=0
cd "$root"
for test in $tests; do
    log=$build/$test.log
    timeout 300 "$build/obj/ports" +verilator+seed+1 +test="$test" +period_ns=12 > "$log" 2>&1 || true
    line=$(grep -E '^PORTS (PASS|FAIL)' "$log" || echo "PORTS FAIL $test: no result (log in $log)")
    grep -E '^(ports|gate):' "$log" | head -3 || true
    echo "$line"
    case $line in
        "PORTS PASS"*) ;;
        *) failed=1 ;;
    esac
done

if [ $failed -eq 0 ]; then
    echo "PORTS PASS"
else
    echo "PORTS FAIL"
    exit 1
fi
