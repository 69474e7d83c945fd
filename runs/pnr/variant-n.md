# Variant N, full place and route

Variant N routes on all four seeds at `6bb7057`, with the shell placed freely
because the shell lock does not exist yet, and misses timing on six of its
seven timed clocks. Hold is met on every timed clock of every seed, and every
clock crossing is within its bound. The placement picture
(`variant-n-placement.png`) is that of seed 1, the committed seed, at
`6bb7057`. The runs of `e4a4ec7`, `9e69175` and the earlier single run at
`c4c657b` follow below.

## Four seeds at `6bb7057`

```
PNR_THREADS=2 PNR_HOURS=2 make pnr VARIANT=N SEED=1   # and SEED=2, 3, 4, side by side with the four variant E runs
```

The netlist adds to that of `e4a4ec7` the collection's wait for the first
training pass and the pass's alignment wait, the registered compares of the
divider edge check, the launch match of the epoch control computed before the
launch decision, the readout builder's table of first columns, one `granting`
register kept in each claim arbiter, and the Ethernet header table read in two
registered steps with the echo load and grant state registered. Synthesis gave
56,679 LUT4 (carry halves counted, +126 against `e4a4ec7`) and 55,852
flip-flops (+666), 114 block RAMs and 43 multipliers; after packing 59,483 of
83,640 logic cells (71.1 %). Router2 took 1,178 to 1,458 iterations, about 1.6
hours a seed, against 358 to 735 at `e4a4ec7`. The figures are nextpnr's routed
maximum frequencies in MHz:

| Seed | `core_clk` | `rx_left_clk` | `rx_right_clk` | `tx_clk` | `eth_clk` | `rgmii_rx_clk` | reference |
|---|---|---|---|---|---|---|---|
| 1 | 72.78 | 105.29 | 119.92 | 121.71 | 115.41 | 206.53 | 167.17 |
| 2 | 76.03 | 112.59 | 123.78 | 116.90 | 109.03 | 200.36 | 138.60 |
| 3 | 80.24 | 114.05 | 120.47 | 119.77 | 114.84 | 212.77 | 153.92 |
| 4 | 77.36 | 126.44 | 124.73 | 104.98 | 118.43 | 203.87 | 174.52 |
| `9e69175` | 66.68 to 73.62 | 110.84 to 119.99 | 112.08 to 127.24 | 126.39 to 132.52 | 113.80 to 116.28 | 199.44 to 223.96 | 132.64 to 157.95 |
| Required | 93.75 | 150 | 150 | 150 | 125 | 125 | 250 |

Each worst path is the same in the per-unit report (`flow/floorplan/setup.py`)
as in nextpnr's report, to the picosecond, on all seven clocks of every seed.
Per seed against `9e69175` (seeds 3 and 4 compared unit by unit, `setup.py
--compare`, seeds 1 and 2 by their recorded figures):

- `core_clk` is higher on every seed (72.8 to 80.2 against 66.7 to 73.6 MHz).
  The readout builder's path from the cluster list into `start_member`
  (14.46 ns on seed 4 at `e4a4ec7`), the launch match (14.00 ns on seed 1) and
  the merged `granting` register are gone from the top. The worst path on
  seeds 1 to 3 is now the epoch move's scan of the earliest stored arrival,
  `u_lane_monitor.scan_lane` into `u_epoch_control.round_earliest` (12.46 to
  13.74 ns, 8.9 to 10.1 ns of it routing), logic added with the epoch move at
  `e4a4ec7`. On seed 4 it is a builder path of the core.
- `tx_clk` is lower on every seed (105.0 to 121.7 against 126.4 to 132.5 MHz).
  The worst path on every seed runs inside one 8b/10b encoder of the transmit
  link (`u_second_negative_a`, 10 to 11 LUT levels) and lost 0.5 to 1.5 ns of
  routing against `e4a4ec7` (5.69 ns of routing on seed 4 there, 7.15 ns now).
  No change of this netlist touches that logic, and the encoder's own LUT
  chain has been the transmit clock's worst path since `c4c657b`. The fall is
  in its placement, which moved with the added Ethernet, receive and core
  registers; which of them moved it was not isolated. Four variant N runs of
  the netlist without the Ethernet changes (`01557f6`) were started for that
  and had not finished routing when the session's runs ended, so they give no
  figure.
- `eth_clk` is lower on seed 2 (109.03 against 116.21 MHz) and higher on the
  others. The worst path of seeds 2 and 3 is the
  Ethernet parser's frame decision (`echo_write` into `request_commit`,
  9.17 ns, 7.52 ns of it routing), and of seed 1 the reference monitor's window
  into the RGMII monitor's synchronizer (8.67 ns), neither changed here. The
  header table, grant and echo-load paths that were the worst at `e4a4ec7`
  are no longer on top.
- `rx_left_clk` is lower on seeds 1 and 2 (105.29 and 112.59 against 111.20
  and 119.99 MHz) and higher on seeds 3 and 4. On seeds 1 to 3 the worst path
  is the side's receive reset register into the reset of lane 15 (8.77 to
  9.50 ns, 8.1 to 8.2 ns of it routing on seeds 2 and 3), a fanout net that has
  not changed. The divider edge check's
  compare into `slip_request` (8.66 and 9.04 ns at `e4a4ec7`) is off the top.
- `rx_right_clk` is lower on seed 1 (119.92 against 127.24 MHz) and higher on
  the others.
- The reference domain is higher than at `9e69175` on seeds 1, 2 and 4 and
  lower on seed 3 (153.92 against 157.95 MHz), and lower than at `e4a4ec7` on
  every seed (138.6 to 174.5 against 171.7 to 195.5 MHz). Its worst path is
  again in the lock phase check, from a side mark to the grid (7.22 ns on
  seed 2, 6.10 ns of it routing), logic that did not change.
- `rgmii_rx_clk` meets its 125 MHz on every seed and is lower than at
  `9e69175` on seeds 1, 2 and 4 (200.4 to 206.5 against 208.8 to 224.0 MHz),
  on the receive FIFO's write pointer, which did not change.

Hold on the routed delays (`hold.py --timed`) has a result for each of the
seven timed clocks on every seed and no violation, the worst slack 0.359 ns.
The crossing check finds 20 pairs of clocks on each seed, all within their
bounds. The eth reset into the `reset_sync` of the transmit settings, over its
bound on seed 1 at `e4a4ec7` (6.94 ns), is 4.48 to 5.85 ns:

```
  eth_clk                  tx_clk                     5.85   5.17   6.67   +0.81  period of tx_clk; eth_reset_TRELLIS_FF_Q -> u_shell.u_shell_core.u_t...
reports: 20 clock crossings within their bounds
```

Every seed fails, as the flow must, on its clock checks. No ECO script or
patch exists; every figure comes from `make pnr`.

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
