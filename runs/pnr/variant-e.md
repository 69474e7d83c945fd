# Variant E, full place and route

At `6bb7057`, `e4a4ec7` and `9e69175` variant E did not finish routing on any
of its four seeds (next three sections, with the routing demand read from the
router's heatmaps at `e4a4ec7`); the routed figures below are those of earlier
netlists.

The whole variant E design routes on all four seeds of the committed flow, with
timing-driven placement, and misses timing on five of its six clocks. The core
clock reaches 70.5 to 85.6 MHz against 93.75, the receive clocks 109.8 to 124.6
MHz and the transmit clock 113.3 to 133.2 MHz against 150, and the Ethernet
clock 88.2 to 113.8 MHz against 125. Without timing weights, as the flow placed
until `6312868`, the same netlist routed on all four seeds at 56.1 to 67.3 MHz
on the core clock (Without timing weights, below). These figures are those of the netlist of `c23cf30`. The first timing
fixes of the shell and the core's stage 2 load were routed on seed 2 (Block
resets, below); the netlist with the registered sort insertion and claim rank
and the readout builder did not finish routing on any seed (Pipelined core,
below).

```
make pnr VARIANT=E SEED=1        # synthesis, then flow/pnr.sh
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --json l1calo.json --lpf constraints/l1calo.lpf \
    --placer static --router router2 --router2-alt-weights --threads 3 --seed 1 \
    --pre-place flow/shell_sites.py --pre-route flow/placement.py --router2-heatmap congestion \
    --report report.json --textcfg l1calo.config --sdf l1calo.sdf
```

## Four seeds at `6bb7057` (did not route)

```
PNR_THREADS=2 PNR_HOURS=2 make pnr VARIANT=E SEED=1   # and SEED=2, 3, 4, side by side with the four variant N runs
```

The netlist adds to that of `e4a4ec7` the changes listed for variant N at the
same commit (`variant-n.md`): 67,424 LUT4 (carry halves counted, +128), 62,130
flip-flops (+666), 114 block RAMs, 43 multipliers, and 70,156 of 83,640 logic
cells after packing (83.9 %, against 83.7 % at `e4a4ec7` and 82 % at
`9e69175`). The runs were stopped by hand after 1 hour 39 minutes, at
iteration 78 to 81, to give their cores to a variant N attribution run; the
overuse had stopped falling after about 50 iterations, as at `e4a4ec7`. Each
run therefore fails without a report, and no routed timing, crossing or hold
result exists for variant E at this commit.

| Seed | Iteration at the stop | Overused wires | Lowest overused | `core_clk` estimate after placement |
|---|---|---|---|---|
| 1 | 79 | 22,482 | 22,016 | 73.29 MHz |
| 2 | 79 | 20,764 | 19,603 | 65.23 MHz |
| 3 | 81 | 20,020 | 18,508 | 55.56 MHz |
| 4 | 78 | 21,390 | 21,096 | 56.74 MHz |

The lowest overuse is 18,508 to 22,016 wires, against 17,513 to 20,366 at
`e4a4ec7` after 102 to 120 iterations, and 10,594 to 17,990 overused wires at
the stop of the `9e69175` runs after 109 to 175 iterations. The earlier runs
went on for 20 to 95 more iterations, so part of the difference is their
length. The rest is put down to the fill, the cause found in the routing
demand below, and was not isolated by a run: `e4a4ec7` added 852 logic cells and this netlist 118 more to a die that
variant E already fills far above the placer's target. The placement picture
(`variant-e-placement.png`) is that of seed 1 at `6bb7057`.

## Four seeds at `e4a4ec7` (did not route)

```
PNR_THREADS=1 PNR_HOURS=2.25 make pnr VARIANT=E SEED=1   # and SEED=2, 3, 4, side by side with the four variant N runs
```

The netlist adds to that of `9e69175` the receive divider edge check, the
unchecked run, the epoch move with the transmit restart and the stored
arrivals without a reset: 67,296 LUT4 (carry halves counted, +852), 61,464
flip-flops, 114 block RAMs, 43 multipliers, and 70,038 of 83,640 logic cells
after packing (83.7 %). No seed routed within its 2.25 hours, so no routed
timing, crossing or hold result exists for variant E at this commit, and each
run fails on its time-out. The runs had one thread each (the variant N runs two),
so an iteration took 31 to 41 s. At the stop the router stood at:

