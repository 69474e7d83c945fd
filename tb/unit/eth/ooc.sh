#!/bin/sh
# out-of-context synthesis and timing of eth_interface, for exploration only:
# eth_clk and rgmii_rx_clk at FREQ MHz (165 by default, a third above 125 MHz).
# usage: ooc.sh [build directory]
set -eu

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${1:-$root/build/eth/ooc}
freq=${FREQ:-165}
mkdir -p "$build"
export TMPDIR=/tmp

yosys -q -l "$build/synth.log" -p "read_slang \
    $root/rtl/common/sync_level.sv $root/rtl/common/reset_sync.sv $root/rtl/eth/eth_*.sv --top eth_interface; \
    synth_ecp5 -nowidelut -top eth_interface -json $build/eth_interface.json; \
    tee -q -o $build/stat.txt stat"

printf 'ctx.addClock("eth_clk", %s)\nctx.addClock("rgmii_rx_clk", %s)\n' "$freq" "$freq" > "$build/clocks.py"
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --json "$build/eth_interface.json" --out-of-context \
    --pre-pack "$build/clocks.py" --placer static --report "$build/report.json" \
    --timing-allow-fail --seed "${SEED:-1}" > "$build/pnr.log" 2>&1

grep -E "LUT4|CCU2C|TRELLIS_FF|DP16KD|PDPW16KD|TRELLIS_DPR16X4" "$build/stat.txt"
grep -E "TRELLIS_COMB:|TRELLIS_FF:|TRELLIS_RAMW:|DP16KD:" "$build/pnr.log" | tail -4
grep "Max frequency" "$build/pnr.log" | tail -2
