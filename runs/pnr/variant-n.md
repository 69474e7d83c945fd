# Variant N, full place and route

Variant N routes on all four seeds at `e4a4ec7`, with the shell placed freely
because the shell lock does not exist yet, and misses timing on six of its
seven timed clocks. Hold is met on every timed clock of every seed. The
placement picture (`variant-n-placement.png`) is that of seed 1, the committed
seed, at `e4a4ec7`. The runs of `9e69175` and the earlier single run at
`c4c657b` follow below.

## Four seeds at `e4a4ec7`

```
PNR_THREADS=2 PNR_HOURS=2 make pnr VARIANT=N SEED=1   # and SEED=2, 3, 4, side by side with the four variant E runs
```

The netlist adds to that of `9e69175` the receive divider edge check (a
reset-less table of word offsets per side and the slip of the receive
CLKDIVF), the unchecked run of the supervisor, the epoch move with the
transmit restart, and stored arrivals without a reset. Synthesis gave 56,553
LUT4 (carry halves counted, +733) and 55,186 flip-flops (+267), 114 block RAMs
and 43 multipliers; after packing 59,367 of 83,640 logic cells (71 %). Router2
took 358 to 735 iterations, 33 to 46 minutes a seed. The figures are
nextpnr's routed maximum frequencies in MHz:

| Seed | `core_clk` | `rx_left_clk` | `rx_right_clk` | `tx_clk` | `eth_clk` | `rgmii_rx_clk` | reference |
|---|---|---|---|---|---|---|---|
| 1 | 71.40 | 115.43 | 117.10 | 133.71 | 114.01 | 241.66 | 171.67 |
| 2 | 66.29 | 116.01 | 122.87 | 130.43 | 112.22 | 222.02 | 195.50 |
| 3 | 69.70 | 113.48 | 122.44 | 128.06 | 107.41 | 245.28 | 176.18 |
| 4 | 69.18 | 110.63 | 118.20 | 126.81 | 109.91 | 178.22 | 175.96 |
| Required | 93.75 | 150 | 150 | 150 | 125 | 125 | 250 |

Against `9e69175` the core clock is within the spread of the seeds (66.3 to
71.4 against 66.7 to 73.6 MHz) and the reference domain is faster (171.7 to
195.5 against 132.6 to 158.0 MHz), still far from 250 MHz; its worst path on
seed 2 again runs inside the lock phase check from a side mark register to the
grid count (5.12 ns, 4.00 ns of it routing). The receive clocks' worst paths
on seed 2 are the lock phase check's side grids (`marks` to `set_origin`,
8.1 and 8.6 ns), and the core clock's the readout builder (15.09 ns,
`committed` to `member`). Every seed fails, as the flow must, on its clock
checks.

Hold on the routed delays (`hold.py --timed`) has a result for each of the
seven timed clocks on every seed and no violation, the worst slack 0.359 ns.
The crossing check finds 20 pairs of clocks on each seed; seeds 2 to 4 have
every pair within its bound, and seed 1 has one over:

```
  eth_clk                  tx_clk                     6.94   6.26   6.67   -0.27  period of tx_clk; eth_reset_TRELLIS_FF_Q -> u_shell.u_shell_core.u_tx_settings_reset.stages_TRELLIS_FF_Q
reports: error: 1 of 20 clock crossings exceed their bound: eth_clk -> tx_clk 6.94 ns against 6.67 ns
```