| Seed | Iteration | Wires | Overused wires | Lowest overused | `core_clk` estimate after placement |
|---|---|---|---|---|---|
| 1 | 120 | 1,522,894 | 19,588 | 17,513 | 67.98 MHz |
| 2 | 113 | 1,522,454 | 19,325 | 18,447 | 62.94 MHz |
| 3 | 110 | 1,525,818 | 20,516 | 19,929 | 63.93 MHz |
| 4 | 102 | 1,524,776 | 20,389 | 20,366 | 62.94 MHz |

The count fell fast for 30 iterations and then stayed between about 17,500 and
21,800, so more time would not have routed it.

The placement picture of seed 1 at `e4a4ec7` was replaced by that of
`6bb7057`.

### Routing demand

The router heatmaps of these runs (`--router2-heatmap`, by net, coordinate
and wire type) were read against those of the variant N runs at the same
iterations. The demand of variant E exceeds the supply over the whole die, and
no small set of nets explains it:

| At iteration 31, seed 1 | Variant E | Variant N |
|---|---|---|
| logic cells after packing (placer target 70 %) | 83.7 % | 71.0 % |
| logic tiles with all 8 cells used | 63 % | 43 % |
| wire length after legalisation (seeds 1 to 4) | 734,247 to 753,203 | 528,369 to 543,920 |
| wires in use | 1,506,364 | 1,295,049 |
| overused wires | 20,365 | 2,620 |

The overuse of variant E is 6.5 to 10 times that of variant N at equal
iterations and lies in the same places, a little over half of it in the third
of the die with the seed finder, the channel maps, the column stores and the
receive lanes (Y 64 to 95). The 20 largest nets hold 4 to 5 % of it, and the
control nets with a fanout above 64 (`core_reset` with 13,931 sinks, the
arbiters' shared `granting` with 3,025, `s2_load[8]` with 1,740 because the
seed finder's `merge_valid` was merged into it, `s1_valid`, `b_valid[0]`,
`advance`, `row_read_index`) 5 to 6 %; most of them have the same fanout in
variant N, which routes. Half of the score is on shell nets, whose logic is
the same in both variants, because the core fills the top band of the die from
edge to edge and pushes the Ethernet block, the epoch control and the readout
builder down among the stores and the lanes. The nets of variant E alone, the
ring neighbours of the claim arbiters and the grant energies to the
accumulators, carry 42 to 106 and 21 to 29 times the score of their variant N
counterparts, and the builders read the central row histories `h2_last` (5,190
sinks) and `h5_row` (2,844) directly, where variant N reads only its own
copies.

The cause is the fill: the builders, accumulators and arbiters of variant E
are 11,842 logic cells larger than those of variant N, the netlist packs 14
points above the placer's target and 7 above the 77 % at which variant E last
routed (`7e4f8c8`), and legalisation lengthens the wire by 44 to 47 %
against 24 to 27 % in variant N. The measures that the figures point to, none
of them tried: bring variant E back to about 64,000 logic cells (design review
DR-7), give the builders per-group copies of `h2_last` and `h5_row` as
variant N has (5,190 and 2,844 crossing sinks to about 2,100 and 1,800, for
about 3,900 flip-flops), keep one copy per unit of the shared control
registers and separate the finder's `merge_valid`, and hold the Ethernet block
and the shell control to a region. Kept copies of the shell's shared controls
routed fewer seeds in an earlier record, and held regions did not legalise at
about 80 % fill (`floorplan-e.md`). The heatmap formats were read from
nextpnr's router2 source, not checked against the installed build.

## Four seeds at `9e69175` (did not route)

```
PNR_THREADS=2 PNR_HOURS=2 make pnr VARIANT=E SEED=1   # and SEED=2, 3, 4, side by side with the four variant N runs
```

The netlist adds to that of `d27b119` the lock phase check taken from every
lane, the settings kept through core and transmit resets, the first-training
hold of the collection and the frame of an image dropped by a lower release
point: 66,444 LUT4 (carry halves counted), 61,210 flip-flops, 114 block RAMs,
43 multipliers, and 69,186 of 83,640 logic cells after packing (82 %, against
67,269 at `2f7bed7`). No seed routed within the two hours that the runs were
given, so no routed timing, crossing or hold result exists for variant E at
this commit, and each run fails on its time-out. At the stop the router stood at:

