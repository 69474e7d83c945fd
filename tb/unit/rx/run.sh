#!/bin/sh
# receive lane unit tests: codec against the reference model, then two lanes
# sharing one training engine, and one lane alone on an engine, each with its IO
# wrapper and the primitive models. usage: run.sh [build directory]
# SEED=n varies the phase, bit offset and data; FOUR_STATE=1 adds Icarus runs.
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
     $root/rtl/rx/rx_lane_control.sv $root/rtl/rx/rx_framer.sv
     $root/rtl/rx/rx_elastic_buffer.sv $root/rtl/rx/rx_lane_core.sv
     $root/rtl/rx/rx_training_shared.sv"
io="$root/rtl/rx/rx_lane_io.sv $root/tb/primitives/DELAYF.v $root/tb/primitives/IDDRX2F.v"

verilator --lint-only -Wall $rtl --top-module rx_lane_core
verilator --lint-only -Wall -GLANES=16 $root/rtl/common/sync_level.sv $root/rtl/rx/rx_training_shared.sv --top-module rx_training_shared
verilator --lint-only -Wall --timing --timescale 1ps/1ps $io --top-module rx_lane_io

verilator --binary --timing -j 2 -Mdir "$build/codec" \
    $root/rtl/rx/link_decode_lookup.sv $root/rtl/rx/link_decode_column.sv \
    $root/rtl/tx/link_encode_8b10b.sv \
    $root/rtl/rx/link_crc16.sv $root/tb/unit/rx/tb_codec.sv \
    --top-module tb_codec -o tb_codec >"$build/codec.log" 2>&1 || { cat "$build/codec.log"; exit 1; }
"$build/codec/tb_codec" +tables="$build" | tee "$build/codec.out"
grep -q "^PASS" "$build/codec.out"

# two lanes sharing an engine (lane), and one lane on an engine with LANES = 1 (single)
for build_kind in lane single; do
    define=
    [ "$build_kind" = single ] && define=+define+SINGLE_LANE
    verilator --binary --timing -j 2 -O3 --timescale 1ps/1ps -Mdir "$build/$build_kind" $define \
        $rtl $io $root/tb/unit/rx/tb_rx_lane.sv \
        --top-module tb_rx_lane -o tb_rx_lane >"$build/$build_kind.log" 2>&1 \
        || { cat "$build/$build_kind.log"; exit 1; }
    "$build/$build_kind/tb_rx_lane" +tables="$build" ${SEED:++verilator+seed+$SEED} | tee "$build/$build_kind.out"
    grep -q "^PASS" "$build/$build_kind.out"
done

# four-state runs of the same testbench
if [ "${FOUR_STATE:-0}" = 1 ]; then
    for build_kind in lane single; do
        define=
        [ "$build_kind" = single ] && define=-DSINGLE_LANE
        iverilog -g2012 $define -o "$build/${build_kind}_icarus.vvp" -s tb_rx_lane $rtl $io \
            $root/tb/unit/rx/tb_rx_lane.sv
        vvp -n "$build/${build_kind}_icarus.vvp" +tables="$build" | tee "$build/${build_kind}_icarus.out"
        grep -q "^PASS" "$build/${build_kind}_icarus.out"
    done
fi
