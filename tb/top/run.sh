#!/usr/bin/env bash
# run.sh <E|N> <scenario>...; the scenario selftest checks the checker and needs no RTL
set -uo pipefail

cd "$(dirname "${BASH_SOURCE[0]}")/../.."
build=${BUILD:-build}/tb
# continuous integration has the machine to itself
if [ "${CI:-}" = true ]; then
    jobs=${SIM_JOBS:-6}
else
    jobs=${SIM_JOBS:-2}
fi
limit=${SIM_TIMEOUT:-1800}
python=${PYTHON:-python3}
holdoff=500
lock_ns=2000
# the PLL model draws each lock phase from this seed
pll_seed=${PLL_SEED:-1}
# short training dwell, so the sixteen lanes of a side train in well under a millisecond;
# the stimulus sends idle words to the lanes while they train
dwell=${TRAINING_DWELL:-32}

# each generated C++ file is compiled on its own, not in one group per job, so no job is left
# with the slowest group. -O1 halves the compile time of -O2, and the scenarios run as fast.
tb_flags=(--binary --timing -O3 --output-groups 0 -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O1" --timescale 1ns/1ps
          -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY -Wno-MULTIDRIVEN -Wno-TIMESCALEMOD --top-module tb_l1calo)

# build once per set of sources and flags; the body is a subshell, so the lock ends with it
build_binary() (
    local folder=$1
    shift
    local sources=("$@")
    local stamp
    mkdir -p "$folder"

    # a second run of the same variant waits here and then reuses the first one's build
    exec 9> "$folder/build.lock"
    flock 9 || return 1

    stamp=$( (printf '%s\n' "${tb_flags[@]}" "${extra_flags[@]}"; cat "${sources[@]}") | sha256sum | cut -c1-16)
    if [ -x "$folder/obj/tb" ] && [ "$(cat "$folder/stamp" 2>/dev/null)" = "$stamp" ]; then
        return 0
    fi
    rm -rf "$folder/obj"
    echo "building $folder/obj/tb"
    if ! verilator -j "$jobs" "${tb_flags[@]}" "${extra_flags[@]}" --Mdir "$folder/obj" -o tb "${sources[@]}" \
            > "$folder/build.log" 2>&1; then
        grep -E '%Error' "$folder/build.log" | head -20
        return 1
    fi
    echo "$stamp" > "$folder/stamp"
)

summary() {
    local log=$1
    grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -1
}

total_passed=0
total_failed=0
count() {
    local line=$1
    if [ -z "$line" ]; then
        total_failed=$((total_failed + 1))
        return
    fi
    total_passed=$((total_passed + $(echo "$line" | cut -d' ' -f1)))
    total_failed=$((total_failed + $(echo "$line" | cut -d' ' -f3)))
}

# the checker against an ideal output stream and a corrupted one, which must show
# exactly its flipped record bit and its dropped frame
run_selftest() {
    local folder=$build/selftest
    local passed=0
    extra_flags=(-DTB_PLAYBACK -GVARIANT=0 -GTRAINING_DWELL=$dwell)
    if ! build_binary "$folder" tb/top/tb_l1calo.sv; then
        echo "selftest: the testbench does not build"
        selftest_line="0 passed, 2 failed"
        return
    fi
    for kind in clean corrupt; do
        local option=()
        [ $kind = corrupt ] && option=(--corrupt)
        : > "$folder/$kind.log"
        if ! $python tb/top/make_stimulus.py images --playback "${option[@]}" --training-dwell "$dwell" \
                --out "$folder/$kind" \
                > "$folder/$kind.gen" 2>&1; then
            echo "selftest $kind: stimulus failed: $(tail -1 "$folder/$kind.gen")"
            continue
        fi
        timeout "$limit" "$folder/obj/tb" +stimulus="$folder/$kind" > "$folder/$kind.log" 2>&1
        echo "selftest $kind: $(summary "$folder/$kind.log")"
    done
    if grep -qE '^[0-9]+ passed, 0 failed$' "$folder/clean.log"; then
        passed=$((passed + 1))
    else
        echo "selftest: the ideal stream did not pass"
    fi
    if grep -q 'record 0 is' "$folder/corrupt.log" && grep -q ': no frame, the next frame' "$folder/corrupt.log" \
            && grep -qE '^[0-9]+ passed, 2 failed$' "$folder/corrupt.log"; then
        passed=$((passed + 1))
    else
        echo "selftest: the corrupted stream was not caught as one wrong record and one missing frame"
    fi
    selftest_line="$passed passed, $((2 - passed)) failed"
}

