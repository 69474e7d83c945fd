#!/bin/sh
# out-of-context synthesis and timing of one receive lane without its training
# (rx_lane_core) and of the training engine that 16 lanes share, for exploration only:
# rx at 200 MHz and core at 125 MHz. usage: ooc.sh [build directory]
set -eu

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${1:-$root/build/links/ooc}
mkdir -p "$build"
export TMPDIR=/tmp

yosys -q -l "$build/rx_synth.log" -p "read_slang \
    $root/rtl/common/sync_level.sv $root/rtl/common/sync_pulse.sv \
    $root/rtl/rx/link_decode_lookup.sv $root/rtl/rx/link_decode_column.sv \
    $root/rtl/rx/link_crc16.sv $root/rtl/rx/rx_gearbox.sv $root/rtl/rx/rx_word_decoder.sv \
    $root/rtl/rx/rx_lane_control.sv $root/rtl/rx/rx_framer.sv $root/rtl/rx/rx_elastic_buffer.sv \
    $root/rtl/rx/rx_lane_core.sv --top rx_lane_core; \
    synth_ecp5 -nowidelut -top rx_lane_core -json $build/rx_lane.json; \
    tee -q -o $build/rx_stat.txt stat"

printf 'ctx.addClock("rx_clk", 200)\nctx.addClock("core_clk", 125)\n' > "$build/rx_clocks.py"
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --json "$build/rx_lane.json" --out-of-context \
    --pre-pack "$build/rx_clocks.py" --placer static --report "$build/rx_report.json" \
    --timing-allow-fail --seed "${SEED:-1}" > "$build/rx_pnr.log" 2>&1

grep -E "LUT4|CCU2C|TRELLIS_FF|DPR16X4" "$build/rx_stat.txt"
grep -E "TRELLIS_COMB:|TRELLIS_FF:|TRELLIS_RAMW:" "$build/rx_pnr.log"
grep "Max frequency" "$build/rx_pnr.log" | tail -2

# training engine of a side, shared by 16 lanes
yosys -q -l "$build/training_synth.log" -p "read_slang $root/rtl/common/sync_level.sv $root/rtl/rx/rx_training_shared.sv \
    --top rx_training_shared -G LANES=16; \
    synth_ecp5 -nowidelut -top rx_training_shared -json $build/rx_training_shared.json; \
    tee -q -o $build/training_stat.txt stat"

printf 'ctx.addClock("clk", 200)\n' > "$build/training_clocks.py"
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --json "$build/rx_training_shared.json" --out-of-context \
    --pre-pack "$build/training_clocks.py" --placer static --report "$build/training_report.json" \
    --timing-allow-fail --seed "${SEED:-1}" > "$build/training_pnr.log" 2>&1

grep -E "LUT4|CCU2C|TRELLIS_FF" "$build/training_stat.txt"
grep -E "TRELLIS_COMB:|TRELLIS_FF:" "$build/training_pnr.log"
grep "Max frequency" "$build/training_pnr.log" | tail -1