| Seed | router2 iterations | overused wires | estimate after placement: `core_clk` | `eth_clk` | reference |
|---|---|---|---|---|---|
| 1 | 112 | 16637 | 66.55 | 76.74 | 97.17 |
| 2 | 175 | 10594 | 63.93 | 73.32 | 97.17 |
| 3 | 109 | 17990 | 55.00 | 76.74 | 96.59 |
| 4 | 146 | 15434 | 62.21 | 76.09 | 90.11 |

The netlist of `d27b119` behaves the same: on seed 1 with timing weights it
still had 13,257 overused wires after 150 iterations (85 minutes of routing),
and without timing weights (`PNR_TMDRIV=0`) 6,620 after 206 iterations, when
both runs were stopped. Two further trials on that netlist, nextpnr's HeAP
placer (with the default density and with `--placer-heap-beta 0.75`) and the
static placer without the alternate router2 weights, started from 27,500 to
40,700 overused wires and were stopped before they converged; a run with
router1 was stopped after placement. Variant N, 10,550 logic cells smaller,
routes on all four seeds in the same batch (`variant-n.md`). The routing
demand of the variant E netlist since `2f7bed7` (the registered sort
insertion, the claim rank and their kept copies) is analysed for `e4a4ec7` in the section above; the most congested nets in the last heat map of the `d27b119`
run without timing weights are the core's stage valid and load fan-outs
(`s4_valid`, `s2_load[8]`, `s1_valid`) and the column stores' row read index.
The placement picture of seed 1 at `9e69175` was replaced by that of
`e4a4ec7` (section above).

## Result

`PNR_TMDRIV=1 make pnr VARIANT=E SEED=1` to `SEED=4` at `c23cf30`, side by side
with three threads each; timing-driven placement is the default of `make pnr`
from `6312868` on, and the netlist is that of `7e4f8c8` apart from its source
paths. Seed 3 was also run once by hand with the same command, with the same
result. Each run fails, as the flow must, on its clock
checks (`reports: error: 5 clock checks failed`). The figures are nextpnr's
routed maximum frequencies from `report.json`:

| Seed | router2 iterations | `core_clk` | `rx_left_clk` | `rx_right_clk` | `tx_clk` | `eth_clk` | `rgmii_rx_clk` |
|---|---|---|---|---|---|---|---|
| 1 | 649 | 81.03 | 118.75 | 112.60 | 113.30 | 88.18 | 248.88 |
| 2 | 1,142 | 85.59 | 119.36 | 115.74 | 131.06 | 113.79 | 252.91 |
| 3 | 700 | 76.26 | 122.31 | 124.63 | 133.21 | 113.29 | 213.81 |
| 4 | 758 | 70.53 | 109.77 | 109.78 | 129.43 | 104.25 | 243.31 |
| Required | | 93.75 | 150 | 150 | 150 | 125 | 125 |

All figures in MHz. The reference clock's own domain (two flip-flops of its
monitor) reaches 495 to 729 MHz against 250. Routing took 53 to 86 minutes a
seed, against 11 to 16 minutes without timing weights. Utilization after
packing, the same on every seed and in both placements:

```
  TRELLIS_COMB       64351 /   83640
  TRELLIS_FF         55790 /   83640
  TRELLIS_RAMW         429 /   10455
  DP16KD               113 /     208
  MULT18X18D            41 /     156
  EHXPLLL                3 /       4
```

Seed 1 was run again with `PNR_TMDRIV=1 make pnr VARIANT=E SEED=1` at
`c502a73`, where `make pnr` has nextpnr write its SDF and checks hold on the
routed delays (`flow/floorplan/hold.py --strict`). It gave the same routing
(649 iterations, the same six clock figures) and no hold violation:

