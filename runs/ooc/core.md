# Out-of-context runs: variant E cluster core

These runs measure the size and timing of the cluster core units alone on the
LFE5U-85F-8BG756. They use `--out-of-context` and `--timing-allow-fail`, so they
are not sign-off. The core clock was asked for 125 MHz, against 93.75 MHz in the
design. Each unit sits in a wrapper of `tb/unit/core/ooc/` that registers every
port, so that the paths from its ports are timed as register paths; the routes
between builders across the ring are therefore not represented.

```
tb/unit/core/ooc.sh    # yosys synth_ecp5 -nowidelut, nextpnr-ecp5 --placer static, SEED=1
```

The whole core was synthesized with the same Yosys command and not placed.

## Results (seed 1)

| Unit | LUT4 (carry cells as two) | FF | RAM | MULT18X18D | Core clock (MHz) |
|---|---|---|---|---|---|
| seed finder (36 columns) and the builder of columns 0 and 1 | 5,290 | 4,486 | | | 131.0 |
| claim arbiter and accumulator of one column pair | 1,568 | 1,356 | | | 139.3 |
| cluster sort, nine lists and dividers | 11,454 | 7,826 | 5 DP16KD, 117 DPR16X4 | 36 | 94.1 |
| whole `cluster_core_e`, synthesis only | 65,533 | 44,825 | 5 DP16KD, 99 DPR16X4 | 36 | not placed |

```
Info: Max frequency for clock 'clk': 131.04 MHz (PASS at 125.00 MHz)    finder and builder
Info: Max frequency for clock 'clk': 139.31 MHz (PASS at 125.00 MHz)    claim slice
Warning: Max frequency for clock 'clk': 94.13 MHz (FAIL at 125.00 MHz)  sort
```

Yosys figures of the single units, in the same count:

| Unit | LUT4 | FF | Customer's estimate |
|---|---|---|---|
| seed finder, per column | 112 | 60 | |
| cluster builder, per pair | 1,316 | 889 | |
| claim arbiter, per pair | 334 | 404 | |
| cluster accumulator, per pair | 1,240 | 508 | |
| cluster processor (finder and half a pair) | 1,557 | 961 | 600 |
| 36 processors | 56,070 | 34,600 | 21,600 |
| cluster sort with dividers | 11,454 | 7,826 | 3,900 with the output link, of which the link takes 726 |
| position divider (one of nine) | 256 | 261 | |

## Timing, cause and fix

The first finder and builder run reached 92.5 MHz. Its path ran from the column
sums through the strip comparison into a second carry chain: the window bounds
were written as sums and compared, so Yosys built adders for them. The strip
counts became thermometers per side and the window a select of them, and the
unit went to 131.0 MHz.

The sort took four runs. At 71.1 MHz the last level of the merge tree, the
pointer increment and the round count shared one cycle; the round became four
cycles, the winner registered before the pop. At 83.3 MHz the path was the
list input through the divider's normalization into the table address; the
address moved to the divider's second stage, where the table read is first
used. At 87.9 MHz two levels of the tree (compare, select, compare, select)
filled the cycle; all nine heads are now compared in pairs in one cycle and the
winner is selected in the next. At 94.1 MHz the path is the list insertion
itself: the source select of the even builder, the skid and the odd builder,
the saturation to 16 bits, the 16-bit comparison and the enables of the eight
entries (10.6 ns). This meets the 93.75 MHz clock by 0.4 MHz out of context only
and misses the 125 MHz asked for; it is an open miss.

| Run | Unit | Before (MHz) | After (MHz) |
|---|---|---|---|
| window without adders | finder and builder | 92.5 | 131.0 |
| pop after a registered winner | sort | 71.1 | 83.3 |
| table address in stage 1 | sort | 83.3 | 87.9 |
| all pairs of heads compared at once | sort | 87.9 | 86.2 |
| leading one registered before the scale | sort | 86.2 | 94.1 |

## Size, cause and fix

The time-window test was first written as the magnitude of a difference, 13 LUTs
a crystal; with the two bounds formed once per builder it is 5, and the builder
went from 1,539 to 1,316. The divider's normalization of the numerators became a
multiply by a power of two in the MULT18X18D blocks, which took it from 424 to
256 LUTs and added 18 multipliers. The list entries shrank to the energy and a
slot number, with the crystal index and the record fields in tables by slot.

The core is still about 2.5 times the customer's estimate, and beside the
shell's estimate of 27,660 LUTs it does not fit the device. The rules allow a
survivor in every other column of a row, each with its own seed time, and the
fixed latency makes the core take that case at full rate. Each builder
therefore masks and sums its 36 window crystals for the strips on every token,
and 24 granted crystals for the sums, and the arbiters grant every crystal
among up to twelve claims. The logic is mostly adders. On a LUT4 fabric an adder
shared over two cycles needs a 2:1 multiplexer on every input bit, about one LUT
a bit, which is as much as the shared adder saves; this was estimated, not
tried. Yosys also maps every sum of three or more terms to a LUT compressor and
one carry chain: 42 LUTs for three 13-bit terms against 30 for two carry chains,
and `synth_ecp5` has no switch for it.

Options that remain, none of them tried: one builder per four columns with one
more token of slack (about 40% fewer strip sums, one cycle more latency); one
divider after the merge instead of nine (about 2,000 LUTs, four cycles more
latency); and, for the specification, a time window applied per column of a
strip rather than per crystal.

## Not checked

The whole core was not placed, so the seam, the claim links between builders
and the in-context clock are untimed. The sort misses 125 MHz. Hold was not
examined.

## Area experiment, not adopted

A second version of the core was built to cut its area, keeping it bit-exact
(its unit testbench gave 21,325 passed, 0 failed, with 400 random images and a
four-state Icarus run). It was not adopted, because each step bought area with
latency: 29 core cycles from row 34 to the first record instead of 15. With
the top-level testbench's measured latency of the committed core about 680 ns,
14 more cycles (149 ns) would break the 700 ns requirement. The core in the
repository is the first one. The steps and their figures, each a whole-core
synthesis with LUT4 counted with two per carry cell:

| Step | LUT4 | FF | Latency (cycles) |
|---|---|---|---|
| first core (the committed one) | 65,533 | 44,825 | 15 |
| own flush rows two cycles apart, one divider after the merge, cluster fields in tables | 62,626 | 43,708 | 26 |
| one adder tree per column pair, used on both cycles of a row | 53,198 | 38,471 | 26 |
| comparisons written as subtractions | 52,306 | 38,471 | 26 |
| one builder per four columns, pairs in turn | 45,582 | 32,366 | 27 |
| five sort lists of four pairs, numerators formed after the merge | 41,855 | 30,640 | 29 |
| seed select kept out of the mask path, loops as generate blocks | 41,443 | 30,874 | 29 |

Out of context at 125 MHz that version gave the sort 140.0 MHz, the claim
slice 153.2 MHz and the finder with a four-column builder 115.4 MHz. The steps
that cost no latency of their own (the comparisons as subtractions, and the
shared adder tree once rows are two cycles apart) are the ones to take first.
Even at 41,443 LUT4 the core does not fit beside the shell.
