#!/bin/sh
# out-of-context synthesis and timing of the formatter and transmit link, for
# exploration only: tx at 200 MHz and core at 125 MHz. usage: ooc.sh [build directory]
set -eu

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${1:-$root/build/links/ooc}
mkdir -p "$build"
export TMPDIR=/tmp

yosys -q -l "$build/tx_synth.log" -p "read_slang \
    $root/rtl/common/sync_level.sv $root/rtl/common/sync_pulse.sv \
    $root/rtl/rx/link_crc16.sv $root/rtl/tx/link_encode_8b10b.sv \
    $root/rtl/tx/output_formatter.sv $root/rtl/tx/tx_link.sv \
    $root/tb/unit/tx/tx_ooc_top.sv --top tx_ooc_top; \
    synth_ecp5 -nowidelut -top tx_ooc_top -json $build/tx_ooc.json; \
    tee -q -o $build/tx_stat.txt stat"

printf 'ctx.addClock("tx_clk", 200)\nctx.addClock("core_clk", 125)\n' > "$build/tx_clocks.py"
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --json "$build/tx_ooc.json" --out-of-context \
    --pre-pack "$build/tx_clocks.py" --placer static --report "$build/tx_report.json" \
    --timing-allow-fail --seed "${SEED:-1}" > "$build/tx_pnr.log" 2>&1

grep -E "LUT4|CCU2C|TRELLIS_FF|DP16KD|PDPW16KD|DPR16X4" "$build/tx_stat.txt"
grep -E "TRELLIS_COMB:|TRELLIS_FF:|TRELLIS_RAMW:|DP16KD:" "$build/tx_pnr.log"
grep "Max frequency" "$build/tx_pnr.log" | tail -2