```
hold: nextpnr's timing report after routing lists no hold violation
hold: u_clocks.u_core_dcc/CLKO worst   0.359 ns, 0 violations in 90750 endpoints
hold: u_clocks.u_eth_dcc/CLKO  worst   0.359 ns, 0 violations in 8246 endpoints
hold: u_clocks.u_rx_left_dcc/CLKO worst   0.359 ns, 0 violations in 13602 endpoints
hold: u_clocks.u_rx_right_dcc/CLKO worst   0.359 ns, 0 violations in 13602 endpoints
hold: u_clocks.u_tx_dcc/CLKO   worst   0.359 ns, 0 violations in 1032 endpoints
```

Seeds 2 to 4 were not checked for hold. The check covers paths launched and
captured on the same clock net, and paths between clocks are not part of it.
nextpnr's own report after routing lists no hold violation on any seed
(`reports.py hold`), but that report is not taken as a hold analysis.

## Why timing fails

Routing still limits every clock: 76 to 94 % of each worst path below is
routing. The worst path of each clock on seed 1 (`reports.py paths`):

| Clock | Path | Delay (ns) | Of it routing (ns) |
|---|---|---|---|
| `core_clk` | sort list 2's insertion choice to the full flag of an entry | 12.34 | 10.87 |
| `rx_left_clk` | lane 12's decoder to its framer's CRC | 8.42 | 6.41 |
| `rx_right_clk` | lane 22's decoder to its framer's CRC | 8.88 | 7.12 |
| `tx_clk` | transmit idle flag to an entry register of the link | 8.83 | 7.35 |
| `eth_clk` | the eth domain's reset register to the Ethernet transmitter | 11.34 | 10.66 |

The worst core path of each seed:

| Seed | Path | Delay (ns) | Of it routing (ns) |
|---|---|---|---|
| 1 | sort list 2's insertion choice to the full flag of an entry | 12.34 | 10.87 |
| 2 | the seed finder's merge flag to a row register of builder 1 | 11.68 | 11.29 |
| 3 | sort list 4's next choice to the head register | 13.11 | 11.04 |
| 4 | sort list 0's insertion choice to an entry | 14.18 | 11.99 |

Timing weights took the shared slot-0 select of the channel maps out of the
worst paths. On three seeds the core clock is now set by the sort's insertion,
the path that reaches 128.8 MHz out of context (7.77 ns, `runs/ooc/core.md`);
in the device the placer spreads a list's entries over a wider area and the
same logic takes 12.3 to 14.2 ns. On seed 2 it is the finder's merge flag, one
register whose net reaches the row registers of the builders. The Ethernet
clock's worst path on seeds 1 and 4 starts at the single register of the eth
domain reset, which enters the logic of the whole Ethernet block and of the
clock controller, so one net spans them. The receive paths run within one lane,
from the decoder to the framer's CRC. None of these was changed in the netlist;
copies of the reset and of the merge flag per unit, and a placement region for
each sort list, are the next steps.

## Block resets, registered CRC word, idle flop and stage 2 load (seed 2)

`make pnr VARIANT=E SEED=2` at `f891a35`, three threads, beside other runs. The
netlist adds, against `c23cf30`, a reset synchronizer for each block of the
Ethernet interface, the framer's CRC over a registered word, a local flop for
the transmit idle flag and nine kept copies of the core's stage 2 load (61,730
LUT4, 56,120 flip-flops). Routing took 1,484 iterations. Seed 1 was stopped by
hand at iteration 807 with 582 overused wires, to free its threads for the
run below, and seeds 3 and 4 were not run.

| Netlist | `core_clk` | `rx_left_clk` | `rx_right_clk` | `tx_clk` | `eth_clk` | `rgmii_rx_clk` |
|---|---|---|---|---|---|---|
| `c23cf30`, seed 2 | 85.59 | 119.36 | 115.74 | 131.06 | 113.79 | 252.91 |
| `f891a35`, seed 2 | 84.13 | 111.56 | 120.60 | 122.07 | 118.55 | 229.46 |
| Required | 93.75 | 150 | 150 | 150 | 125 | 125 |

The finder's merge flag and the eth-domain reset left the worst paths. The
others moved to paths of the same kind elsewhere:

