#!/usr/bin/env bash
# packing only: shows that the netlist fits the device and the pin plan
source "$(dirname "$0")/common.sh"
need nextpnr-ecp5

"$ROOT/flow/synth.sh"
netlist="$BUILD/synth/$VARIANT/latest/l1calo.json"
lpf="$ROOT/constraints/l1calo.lpf"
key=$(content_key "pack $DEVICE $(nextpnr-ecp5 --version 2>&1)" "$netlist" "$lpf" "$0" "$ROOT/flow/reports.py")

pack_body() {
    nextpnr-ecp5 $DEVICE --json "$netlist" --lpf "$lpf" --pack-only -l pack.log -q || return 1
    "$PYTHON" "$ROOT/flow/reports.py" packlog pack.log | tee utilization.txt
}

run_stage "$BUILD/pack/$VARIANT" "$key" pack_body
cat "$BUILD/pack/$VARIANT/latest/utilization.txt"
