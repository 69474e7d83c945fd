#!/bin/sh
# runs the testbench on broken copies of the register engine and exits non-zero
# unless every copy fails. usage: broken.sh [build directory]
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${1:-$root/build/eth/broken}
status=0

# name, line in eth_register_engine.sv, its replacement, scripts that must fail
check() {
    name=$1 original=$2 replacement=$3
    shift 3
    copy="$build/$name/rtl"
    rm -rf "$build/$name"
    mkdir -p "$copy"
    cp "$root"/rtl/eth/eth_*.sv "$copy/"
    ORIGINAL=$original REPLACEMENT=$replacement python3 - "$copy/eth_register_engine.sv" <<'PYTHON' || { echo "FAIL $name: the change does not apply"; status=1; return; }
import os, sys
path = sys.argv[1]
text = open(path).read()
original, replacement = os.environ["ORIGINAL"], os.environ["REPLACEMENT"]
if text.count(original) != 1:
    sys.exit(1)
open(path, "w").write(text.replace(original, replacement))
PYTHON
    if RTL="$copy" sh "$root/tb/unit/eth/run.sh" "$build/$name/unit" "$@" >"$build/$name/run.log" 2>&1; then
        echo "FAIL $name: the testbench passes the broken copy"
        status=1
    else
        echo "caught $name: $(tail -1 "$build/$name/run.log")"
        grep "^FAIL" "$build/$name/run.log" | head -3
    fi
}

# decode allowed in the completion cycle, reading the tables before completion writes them
check hold_ends_at_completion \
    "assign decode_now = state == IDLE && waiting != 2'd0;" \
    "assign decode_now = (state == IDLE || (state == RESPOND && response_take)) && waiting != 2'd0;" \
    duplicate_at_completion_d050 duplicate_at_completion_d051 duplicate_at_completion_d052 \
    duplicate_at_completion_d053 duplicate_at_completion_d054

# the expected number cleared by the eth reset
check reset_clears_expected \
    "        if (state == RESPOND && response_take && binds)" \
    "        if (reset) expected_number <= '0; else if (state == RESPOND && response_take && binds)" \
    reset_keeps_expected eth_reset_lockout

# the expected number without its configuration value, unknown in a four-state run
check expected_without_initial_value \
    "    initial expected_number = '0;" \
    "" \
    four_state

exit $status
