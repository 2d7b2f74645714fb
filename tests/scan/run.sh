#!/usr/bin/env bash
# usage: tests/scan/run.sh [lane LANE_NETLIST | top TOP_NETLIST LANE_NETLIST]
# a netlist may be given as a .v file or as an OpenROAD database (.odb)
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/checks/scan
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
rams=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog
lane_results=$root/build/flow/lane/results/sky130hd/dtof_lane/base
mkdir -p "$build"

level=${1:-lane}
if [ $# -le 1 ]; then
    if [ -f "$lane_results/6_final.v" ]; then
        set -- lane "$lane_results/6_final.v"
    else
        set -- lane "$lane_results/3_place.odb"
    fi
fi

# databases are written out as verilog in the build folder
netlists=()
for file in "${@:2}"; do
    if [[ $file == *.odb ]]; then
        verilog=$build/$(basename "$file" .odb).v
        echo "read_db $file" > "$build/write_verilog.tcl"
        echo "write_verilog $verilog" >> "$build/write_verilog.tcl"
        openroad -no_init -no_splash -threads 1 -exit "$build/write_verilog.tcl" > "$build/write_verilog.log" 2>&1
        file=$verilog
    fi
    netlists+=("$file")
done

flop_cells='sky130_fd_sc_hd__s\?e\?df[a-z]*_[0-9]'
case $level in
    lane)
        design=dtof_lane
        chains=2
        flops=$(grep -c "^ *$flop_cells " "${netlists[0]}" || true)
        ;;
    top)
        design=dtof_top
        chains=10
        top_flops=$(grep -c "^ *$flop_cells " "${netlists[0]}" || true)
        lane_flops=$(grep -c "^ *$flop_cells " "${netlists[1]}" || true)
        flops=$((top_flops + 4 * lane_flops))
        for ram in sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8; do
            sed -e '/^reg \[DATA_WIDTH-1:0\] *mem \[0:RAM_DEPTH-1\];/d' \
                -e 's/^\( *parameter VERBOSE = \)1/\10/' \
                -e '/^ *parameter T_HOLD/a reg [DATA_WIDTH-1:0] mem [0:RAM_DEPTH-1];' \
                "$rams/$ram.v" > "$build/$ram.v"
            netlists+=("$build/$ram.v")
        done
        ;;
    *)
        echo "SCAN FAIL: unknown level $level"
        exit 1
        ;;
esac
echo "$design: ${netlists[*]}"

if ! iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#0 -DDESIGN=$design \
        -s dtof_scan_tb -P dtof_scan_tb.CHAINS=$chains -P dtof_scan_tb.FLOPS=$flops \
        -o "$build/scan_$level.vvp" "$root/tests/scan/dtof_scan_tb.sv" "${netlists[@]}" \
        -l "$cells/primitives.v" -l "$cells/sky130_fd_sc_hd.v" > "$build/compile_$level.log" 2>&1; then
    grep -v 'warning' "$build/compile_$level.log" | head -20 || true
    echo "SCAN FAIL: icarus could not compile the netlist (log in $build/compile_$level.log)"
    exit 1
fi

cd "$build"
vvp -n "scan_$level.vvp" | grep -v 'Writing and reading' | tee "run_$level.log"
grep -q '^SCAN PASS' "run_$level.log"