```
  core_clk     11.89   8.25  g_lane[25].u_channel_map.prefetch -> g_lane[31].u_channel_map.product
  rx_left_clk   8.96   8.28  rx_left_reset -> g_lane[15].u_lane.u_framer.write_entry
  rx_right_clk  8.29   6.28  g_lane[18].u_lane.u_decoder.soi -> g_lane[18].u_lane.u_framer.crc_check
  tx_clk        8.19   6.36  u_shell.tx_underrun -> u_tx_link.u_second_negative_b.six
  eth_clk       8.44   6.60  u_eth.u_tx.ahead -> u_eth.u_tx.header_byte
hold: u_clocks.u_core_dcc/CLKO worst   0.359 ns, 0 violations in 90766 endpoints
```

The core path is again the shared read-ahead of the channel maps, one
register for all lanes of a side, which crossed from lane 25 to lane 31. The
receive reset of the left side is a single register that reaches every lane,
as the eth reset did. Hold was checked on the routed delays and has no
violation among its results. At this commit the check did not fail on a timed
clock without a result, and the record keeps only the core clock's line.

## Pipelined core (did not finish)

`make pnr VARIANT=E SEED=1` to `SEED=4` at `2f7bed7`, three threads each, beside
the variant N run, the floorplan trials and a clean-clone run of the test
command. The netlist adds the registered sort insertion and claim rank, the
sort lists of three pairs, the readout builder and the variant N sources
(64,527 LUT4, 60,184 flip-flops, 114 block RAMs, 43 multipliers; 67,269 logic
cells after packing, against 64,306 for `f891a35`). Placement took about 40
minutes a seed. After about 70 minutes of routing each seed still had 12,190 to
13,182 overused wires at iteration 63 to 68, where the netlist of `f891a35` had
been near 500 by iteration 350, and the runs were stopped by hand, so no routed
figure exists. The new netlist is 2,963 logic cells larger, and its routing
demand was not analysed further. The placer's estimates
before routing were:

| Seed | `core_clk` | `rx_left_clk` | `rx_right_clk` | `tx_clk` | `eth_clk` | `rgmii_rx_clk` |
|---|---|---|---|---|---|---|
| 1 | 61.50 | 118.60 | 145.31 | 122.19 | 72.60 | 187.16 |
| 2 | 66.03 | 111.23 | 119.08 | 93.77 | 71.31 | 186.95 |
| 3 | 67.98 | 129.03 | 139.76 | 102.73 | 69.53 | 171.26 |
| 4 | 60.12 | 120.37 | 142.23 | 119.47 | 72.01 | 154.82 |
| `f891a35`, seed 2 | 76.80 | 114.39 | 141.74 | 120.37 | 90.49 | 203.71 |

The estimates of the core and Ethernet clocks are lower than those of
`f891a35`, whose seed 2 then routed 7 MHz above its estimate on the core clock
and 28 MHz above it on the Ethernet clock. Whether the new netlist routes
better or worse than `f891a35` is therefore not known. Its out-of-context
figures are in the core record (whole core 110.8 MHz at 125 asked, `0241667`).

## Without timing weights

`make pnr VARIANT=E SEED=1` to `SEED=4` at `7e4f8c8` and at `60a842a`, side by
side with three threads each, placed with `--no-tmdriv`. The runs at `60a842a`
started from an empty build folder; the two netlists differ only in the source
paths that Yosys writes into them, and both gave the same router iterations and
clock figures on every seed. The figures are nextpnr's routed maximum
frequencies from `report.json`:

| Seed | router2 iterations | `core_clk` | `rx_left_clk` | `rx_right_clk` | `tx_clk` | `eth_clk` | `rgmii_rx_clk` |
|---|---|---|---|---|---|---|---|
| 1 | 489 | 67.33 | 100.79 | 97.13 | 89.69 | 94.71 | 240.50 |
| 2 | 270 | 57.67 | 86.51 | 100.38 | 88.35 | 98.61 | 198.10 |
| 3 | 373 | 62.55 | 94.05 | 94.83 | 91.56 | 95.36 | 246.79 |
| 4 | 409 | 56.10 | 83.17 | 99.52 | 94.94 | 101.41 | 211.15 |
| Required | | 93.75 | 150 | 150 | 150 | 125 | 125 |

