#!/usr/bin/env bash
# usage: tests/buffer/run.sh
# Proves the top's credit buffer equal to a four-entry shift queue at each
# width the top uses, by property-directed reachability (abc pdr), which
# either proves the miter's assertions for all time or gives a trace.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=${RTL_DIR:-$root/rtl}
build=$root/build/checks/buffer
rm -rf "$build"
mkdir -p "$build"

status=0
for width in 11 15 34; do
    cat > "$build/width$width.sby" <<SBY
[options]
mode prove

[engines]
abc pdr

[script]
read -formal -sv shift_queue.sv top_credit_buffer.sv buffer_miter.sv
chparam -set WIDTH $width buffer_miter
prep -top buffer_miter
setundef -undriven -anyseq

[files]
$root/tests/buffer/shift_queue.sv
$rtl/top/top_credit_buffer.sv
$root/tests/buffer/buffer_miter.sv
SBY
    if (cd "$build" && timeout 900 sby -f "width$width.sby" > "width$width.log" 2>&1); then
        result=$(cat "$build/width$width/status" 2>/dev/null || echo missing)
    else
        result=$(cat "$build/width$width/status" 2>/dev/null || echo "error")
    fi
    echo "width $width: $result"
    case $result in
        PASS*) ;;
        *) status=1; tail -n 20 "$build/width$width.log" ;;
    esac
done

if [ $status -eq 0 ]; then
    echo "BUFFER PASS"
else
    echo "BUFFER FAIL"
fi
exit $status