The path is the asynchronous assertion of the eth-domain reset into the
`reset_sync` of the transmit settings, as on seed 1 of `9e69175` (then into the
right receive monitor's, 6.71 ns). The new crossings of the receive slip
(request and done levels between each receive domain and eth) fall in the
existing pairs and are within the receiving periods. `ALIGNWD` into the receive
edge clocks is not timed by nextpnr. No ECO script or patch exists; every
figure comes from `make pnr`.

## Four seeds at `9e69175`

```
PNR_THREADS=2 PNR_HOURS=2 make pnr VARIANT=N SEED=1   # and SEED=2, 3, 4, side by side with the four variant E runs
```

The netlist has the lock phase check taken from every lane, the settings kept
through core and transmit resets, the first-training hold of the collection,
the frame of an image dropped by a lower release point and the strict pair
count. Synthesis gave 55,820 LUT4 (carry halves counted) and 54,919
flip-flops, 114 block RAMs and 43 multipliers; after packing 58,634 of 83,640
logic cells (70 %). Router2 took 702 to 891 iterations. The figures are
nextpnr's routed maximum frequencies in MHz:

| Seed | `core_clk` | `rx_left_clk` | `rx_right_clk` | `tx_clk` | `eth_clk` | `rgmii_rx_clk` | reference |
|---|---|---|---|---|---|---|---|
| 1 | 69.19 | 111.20 | 127.24 | 132.38 | 114.89 | 208.77 | 139.10 |
| 2 | 67.07 | 119.99 | 118.89 | 126.39 | 116.21 | 218.87 | 132.64 |
| 3 | 66.68 | 110.84 | 117.08 | 129.72 | 113.80 | 199.44 | 157.95 |
| 4 | 73.62 | 119.88 | 112.08 | 132.52 | 116.28 | 223.96 | 140.69 |
| Required | 93.75 | 150 | 150 | 150 | 125 | 125 | 250 |

The reference domain is timed for the first time in these runs, and the lock
phase check taken from every lane misses it by far: its worst path on seed 1
runs from a side mark register to the grid count (7.19 ns, 6.07 ns of it
routing), although the same unit reaches 270 MHz out of context
(`runs/ooc/lock_phase_check.md`). The core clock's worst path is again the
readout builder (14.45 ns, `array` to `member`). Every seed fails, as the flow
must, on its clock checks. Hold on the routed delays (`hold.py --timed`) has a
result for each of the seven timed clocks on every seed and no violation, the
worst slack 0.317 ns (seed 2, `eth_clk`).

The crossing check compares the worst routed path of each pair of clocks with
the receiving clock's period. On seed 1 one of 20 pairs is over:

```
  eth_clk   rx_right_clk   6.71   6.02   6.67   -0.04  period of rx_right_clk; eth_reset -> u_rx_right_monitor_reset.stages
  eth_clk   rgmii_rx_clk   6.52   5.84   8.00   +1.48  period of rgmii_rx_clk; eth_reset -> u_rgmii_monitor_reset.stages
  eth_clk   tx_clk         5.74   5.06   6.67   +0.93  period of tx_clk; eth_reset -> u_tx_settings_reset.stages
  core_clk  eth_clk        6.01   4.89   8.00   +1.99  period of eth_clk; readout slot_count -> eth payload_length
```

The pair over its bound is the eth reset into a `reset_sync` of the right
receive clock's monitor, whose release the synchronizer itself retimes; the
flow bounds it by one period all the same, so the run fails there too.

## One seed at `c4c657b`

```
make pnr VARIANT=N SEED=1        # at c4c657b, three threads, beside other place-and-route runs
```

The netlist is that of `c4c657b`: the variant N core as first built, before the
registered sort insertion and claim rank of `0241667` and the sort lists of
three pairs of `951bb6e`, with the readout builder. Synthesis gave 51,491 LUT4
and 51,642 flip-flops. Router2 needed 1,149 iterations, of which the last 570
or so worked on one or two overused wires. Utilization after packing:

```
  TRELLIS_COMB       54185 /   83640
  TRELLIS_FF         51642 /   83640
  DP16KD               114 /     208
  MULT18X18D            41 /     156
```

### Result

| Seed | `core_clk` | `rx_left_clk` | `rx_right_clk` | `tx_clk` | `eth_clk` | `rgmii_rx_clk` |
|---|---|---|---|---|---|---|
| 1 | 71.23 | 115.94 | 124.60 | 139.65 | 116.18 | 278.40 |
| Required | 93.75 | 150 | 150 | 150 | 125 | 125 |

All figures in MHz, nextpnr's routed maximum frequencies. The run fails, as
the flow must, on its clock checks. Hold was checked on the routed delays and
has no violation among the results kept below. At this commit the check did not
fail on a timed clock without a result, and the record does not show whether
the other clocks had one:

```
hold: u_clocks.u_core_dcc/CLKO worst   0.359 ns, 0 violations in 88411 endpoints
hold: u_clocks.u_eth_dcc/CLKO  worst   0.359 ns, 0 violations in 7454 endpoints
```

Worst path of each clock (`reports.py paths`, ns, of it routing):

```
  core_clk     14.04   8.82  u_readout_builder.committed -> u_readout_builder.member (enable)
  rx_left_clk   8.62   7.94  rx_left_reset -> g_lane[15].u_lane.u_gearbox.symbol_strobe
  rx_right_clk  8.03   6.19  g_lane[27].u_lane.u_decoder.byte1 -> g_lane[27].u_lane.u_framer.crc_check
  tx_clk        7.16   5.15  u_tx_link.first_positive_rd_a -> u_tx_link.first_negative_rd_b
  eth_clk       8.61   6.77  u_eth.u_tx.ahead -> u_eth.u_tx.header_byte
```

The core clock is set by the readout builder, new in this netlist, whose
committed count reaches the enables of the member registers through several
LUT levels and across its region. The left receive clock is set by the single
register of the side's receive reset, which reaches every lane, as the eth
reset did before it had a synchronizer per block. Neither path is in the
variant N core. The core's own paths were not listed, because the report keeps
only the worst path of each clock.

## Not run

A run with the shell bound to a lock from variant E (the lock does not exist).
