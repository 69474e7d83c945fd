# Out-of-context runs: receive lane, formatter and transmit link

These runs explore size and timing of one `rx_lane`, and of `output_formatter`
with `tx_link`, alone on the LFE5U-85F-8BG756. They use `--out-of-context` and
`--timing-allow-fail`, so they are not sign-off. The receive and transmit clocks
were asked for 200 MHz and the core clock for 125 MHz, against 150 MHz and
93.75 MHz in the design.

```
tb/unit/rx/ooc.sh    # yosys synth_ecp5 -nowidelut, nextpnr-ecp5 --placer static, SEED=1..3
tb/unit/tx/ooc.sh    # the same for tb/unit/tx/tx_ooc_top.sv, formatter and link joined
```

## Results (seeds 1, 2, 3)

| Unit | LUT4 | CCU2C | TRELLIS_COMB | FF | RAM | rx or tx clock (MHz) | core clock (MHz) |
|---|---|---|---|---|---|---|---|
| rx_lane | 558 | 46 | 738 | 429 | 5 DPR16X4 | 194.4, 176.7, 191.5 | 167.7, 180.7, 194.7 |
| output_formatter + tx_link | 666 | 19 | 726 | 422 | 2 DP16KD | 166.0, 171.1, 158.9 | 225.0, 232.0, 246.1 |

```
Info:         TRELLIS_COMB:     738/  83640     0%
Info:         TRELLIS_RAMW:       5/  10455     0%
Warning: Max frequency for clock   'rx_clk': 194.44 MHz (FAIL at 200.00 MHz)
Info: Max frequency for clock 'core_clk': 167.67 MHz (PASS at 125.00 MHz)
Warning: Max frequency for clock   'tx_clk': 158.88 MHz (FAIL at 200.00 MHz)
```

Against the customer's estimates the receive lane is over: 738 TRELLIS_COMB (558
LUT4 and 46 carry cells) against 420 LUTs, so 32 lanes take about 23,600 instead of
13,440. The 8b/10b look-up alone is 117 LUT4, because it must flag exactly the code
groups that the reference model rejects and follow its running disparity after an
invalid group. Counting a carry cell as two LUTs, delay training is about 160, the
framer with its CRC about 170, the gearbox 62 and the elastic buffer with its
handshake about 105. The formatter and transmit link
take 726 of the 3,900 LUTs and 2 of the 4 RAMs estimated for the cluster sort and
output link together.

Neither the receive nor the transmit clock reaches the 200 MHz asked for. Both
exceed the 150 MHz they run at, the receive lane by 18% or more and the transmit
link by only 6% on its worst seed.

## What changed between the first and the last run

The first receive lane decoded both symbols of a word in one cycle with two
decoders, picked the word with a 20-bit 4:1 multiplexer, and decided a whole frame
step in one cycle, with a 32-bit compare written by mistake in the error count.
One decoder now serves both symbols, split into a look-up and a disparity stage
with a register between them. The word register is refilled four bits a cycle, the
framer registers what the next word must be before it comes, and the full flag and
the CRC check are registered. This costs one receive cycle of latency.

The first transmit link read its 64-bit entry from the block RAM output straight
into the encoder, and computed the output disparity with a population count. The
frame buffer now has an output register, the next word's frame position is decided
a word earlier, the disparity comes from the sub-block balance, and the encoder
takes its symbols from registers. The output latency grew by one word.

| Run | rx_lane COMB | rx clock | tx COMB | tx clock |
|---|---|---|---|---|
| first | 770 | 122.9 MHz | 771 | 101.3 MHz |
| last, seed 1 | 738 | 194.4 MHz | 726 | 166.0 MHz |

## Not met or not checked

- 200 MHz out of context is met by neither clock. The transmit link has the least
  margin; splitting its encoder as the decoder was split is the next step.
- 420 LUTs per lane is not met. Sharing one delay-training engine among the 16
  lanes of a side would save about 130 LUTs a lane and is not done.
- The IO wrappers were synthesized alone to check their primitives (one DELAYF, one
  IDDRX2F and one LUT per lane, three ODDRX2F), but they were not placed, because
  their pins belong to the top level. read_slang needs the ECP5 `cells_bb.v` from
  the Yosys data directory in its file list to elaborate them.
- Cross-clock paths were left unconstrained in these runs, so their routed delays
  were not checked.
