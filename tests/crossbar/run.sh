#!/usr/bin/env bash
# usage: tests/crossbar/run.sh
# Proves the top's crossbar equal to its reference by property-directed
# reachability (abc pdr), which either proves the miter's assertions for all
# time or gives a trace.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=${RTL_DIR:-$root/rtl}
build=$root/build/checks/crossbar
rm -rf "$build"
mkdir -p "$build"

cat > "$build/crossbar.sby" <<SBY
[options]
mode prove

[engines]
abc pdr

[script]
read -formal -sv top_credit_buffer.sv top_round_robin.sv top_crossbar.sv
read -formal -sv arbiter_reference.sv crossbar_reference.sv crossbar_miter.sv
prep -top crossbar_miter
# registers without a reset start at zero on both sides, so that data the
# arbitration never touches, such as the exponents, starts equal
zinit -all
# selects by a computed index leave x for indices that are out of range;
# they become free values, which only widens what the proof covers
flatten
techmap
setundef -anyseq

[files]
$rtl/top/top_credit_buffer.sv
$rtl/top/top_round_robin.sv
$rtl/top/top_crossbar.sv
$root/tests/crossbar/arbiter_reference.sv
$root/tests/crossbar/crossbar_reference.sv
$root/tests/crossbar/crossbar_miter.sv
SBY

(cd "$build" && timeout 1800 sby -f crossbar.sby > crossbar.log 2>&1) || true
result=$(cat "$build/crossbar/status" 2>/dev/null || echo "no status")
echo "crossbar: $result"
case $result in
    PASS*) echo "CROSSBAR PASS" ;;
    *) tail -n 20 "$build/crossbar.log"; echo "CROSSBAR FAIL"; exit 1 ;;
esac
