#!/usr/bin/env bash
# early pin-plan build: every port and clock cell of the plan, routed and packed into a bitstream
source "$(dirname "$0")/common.sh"
need yosys yosys-config nextpnr-ecp5 ecppack

library=$(cell_library)
top_source="$ROOT/rtl/top/pinplan_top.sv"
key=$(content_key "pinplan $DEVICE seed=$SEED $(yosys -V) $(nextpnr-ecp5 --version 2>&1)" "$top_source" "$library" \
    "$ROOT/constraints/pins.csv" "$ROOT/constraints/banks.csv" "$ROOT/constraints/clocks.csv" \
    "$ROOT/constraints/pinplan.py" "$ROOT/constraints/l1calo.lpf" "$ROOT/doc/spec/pins.rst" \
    "$0" "$ROOT/flow/clock_routes.py" "$ROOT/flow/pinplan_check.py")

pinplan_body() {
    "$PYTHON" "$ROOT/constraints/pinplan.py" --lpf l1calo.lpf --rst pins.rst || return 1
    diff -u "$ROOT/constraints/l1calo.lpf" l1calo.lpf || { echo "constraints/l1calo.lpf is stale, run make constraints"; return 1; }
    diff -u "$ROOT/doc/spec/pins.rst" pins.rst || { echo "doc/spec/pins.rst is stale, run make constraints"; return 1; }
    yosys -q -l synth.log -p "
        read_slang $library $top_source --top pinplan_top;
        synth_ecp5 -nowidelut -top pinplan_top -json pinplan.json" >/dev/null || return 1
    "$PYTHON" "$ROOT/constraints/pinplan.py" --netlist pinplan.json --top pinplan_top || return 1
    nextpnr-ecp5 $DEVICE --json pinplan.json --lpf l1calo.lpf --placer static --seed "$SEED" \
        --report report.json --textcfg pinplan.config --post-route "$ROOT/flow/clock_routes.py" -l pnr.log -q || return 1
    ecppack --compress pinplan.config pinplan.bit || return 1
    "$PYTHON" "$ROOT/flow/reports.py" nextpnr report.json | tee summary.txt
    "$PYTHON" "$ROOT/flow/pinplan_check.py" | tee -a summary.txt
    [ "${PIPESTATUS[0]}" -eq 0 ]
}

run_stage "$BUILD/pinplan" "$key" pinplan_body
cat "$BUILD/pinplan/latest/summary.txt"
