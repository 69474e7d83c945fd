#!/bin/sh
# builds and runs the shell unit testbenches; exits non-zero on any failure
set -u
ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
BUILD=${BUILD:-$ROOT/build}/shell/unit
mkdir -p "$BUILD"
RTL="$ROOT/rtl/common/sync_level.sv $ROOT/rtl/common/reset_sync.sv $ROOT/rtl/shell/*.sv"
HERE=$ROOT/tb/unit/shell
failed=0

verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -O2 \
    --top-module tb_channel_map -Mdir "$BUILD/channel_map" \
    $HERE/tb_channel_map.sv $ROOT/rtl/shell/channel_map.sv > "$BUILD/channel_map.build.log" 2>&1 \
    || { echo "FAIL build tb_channel_map (see $BUILD/channel_map.build.log)"; exit 1; }
"$BUILD/channel_map/Vtb_channel_map" > "$BUILD/channel_map.log" 2>&1 || failed=1
grep -E "^(PASS|FAIL)" "$BUILD/channel_map.log" || { echo "FAIL channel_map (no verdict)"; failed=1; }

verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -O2 \
    --top-module tb_shell -Mdir "$BUILD/shell" -I"$HERE" \
    $HERE/shell_tb_pkg.sv $HERE/lane_model.sv $HERE/tb_shell.sv $RTL > "$BUILD/shell.build.log" 2>&1 \
    || { echo "FAIL build tb_shell (see $BUILD/shell.build.log)"; exit 1; }
for test in ${TESTS:-schedule swap hot align relock reset settings timeout errors error_burst map_read collect_training collect_waits_training collect_latest_late release_decrease}; do
    "$BUILD/shell/Vtb_shell" +test=$test > "$BUILD/$test.log" 2>&1 || failed=1
    grep -E "^(PASS|FAIL)" "$BUILD/$test.log" || { echo "FAIL $test (no verdict, see $BUILD/$test.log)"; failed=1; }
done
exit $failed
