#!/usr/bin/env bash
# place and route on one seed, then the timing and clock checks
source "$(dirname "$0")/common.sh"
need nextpnr-ecp5

"$ROOT/flow/synth.sh"
netlist="$BUILD/synth/$VARIANT/latest/l1calo.json"
lpf="$ROOT/constraints/l1calo.lpf"
clocks="$ROOT/constraints/clocks.csv"
key=$(content_key "pnr $DEVICE seed=$SEED $(nextpnr-ecp5 --version 2>&1)" "$netlist" "$lpf" "$clocks" "$0" \
    "$ROOT/flow/reports.py" "$ROOT/flow/placement.py")

# a run that misses timing still writes its reports and picture, and then fails
pnr_body() {
    local status=0
    nextpnr-ecp5 $DEVICE --json "$netlist" --lpf "$lpf" --placer static --seed "$SEED" \
        --report report.json --textcfg l1calo.config \
        --post-route "$ROOT/flow/placement.py" -l pnr.log -q || status=1
    [ -f report.json ] || return 1
    "$PYTHON" "$ROOT/flow/reports.py" nextpnr report.json | tee utilization.txt || status=1
    "$PYTHON" "$ROOT/flow/reports.py" clocks report.json "$clocks" | tee -a utilization.txt || status=1
    if [ -f placement.csv ]; then
        "$PYTHON" "$ROOT/flow/placement.py" placement.csv placement.png || status=1
    else
        status=1
    fi
    return $status
}

run_stage "$BUILD/pnr/$VARIANT/seed$SEED" "$key" pnr_body
cat "$BUILD/pnr/$VARIANT/seed$SEED/latest/utilization.txt"