nextpnr's timing report after routing lists no hold violation on any of the
four seeds (`reports.py hold`, read from the logs of the `60a842a` runs), but
that report is not taken as a hold analysis. The hold check of the routed
delays (`flow/floorplan/hold.py` on nextpnr's SDF) was run on seed 1 by hand,
with the command of these runs and `--sdf`, which gave the same routing (489
iterations, 67.33 MHz). It found no violation, the worst slack being 0.317 ns
on the core clock over 90,750 endpoints.

The worst path of each clock on seed 3:

| Clock | Path | Delay (ns) | Of it routing (ns) |
|---|---|---|---|
| `core_clk` | lane 7's elastic buffer to lane 2's multiplier in its channel map | 15.99 | 12.35 |
| `rx_left_clk` | lane 11's decoder to its framer's CRC | 10.63 | 8.44 |
| `rx_right_clk` | lane 31's decoder to its framer | 10.54 | 9.07 |
| `tx_clk` | transmit idle flag to the link's image counter | 10.92 | 9.27 |
| `eth_clk` | reference monitor to the RGMII monitor's synchronizer | 10.49 | 8.98 |

The core path shows a flaw of the netlist, not only of the placement. The
channel maps' select of the held slot-0 word is the same logic in every lane of
a side, so synthesis kept one flip-flop for all of them, and its net crossed
the die (9.06 ns) to reach lane 2's multiplier. The same holds for the maps'
read-ahead controls and for the registers that the column stores take after
the row reader's fan-out. The worst core path was this select on seeds 2 to 4
(15.99 to 17.82 ns) and the claim rank between builders 1 and 17 on seed 1
(14.85 ns, 13.20 ns of it routing).

## Control registers kept per unit

Keeping the shared controls in every unit was tried twice, with a keep
attribute on the maps' read-ahead and slot-0 select flip-flops, and in the
first trial also on the column stores' copies of the row reader's controls and
their mask select. Each routed fewer seeds than the netlist without the keeps,
so neither was kept (`5060c73` and `60a842a` took the attributes out again).
These runs placed without timing weights.

| Commit | Kept | LUT4 | Flip-flops | Seeds routed (iteration) | `core_clk` of a routed seed | Seeds stopped |
|---|---|---|---|---|---|---|
| `7e4f8c8` | none | 61,775 | 55,790 | 1 to 4 (270 to 489) | 56.10 to 67.33 | none |
| `097a7d0` | map and column-store controls | 62,113 | 57,115 | 3 (476) | 71.55 | 1, 2, 4 at the four-hour limit, between 100 and 300 overused wires after 700 to 1,100 iterations |
| `5060c73` | map controls | 62,033 | 56,100 | 2 (818) | 42.94 | 1, 3, 4 by hand with 327, 109 and 344 overused wires after 804, 1,044 and 739 iterations |

The `097a7d0` runs had two threads each, the others three. On the routed seed of
`097a7d0` the worst core path moved to the sort's insertion choice (13.98 ns,
11.84 ns of it routing). On that of `5060c73` it was the epoch control's launch
logic, which the placer had spread over the die in three legs of 5.4 to 6.8 ns
(23.29 ns, 21.82 ns of it routing). One routed seed of each does not separate
the effect of the keeps on timing from the spread between placements, but the
loss of routability was seen on every other seed.

## How the design came to route

### Synthesis and packing

| Commit | LUT4 (carry halves counted) | Flip-flops | Logic cells after packing |
|---|---|---|---|
| `89d05f0` | 99,138 | 71,588 | 110,766 (132 %) |
| `d1aabad` | 59,130 | 53,813 | 68,542 (82 %) |
| `7f4fa6f`, masked sums on carry chains, unread carry outs left open | 59,112 | 48,866 | 65,482 (78 %) |
| `13c7cc4`, own row histories, kept copies, carry chains without feed-in | 61,747 | 59,513 | 64,323 (77 %) |

Every commit has 113 DP16KD, 41 MULT18X18D and 429 distributed RAMs. From the
packer at `13c7cc4`:

```
  TRELLIS_FF         59513 /   83640
  TRELLIS_COMB       64323 /   83640
carry_ends: 1706 unread carry outs and 1706 ignored carry ins left open
```

### Legalisation

At `d1aabad` neither analytical placer legalised the design. The static placer
stayed in strict legalisation at about 9.7 % logic overlap for more than 80
minutes, and the heap placer stopped in its first legalisation:

```
ERROR: Unable to find legal placement for cell 'g_core_e.u_core.g_group[3].u_builder.masked_TRELLIS_FF_Q_136'
```

