#!/usr/bin/env bash
# usage: tests/review/run.sh [SEEDS] [CYCLES]   (RTL_DIR=... for another working copy of rtl/)
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=${RTL_DIR:-$root/rtl}
release=${RELEASE_COMMIT:-75fd366}
seeds=${1:-6}
cycles=${2:-300000}
build=$root/build/checks/review
rams=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog
rm -rf "$build"
mkdir -p "$build/release"

# release rtl with renamed modules, as the port comparison builds it
if ! git -C "$root" ls-tree -r --name-only "$release" rtl > "$build/release_files.txt"; then
    echo "REVIEW FAIL: the release commit $release cannot be read"
    exit 1
fi
while read -r path; do
    git -C "$root" show "$release:$path" > "$build/release/$(basename "$path")"
done < "$build/release_files.txt"
modules=$(sed -n 's/^module \([A-Za-z_0-9]*\).*/\1/p' "$build"/release/*.sv | sort -u)
if [ -z "$modules" ]; then
    echo "REVIEW FAIL: no module found in the release rtl"
    exit 1
fi
for module in $modules; do
    sed -i "s/\b$module\b/release_$module/g" "$build"/release/*.sv
done

# zero start with the port comparison and its gate checks, and a random
# start, in which each copy draws its own registers and SRAM words
build_one() {
    local name=$1 initial=$2
    shift 2
    if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
            -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= \
            --x-initial "$initial" --x-assign "$initial" -j 2 --top-module random_tb \
            --Mdir "$build/$name" -o "$name" \
            "$rams/sky130_sram_1kbyte_1rw1r_32x256_8.v" "$rams/sky130_sram_2kbyte_1rw1r_32x512_8.v" \
            "$root/tests/ports/clock_gate_cell.sv" \
            "$rtl"/common/*.sv "$rtl"/lane/*.sv "$rtl"/top/*.sv "$build"/release/*.sv \
            "$@" "$root/tests/review/random_tb.sv" > "$build/$name.compile.log" 2>&1; then
        tail -20 "$build/$name.compile.log"
        echo "REVIEW FAIL: verilator could not build the $name copies (log in $build/$name.compile.log)"
        exit 1
    fi
}
build_one zero 0 "$root/tests/ports/ports_compare.sv" "$root/tests/ports/gate_checks.sv"
build_one start unique "$root/tests/review/start_compare.sv"

failed=0
for seed in $(seq 1 "$seeds"); do
    for run in zero.0 zero.40 zero.400 start.40 start.400; do
        binary=${run%.*}
        resets=${run#*.}
        log=$build/$run.seed$seed.log
        timeout 900 "$build/$binary/$binary" +verilator+rand+reset+2 +verilator+seed+$seed +seed=$seed \
            +cycles=$cycles +reset_per_million=$resets +test=$run.seed$seed 2>&1 \
            | grep -vE '^ *[0-9]+ (Reading|Writing) ' > "$log" || true
        grep -E '^(ports|gate|start):' "$log" | head -3 || true
        grep -E '^REVIEW seed' "$log" || true
        line=$(grep -E '^(PORTS|START) (PASS|FAIL)' "$log" || echo "REVIEW FAIL $run.seed$seed: no result (log in $log)")
        echo "$line"
        case $line in
            *" PASS "*) ;;
            *) failed=1 ;;
        esac
    done
done

if [ $failed -eq 0 ]; then
    echo "REVIEW PASS"
else
    echo "REVIEW FAIL"
    exit 1
fi
