# Variant E, full place and route

The whole variant E design was taken through the flow with the real LPF. Since
commit `7f4fa6f` it places legally with both analytical placers, which it did
not before, but router2 has not converged on it. The four seeds of the
committed flow at `6bb257b` (whose netlist is identical to that of `13c7cc4`)
still had between 2,368 and 5,544 overused wires when they were stopped, so there is no routed
design and no routed clock figure yet. The placement picture
(`variant-e-placement.png`) and the clock estimates below come from seed 1 of
that flow, after placement and before routing.

```
make pnr VARIANT=E SEED=1        # synthesis, then flow/pnr.sh
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --json l1calo.json --lpf constraints/l1calo.lpf \
    --placer static --no-tmdriv --router router2 --router2-alt-weights --threads 3 --seed 1 \
    --pre-route flow/placement.py --router2-heatmap congestion --report report.json --textcfg l1calo.config
```

## Synthesis and packing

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

## Legalisation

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

## Routing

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

## Cause and fixes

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

## Result of the committed flow

`make pnr VARIANT=E SEED=1` to `SEED=4` at `6bb257b`, each nextpnr on three
threads, stopped by hand after 52 to 55 minutes of routing, when the count fell
by about 1 % an iteration or less on every seed:

| Seed | router2 iterations | Overused wires, lowest | Overused wires, last |
|---|---|---|---|
| 1 | 125 | 3,259 (iteration 111) | 3,437 |
| 2 | 64 | 5,533 (iteration 62) | 5,544 |
| 3 | 142 | 3,095 (iteration 140) | 3,152 |
| 4 | 197 | 2,223 (iteration 185) | 2,368 |

Packing and placement of every seed (the utilization table of nextpnr is
written only at the end of a run, so these lines are from the packer):

```
Info: 	              DP16KD:     113/    208    54%
Info: 	          MULT18X18D:      41/    156    26%
Info: 	          TRELLIS_FF:   59513/  83640    71%
Info: 	        TRELLIS_COMB:   64323/  83640    76%
```

Clock estimates of seed 1 after placement (`python3 flow/reports.py placelog
pnr.log`); they are not routed figures, and the placement has no timing
weights:

| Clock | Estimated (MHz) | Required (MHz) |
|---|---|---|
| `core_clk` | 63.55 | 93.75 |
| `rx_left_clk` | 82.84 | 150 |
| `rx_right_clk` | 93.89 | 150 |
| `tx_clk` | 113.82 | 150 |
| `eth_clk` | 87.62 | 125 |
| `rgmii_rx_clk` | 267.59 | 125 |

Every clock but the RGMII receive clock misses, so timing closure has not
started. Without timing weights the placer put the transmit logic in the middle
of the die, away from its pins on the left edge.

In the picture each logic tile is coloured by the clock of its cells: core clock
red, left and right receive clocks blue and cyan, transmit clock orange,
Ethernet green, RGMII receive purple, block RAMs brown, multipliers olive, pins
black and clock cells pink. `flow/placement.py` draws it from the
`placement.csv` that it writes from nextpnr before routing.

In the last congestion map of seed 4 the overuse lies in the lower half of the
die (tenths of the die from top to bottom: 54, 86, 102, 148, 166, 486, 1,276,
1,629, 1,088, 294) and on the same nets as above:

```
239 174 row_entries[]
228 155 g_core_e.u_core.s1_energy[]
146 109 u_shell.u_shell_core.map_read_data[]
127 112 u_shell.u_shell_core.window_entry[]
```

What remains is the density of the core-clock half of the shell (channel maps,
write switch and stores, with 101 of their 104 block RAMs in two rows) next to the
core's input register and seed finder, in a design at 77 % of the logic cells.
The next steps are narrower buses between the maps and the stores, a shorter
row path into the core, and a core closer to its estimate.

## Not run

Routing to completion on any seed, timing and hold analysis of a routed design,
the bitstream, variant N (no core) and the shell lock. The out-of-context runs of the units were not
repeated for this netlist (`runs/ooc/core.md`).
