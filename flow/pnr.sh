#!/usr/bin/env bash
# place and route on one seed, then the timing and clock checks
source "$(dirname "$0")/common.sh"
need nextpnr-ecp5 timeout

"$ROOT/flow/synth.sh"
netlist="$BUILD/synth/$VARIANT/latest/l1calo.json"
lpf="$ROOT/constraints/l1calo.lpf"
clocks="$ROOT/constraints/clocks.csv"
crossings="$ROOT/constraints/crossings.csv"
hours=${PNR_HOURS:-4}
threads=${PNR_THREADS:-3}
# PNR_TMDRIV=0 places by wire length only, without timing weights
case "${PNR_TMDRIV:-1}" in
    0) placement=(--no-tmdriv) ;;
    1) placement=() ;;
    *) die "PNR_TMDRIV must be 0 or 1" ;;
esac
key=$(content_key "pnr $DEVICE seed=$SEED hours=$hours threads=$threads placement=${placement[*]} $(nextpnr-ecp5 --version 2>&1)" \
    "$netlist" "$lpf" "$clocks" "$crossings" "$0" \
    "$ROOT/flow/reports.py" "$ROOT/flow/placement.py" "$ROOT/flow/shell_sites.py" "$ROOT/flow/floorplan/hold.py" \
    "$ROOT/flow/floorplan/sdf.py" "$ROOT/flow/floorplan/setup.py")

# the placement is drawn before routing, so a run that fails to route or misses timing still
# leaves its picture, its router progress and its reports, and then fails
pnr_body() {
    local status=0
    local code=0
    timeout "${hours}h" nextpnr-ecp5 $DEVICE --json "$netlist" --lpf "$lpf" --placer static "${placement[@]}" --router router2 --router2-alt-weights \
        --threads "$threads" --seed "$SEED" --report report.json --textcfg l1calo.config --sdf l1calo.sdf \
        --pre-place "$ROOT/flow/shell_sites.py" --pre-route "$ROOT/flow/placement.py" --router2-heatmap congestion -l pnr.log -q || code=$?
    [ "$code" -eq 0 ] || status=1
    if [ -f placement.csv ]; then
        "$PYTHON" "$ROOT/flow/placement.py" placement.csv placement.png || status=1
    else
        echo "flow: no placement was written" >&2
        status=1
    fi
    "$PYTHON" "$ROOT/flow/reports.py" placelog pnr.log | tee utilization.txt || status=1
    if [ -f report.json ]; then
        "$PYTHON" "$ROOT/flow/reports.py" nextpnr report.json 2>&1 | tee -a utilization.txt || status=1
        "$PYTHON" "$ROOT/flow/reports.py" paths report.json 2>&1 | tee -a utilization.txt || status=1
        "$PYTHON" "$ROOT/flow/reports.py" crossings report.json "$clocks" "$crossings" 2>&1 | tee -a utilization.txt || status=1
        "$PYTHON" "$ROOT/flow/reports.py" hold pnr.log "$clocks" 2>&1 | tee -a utilization.txt || status=1
        "$PYTHON" "$ROOT/flow/floorplan/hold.py" l1calo.sdf --clocks clock_nets.csv --timed "$clocks" --strict --out hold.csv \
            2>&1 | tee -a utilization.txt || status=1
        "$PYTHON" "$ROOT/flow/floorplan/setup.py" l1calo.sdf --clocks clock_nets.csv --timed "$clocks" --report report.json \
            --out setup_units.csv --within 15 --top 5 2>&1 | tee -a utilization.txt || status=1
        "$PYTHON" "$ROOT/flow/reports.py" clocks report.json "$clocks" 2>&1 | tee -a utilization.txt || status=1
    else
        if [ "$code" -eq 124 ]; then
            echo "flow: routing did not finish within ${hours} h" | tee -a utilization.txt >&2
        else
            echo "flow: nextpnr stopped with exit code $code before writing its report" | tee -a utilization.txt >&2
        fi
        status=1
    fi
    return $status
}

run_stage "$BUILD/pnr/$VARIANT/seed$SEED" "$key" pnr_body
cat "$BUILD/pnr/$VARIANT/seed$SEED/latest/utilization.txt"
