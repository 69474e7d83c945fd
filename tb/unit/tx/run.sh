#!/bin/sh
# output formatter and transmit link with the output IO wrapper and the ODDRX2F
# model; frames are decoded from the serial pairs with the reference model's
# tables. usage: run.sh [build directory]; FOUR_STATE=1 adds an Icarus run.
set -eu

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${1:-$root/build/links/tx}
mkdir -p "$build"
export TMPDIR=${TMPDIR:-/tmp}

python3 "$root/tb/unit/rx/codec_table.py" "$build"

rtl="$root/rtl/common/sync_level.sv $root/rtl/common/sync_pulse.sv
     $root/rtl/rx/link_crc16.sv $root/rtl/tx/link_encode_8b10b.sv
     $root/rtl/tx/output_formatter.sv $root/rtl/tx/tx_link.sv"

verilator --lint-only -Wall $rtl --top-module tx_link
verilator --lint-only -Wall $rtl --top-module output_formatter
verilator --lint-only -Wall --timing --timescale 1ps/1ps $root/rtl/tx/tx_link_io.sv \
    $root/tb/primitives/ODDRX2F.v --top-module tx_link_io

verilator --binary --timing -j 2 -O3 --timescale 1ps/1ps -Mdir "$build/link" \
    $rtl $root/rtl/tx/tx_link_io.sv $root/tb/primitives/ODDRX2F.v \
    $root/tb/unit/tx/tb_tx_link.sv \
    --top-module tb_tx_link -o tb_tx_link >"$build/link.log" 2>&1 || { cat "$build/link.log"; exit 1; }
"$build/link/tb_tx_link" +tables="$build" ${SEED:++verilator+seed+$SEED} | tee "$build/link.out"
grep -q "^PASS" "$build/link.out"

if [ "${FOUR_STATE:-0}" = 1 ]; then
    iverilog -g2012 -o "$build/link_icarus.vvp" -s tb_tx_link $rtl $root/rtl/tx/tx_link_io.sv \
        $root/tb/primitives/ODDRX2F.v $root/tb/unit/tx/tb_tx_link.sv
    vvp -n "$build/link_icarus.vvp" +tables="$build" | tee "$build/link_icarus.out"
    grep -q "^PASS" "$build/link_icarus.out"
fi
