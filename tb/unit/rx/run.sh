#!/bin/sh
# receive lane unit tests: codec against the reference model, then one lane
# with its IO wrapper and the primitive models. usage: run.sh [build directory]
# SEED=n varies the phase, bit offset and data; FOUR_STATE=1 adds an Icarus run.
set -eu

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${1:-$root/build/links/rx}
mkdir -p "$build"
export TMPDIR=${TMPDIR:-/tmp}

python3 "$root/tb/unit/rx/codec_table.py" "$build"

rtl="$root/rtl/common/sync_level.sv $root/rtl/common/sync_pulse.sv
     $root/rtl/rx/link_decode_lookup.sv $root/rtl/rx/link_decode_column.sv
     $root/rtl/rx/link_crc16.sv
     $root/rtl/rx/rx_gearbox.sv $root/rtl/rx/rx_word_decoder.sv
     $root/rtl/rx/rx_training.sv $root/rtl/rx/rx_framer.sv
     $root/rtl/rx/rx_elastic_buffer.sv $root/rtl/rx/rx_lane.sv"

verilator --lint-only -Wall $rtl --top-module rx_lane
verilator --lint-only -Wall --timing --timescale 1ps/1ps $root/rtl/rx/rx_lane_io.sv \
    $root/tb/primitives/DELAYF.v $root/tb/primitives/IDDRX2F.v --top-module rx_lane_io

verilator --binary --timing -j 2 -Mdir "$build/codec" \
    $root/rtl/rx/link_decode_lookup.sv $root/rtl/rx/link_decode_column.sv \
    $root/rtl/tx/link_encode_8b10b.sv \
    $root/rtl/rx/link_crc16.sv $root/tb/unit/rx/tb_codec.sv \
    --top-module tb_codec -o tb_codec >"$build/codec.log" 2>&1 || { cat "$build/codec.log"; exit 1; }
"$build/codec/tb_codec" +tables="$build" | tee "$build/codec.out"
grep -q "^PASS" "$build/codec.out"

verilator --binary --timing -j 2 -O3 --timescale 1ps/1ps -Mdir "$build/lane" \
    $rtl $root/rtl/rx/rx_lane_io.sv \
    $root/tb/primitives/DELAYF.v $root/tb/primitives/IDDRX2F.v \
    $root/tb/unit/rx/tb_rx_lane.sv \
    --top-module tb_rx_lane -o tb_rx_lane >"$build/lane.log" 2>&1 || { cat "$build/lane.log"; exit 1; }
"$build/lane/tb_rx_lane" +tables="$build" ${SEED:++verilator+seed+$SEED} | tee "$build/lane.out"
grep -q "^PASS" "$build/lane.out"

# four-state run of the same testbench, about a minute
if [ "${FOUR_STATE:-0}" = 1 ]; then
    iverilog -g2012 -o "$build/lane_icarus.vvp" -s tb_rx_lane $rtl $root/rtl/rx/rx_lane_io.sv \
        $root/tb/primitives/DELAYF.v $root/tb/primitives/IDDRX2F.v $root/tb/unit/rx/tb_rx_lane.sv
    vvp -n "$build/lane_icarus.vvp" +tables="$build" | tee "$build/lane_icarus.out"
    grep -q "^PASS" "$build/lane_icarus.out"
fi
