#!/bin/sh
# Ethernet unit testbench: lint, build, then one simulation per script.
# usage: run.sh [build directory] [script name ...]; RTL=dir replaces rtl/eth
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${1:-$root/build/eth/unit}
[ $# -gt 0 ] && shift
rtl=${RTL:-$root/rtl/eth}
mkdir -p "$build"
export TMPDIR=${TMPDIR:-/tmp}

sources="$root/rtl/common/sync_level.sv $root/rtl/common/reset_sync.sv $(ls "$rtl"/eth_*.sv)"

verilator --lint-only -Wall $sources --top-module eth_interface >"$build/lint.log" 2>&1 \
    || { cat "$build/lint.log"; echo "0 passed, 1 failed (lint)"; exit 1; }

python3 "$root/tb/unit/eth/make_frames.py" --out "$build/scripts" --cases "$root/tests/cases/protocol" \
    || { echo "0 passed, 1 failed (script generator)"; exit 1; }

verilator --binary --timing -j 2 -O2 --timescale 1ps/1ps --no-sched-zero-delay \
    -Mdir "$build/obj" --top-module tb_eth -o tb_eth $sources "$root/tb/unit/eth/tb_eth.sv" \
    >"$build/build.log" 2>&1 || { cat "$build/build.log"; echo "0 passed, 1 failed (build)"; exit 1; }

# four-state run under Icarus: no unknown control output after the resets
if [ $# -gt 0 ]; then
    scripts="$*"
else
    scripts="four_state $(cat "$build/scripts/scripts.txt")"
fi

passed=0
failed=0
mkdir -p "$build/logs"
for name in $scripts; do
    log="$build/logs/$name.log"
    if [ "$name" = four_state ]; then
        # Icarus warns that always_comb blocks with constant selects are sensitive to whole vectors
        iverilog -g2012 -o "$build/four_state.vvp" -s tb_eth_four_state $sources \
            "$root/tb/unit/eth/tb_eth_four_state.sv" >"$log" 2>&1 \
            && timeout 120 vvp -n "$build/four_state.vvp" +frames="$build/scripts/four_state.frames" >>"$log" 2>&1
    else
        timeout 120 "$build/obj/tb_eth" +script="$build/scripts/$name.script" >"$log" 2>&1
    fi
    if grep -q "^PASS $name\$" "$log"; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
        echo "FAIL $name (see $log)"
        grep -m 5 "^ERROR" "$log"
    fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