The cause was 594 groups of 13 flip-flops, each with a synchronous reset net of
its own: the builders' in-time energies (`masked <= in_time ? span : 0`) and
the arbiters' granted energies. The flip-flops of a tile must share their reset
nets, and at 82 % the legalisers found no room for these groups. The energies
are now plain registers and the masks enter the adders (`masked_adder`, see the
cluster core specification), which removed the groups at no cost in logic
cells. From `7f4fa6f` on, both placers legalise the design:

```
Info: Strict legalising 67305 cells...
Info: HPWL after legalise: 620391.000000 (delta: 95951.562500)
```

### Routing

The router was then the limit. nextpnr's router1 had 248,000 of its arcs left
after six minutes and was stopped. router2 converges when its count of overused
wires reaches zero. The table gives that count after some of its iterations.

| Netlist | Placement | router2 weights | Overused wires (iteration) | Outcome |
|---|---|---|---|---|
| `d1aabad`, reset nets joined by hand (test only) | heap | default | 27,679 (7), 37,651 (13) | rising, stopped |
| `7f4fa6f` | heap | default | 26,124 (7), 34,139 (12) | rising, stopped |
| `7f4fa6f` | static | default | 27,044 (7), 29,583 (10) | rising, stopped |
| `7f4fa6f` | static | alternative | 23,282 (17), 23,513 (19) | flat, stopped |
| own histories and kept registers, test netlist | static | default | 5,806 (15), 9,938 (22) | rising, stopped |
| same | static | alternative | 5,563 (96), 5,632 (118) | flat, stopped |
| `13c7cc4` | static, timing-driven, seed 1 | alternative | 19,615 (13) | stopped |
| `13c7cc4` | static, timing-driven, seed 2 | alternative | 18,162 (13) | stopped |
| `13c7cc4` | static, no timing weights | alternative | 11,751 (13), 6,071 (47), 4,327 (68), 2,974 (217) | falling slowly, stopped |
| `13c7cc4` | static, no timing weights, processor copies in row 46 | alternative | 9,478 (30), 7,825 (48) | stopped |

`--placer-heap-beta` of 0.75 and 0.65 gave the same placement as the default
0.9 and the same router counts.

### Cause and fixes

router2's congestion maps (`--router2-heatmap`) put the overuse of the first
netlists in one block in the middle of the die, where the core was packed, and
mostly on the tiles' own input wires and the two-tile vertical wires:

```
WIRE_TYPE_NONE overused 10543
WIRE_TYPE_V02 overused 8902
WIRE_TYPE_H06 overused 4077
```

The most congested nets were the builders' energies and column sums, the
in-time masks and grants, each of which drove every half of a carry chain, the
seed keys shared with the neighbouring builders, and the three rows of the span
that every builder read from the core's histories. Four changes went into the
netlist, each checked with the core unit testbench:

* every builder keeps its own copies of rows r - 4 and r - 3 of its span, so
  only row r - 2 crosses the device, and the builders' and arbiters' energy
  registers are kept per unit where synthesis had merged neighbours' copies;
  the placed wire length fell from 540,000 to 513,000;
* each in-time mask has three kept copies and each grant four, and a builder's
  seed key has kept copies for its neighbours and its old-seed comparators;
* every carry chain starts with a half that ignores the hardware carry in, so
  nextpnr adds no feed-in or feed-out cells (1,706 chains);
* the placement has no timing weights, which pack the core's critical logic
  tighter than the routing around it can carry (19,935 against 28,387 overused
  wires after six iterations on the same netlist and seed).

With these the overuse left the core. In the last maps it sits at the bottom of
the die around block RAM rows 70 and 82, on the nets of the channel maps, the
write switch, the column stores and the core's input register:

```
535 311 row_entries[]
531 263 g_core_e.u_core.s1_energy[]
420 285 u_shell.u_shell_core.map_read_data[]
287 141 u_shell.u_shell_core.g_lane[].u_channel_map.map_read_data
268 175 u_shell.u_shell_core.g_column[].u_column_store.store_entry[]
```

(congestion score, nets, net name; `13c7cc4`, no timing weights, iteration 39).
The free placer had put 31 of the 32 channel map RAMs and 70 of the 72 store
RAMs into those two rows. A trial that bound the 36 processor copies of the stores to row 46
with a pre-place script moved part of the overuse up to that row, but left more
of it overall (8,382 against 6,160 overused wires after 40 iterations), so it
was not kept.

