#!/bin/sh
# divider edge check of one training engine, with the lanes' offsets and Hold driven by the
# testbench; each test starts from configuration, since the offset table has no reset.
# usage: divider.sh [build directory]
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${1:-$root/build/links/rx}
mkdir -p "$build"

verilator --binary --timing -j 2 -O3 --timescale 1ps/1ps -Mdir "$build/divider" \
    "$root/rtl/common/sync_level.sv" "$root/rtl/rx/rx_training_shared.sv" "$root/tb/unit/rx/tb_divider_check.sv" \
    --top-module tb_divider_check -o tb_divider_check >"$build/divider.log" 2>&1 \
    || { cat "$build/divider.log"; echo "FAIL: divider check does not build"; exit 1; }
status=0
for test in slip_after_late late_rule_stores_nothing; do
    "$build/divider/tb_divider_check" +test=$test > "$build/divider_$test.out" 2>&1
    grep -E "^(PASS|FAIL)" "$build/divider_$test.out"
    grep -q "^PASS" "$build/divider_$test.out" || status=1
done
exit $status