variant=${1:?variant E or N}
shift
scenarios=()
selftest_pid=""
for name in "$@"; do
    if [ "$name" = selftest ]; then
        # the self-test needs no RTL, so it runs beside the design build
        mkdir -p "$build/selftest"
        (run_selftest; echo "$selftest_line" > "$build/selftest/result") > "$build/selftest/run.log" 2>&1 &
        selftest_pid=$!
    else
        scenarios+=("$name")
    fi
done

finish_selftest() {
    if [ -n "$selftest_pid" ]; then
        # the wait for the scenarios may have reaped it already; the result file decides
        wait "$selftest_pid" 2>/dev/null
        cat "$build/selftest/run.log"
        local line
        line=$(cat "$build/selftest/result" 2>/dev/null)
        echo "selftest: ${line:-no result}"
        count "$line"
        selftest_pid=""
    fi
}

if [ ${#scenarios[@]} -eq 0 ]; then
    finish_selftest
    echo "$total_passed passed, $total_failed failed"
    [ $total_failed -eq 0 ]
    exit
fi
folder=$build/$variant
mkdir -p "$folder"

# parts the scenarios need; a missing one fails every scenario with "not built"
missing=()
defined() {
    grep -rlqE "^\s*module\s+$1\b" rtl 2>/dev/null
}
instantiated() {
    grep -rqE "^\s*$1\s*(#|[a-z_0-9]+\s*\()" rtl --include='*.sv' 2>/dev/null
}
for part in l1calo_top clock_reset l1calo_shell register_master rx_lane_core rx_training_shared output_formatter tx_link cluster_core; do
    if ! defined "$part"; then
        missing+=("$part")
    elif [ "$part" != l1calo_top ] && ! instantiated "$part"; then
        missing+=("$part (not instantiated)")
    fi
done
if defined l1calo_top && ! grep -q 'LOCK_HOLDOFF_CYCLES' rtl/top/l1calo_top.sv; then
    missing+=("l1calo_top parameter LOCK_HOLDOFF_CYCLES")
fi
if defined l1calo_top && ! grep -q 'TRAINING_DWELL' rtl/top/l1calo_top.sv; then
    missing+=("l1calo_top parameter TRAINING_DWELL")
fi

# hierarchical paths of the register master stub and the reset holds
instance() {
    $python - "$1" "$2" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
match = re.search(r"^\s*" + sys.argv[2] + r"\s*(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?(\w+)\s*\(", text, re.M)
print(match.group(1) if match else "")
PY
}
shell_instance=""
master_instance=""
clocks_instance=""
reset_instance=""
if [ ${#missing[@]} -eq 0 ]; then
    shell_instance=$(instance rtl/top/l1calo_top.sv l1calo_shell)
    master_instance=$(instance "$(grep -rlE '^\s*module\s+l1calo_shell\b' rtl)" register_master)
    clocks_instance=$(instance rtl/top/l1calo_top.sv clock_network)
    reset_instance=$(instance "$(grep -rlE '^\s*module\s+clock_network\b' rtl)" clock_reset)
    [ -n "$shell_instance" ] || missing+=("l1calo_shell instance in l1calo_top")
    grep -qE '^\s*logic\s+\[1:0\]\s+first_pass;' "$(grep -rlE '^\s*module\s+l1calo_shell\b' rtl)" \
        || missing+=("first_pass of both training engines in l1calo_shell")
    [ -n "$master_instance" ] || missing+=("register_master instance in l1calo_shell")
    [ -n "$clocks_instance" ] && [ -n "$reset_instance" ] || missing+=("clock_reset instance under l1calo_top")
    for pll in u_core_pll u_tx_ref_pll; do
        grep -qE "^\s*\)\s*$pll\s*\(" "$(grep -rlE '^\s*module\s+clock_network\b' rtl)" \
            || missing+=("PLL instance $pll in clock_network")
    done
fi

if [ ${#missing[@]} -gt 0 ]; then
    finish_selftest
    for scenario in "${scenarios[@]}"; do
        echo "$scenario ($variant): not built, missing ${missing[*]}"
    done
    echo "$total_passed passed, $((total_failed + ${#scenarios[@]})) failed"
    exit 1
fi

mapfile -t rtl_sources < <(find rtl -name '*.sv' ! -name pinplan_top.sv | sort)
mapfile -t models < <(find tb/primitives -name '*.sv' -o -name '*.v' | sort)
extra_flags=(-GVARIANT=$([ "$variant" = N ] && echo 1 || echo 0) -GLOCK_HOLDOFF_CYCLES=$holdoff
             -GTRAINING_DWELL=$dwell
             "+define+TB_SHELL=dut.$shell_instance"
             "+define+TB_REGISTER_MASTER=dut.$shell_instance.$master_instance"
             "+define+TB_CLOCK_RESET=dut.$clocks_instance.$reset_instance"
             "+define+TB_CORE_PLL=dut.$clocks_instance.u_core_pll"
             "+define+TB_TX_PLL=dut.$clocks_instance.u_tx_ref_pll")
if ! build_binary "$folder" tb/top/tb_l1calo.sv "${models[@]}" "${rtl_sources[@]}"; then
    finish_selftest
    for scenario in "${scenarios[@]}"; do
        echo "$scenario ($variant): not built, the design does not compile with the testbench"
    done
    echo "$total_passed passed, $((total_failed + ${#scenarios[@]})) failed"
    exit 1
fi

run_one() {
    local scenario=$1
    local out=$folder/$scenario
    local started=$SECONDS
    mkdir -p "$out"
    if ! $python tb/top/make_stimulus.py "$scenario" --variant "$variant" --training-dwell "$dwell" --out "$out" \
            > "$out/stimulus.log" 2>&1; then
        echo "FAIL: stimulus: $(tail -1 "$out/stimulus.log")" > "$out/sim.log"
        return
    fi
    timeout "$limit" "$folder/obj/tb" +stimulus="$out" +pll_lock_ns=$lock_ns +pll_seed=$pll_seed > "$out/sim.log" 2>&1
    local status=$?
    if [ $status -eq 124 ]; then
        echo "FAIL: timed out after $limit s" >> "$out/sim.log"
    fi
    echo "$((SECONDS - started))" > "$out/seconds"
}

for scenario in "${scenarios[@]}"; do
    rm -f "$folder/$scenario/sim.log" "$folder/$scenario/seconds"
    while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
        wait -n
    done
    run_one "$scenario" &
done
wait
finish_selftest

# a scenario on the list of known misses that fails is reported and leaves the
# status alone; one that passes must come off the list
known_miss() {
    awk -v n="sim:$1" '$1 == n { $1 = ""; sub(/^ /, ""); print; exit }' tests/known_misses.txt
}

status=$([ $total_failed -eq 0 ] && echo 0 || echo 1)
missed=0
for scenario in "${scenarios[@]}"; do
    log=$folder/$scenario/sim.log
    line=$(summary "$log")
    reason=$(known_miss "$scenario")
    grep -E '^FAIL' "$log" | head -20 | sed "s/^/$scenario: /"
    if [ -z "$line" ]; then
        echo "$scenario ($variant): no result line ($(tail -1 "$log" 2>/dev/null))"
        line="0 passed, 1 failed"
    else
        echo "$scenario ($variant): $line in $(cat "$folder/$scenario/seconds" 2>/dev/null) s"
    fi
    case "$line" in
        *" 0 failed")
            if [ -n "$reason" ]; then
                echo "$scenario ($variant): passes but is listed as a known miss; take it off tests/known_misses.txt"
                status=1
            fi
            count "$line" ;;
        *)
            if [ -n "$reason" ]; then
                echo "$scenario ($variant): failed, a listed known miss: $reason"
                missed=$((missed + 1))
            else
                status=1
                count "$line"
            fi ;;
    esac
done
[ $missed -eq 0 ] || echo "$missed scenarios failed as listed known misses; their checks are left out of the count below"
echo "$total_passed passed, $total_failed failed"
exit $status