### Shell block RAMs and multipliers on fixed sites

The congestion maps of the committed flow at `6bb257b` put the overuse in the
lower half of the die, across its width. The wire length of each net after
placement (half the perimeter of its box) showed where it came from: in the
region X 16 to 104, Y 48 to 95 the channel maps had 52,700 of 248,000, the
nets of the shell core between the maps and the stores 41,600, and the 648
read buses of the stores (`row_entries`) 27,400, with an average length of 47
tiles. The free placer had filled rows 70 and 82, which hold 104 block RAMs,
with 101 of the shell's 104, and its legaliser had scattered them: the readout
copy of column 1 sat 56 tiles from its processor copy, and lane 20's map at
X 42 with its multiplier at X 92.

`flow/shell_sites.py` now binds them before placement: the processor copies of
the 36 columns in column order in row 70, the readout copies under them in row
82, the maps of the even lanes between the processor copies and those of the
odd lanes between the readout copies, each beside its columns, and each map's
multiplier on the nearest free site of row 58. The trials ran on the netlist of
`6bb257b` with the static placer without timing weights and router2 with its
alternative weights, each stopped after at most 80 minutes:

| Block RAMs and multipliers | Seed | Wire length after legalisation | Overused wires at iteration 20, 40, 90 | Lowest (iteration) |
|---|---|---|---|---|
| free (committed flow at `6bb257b`) | 4 | 631,114 | 7,934, 5,229, 3,293 | 2,223 (185) |
| block RAMs bound | 4 | 581,643 | 5,185, 2,399, stopped | 1,818 (73) |
| block RAMs and multipliers bound | 4 | 575,456 | 4,881, 2,297, 1,451 | 512 (226) |
| block RAMs and multipliers bound | 1 | 572,700 | 4,946, 2,595, 856 | 38 (1,540) |
| the same with router2's default weights | 1 | 572,700 | 550, 516 | 312 (29) |
| maps in row 46 instead | 4 | 583,367 | 5,159, 3,046, 1,991 | 1,454 (152) |

The heap placer did not legalise this netlist, with or without regions that
kept the lanes at the edges (`Unable to find legal placement for cell`).
With the sites bound, router2 reached low counts but did not settle: after its
lowest point the count rose again and swung between about 100 and 2,000 for
hundreds of iterations, and with the default weights it rose after iteration 29.
The last maps put the remaining overuse in the builders (`column_sum`, the
copies `held` and `keep_copy`, `h2_last`, `own_row`) and on the input row of
the core (`s1_energy`).

Two netlist changes followed. A map register read gathered the 32 lanes'
outputs (576 wires) into the core registers; it now passes two registered
chains along the maps. Each builder summed a registered copy of its 42 span
energies under three registered copies of the in-time masks; it now sums the
span itself, which holds for both cycles of a token, and registers the sums.
Together with the merge of the seed finder's copy of the last row into the
core's, the netlist went from 59,513 to 55,790 flip-flops.

The committed flow at `6bb257b` had stopped its four seeds after 52 to 55
minutes of routing with 2,368 to 5,544 overused wires. At `7e4f8c8` the same
flow with the sites bound routes every seed:

| Commit | Flip-flops | Wire length after legalisation, seed 4 | Overused wires at iteration 40, seed 4 | Seeds routed |
|---|---|---|---|---|
| `6bb257b` | 59,513 | 631,114 | 5,229 | none of 4 |
| `7e4f8c8` | 55,790 | 534,077 | 1,404 | 4 of 4 |

With the sites bound, timing weights no longer kept the core too dense to
route. The same netlist with timing-driven placement had 555,968 of wire length
after legalisation on seed 4, and every seed routed, in 649 to 1,142 router2
iterations (Result).

## Not run

Hold on seeds 2 to 4 of `c23cf30` (see Result), the bitstream, the shell lock
and any run with the floorplan regions (see the floorplan record). Variant N
has its own record. The out-of-context runs of the core units were
repeated at `5060c73`, whose core is that of this netlist (`runs/ooc/core.md`);
those of the shell, the lanes and the links were not.
