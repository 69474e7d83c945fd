# Variant E, full place and route

The whole variant E design was taken through the flow with the real LPF. At
commit `89d05f0` it did not fit (132 % of the logic cells). At commit `d1aabad`,
with the area version of the cluster core, the shared lane training and the
smaller lane monitoring, it packs into 82 % of the logic cells, but none of
nextpnr's three placers produced a routed design in the time the runs were
given. There is therefore no clock figure and no placement picture of it yet.

```
make pack VARIANT=E                      # synthesis, then nextpnr-ecp5 --pack-only
make pnr VARIANT=E SEED=1                # static placer, the committed flow
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --json l1calo.json --lpf constraints/l1calo.lpf \
    --placer heap --seed 1                                  # also with --placer-heap-beta 0.8
nextpnr-ecp5 ... --placer sa --seed 1
```

## Synthesis and packing

| Commit | LUT4 (carry halves counted) | Flip-flops | DP16KD | MULT18X18D | Logic cells after packing |
|---|---|---|---|---|---|
| `89d05f0` | 99,138 | 71,588 | 81 | 68 | 110,766 (132 %) |
| `d1aabad` | 59,130 | 53,813 | 113 | 41 | 68,542 (82 %) |

From the packer of `d1aabad` (`make pack VARIANT=E`):

```
Info:     Total LUT4s:     61704/83640    73%
Info:         logic LUTs:  36458/83640    43%
Info:         carry LUTs:  22672/83640    27%
  TRELLIS_FF         53813 /   83640
  TRELLIS_COMB       68542 /   83640
```

The placement runs below used a working tree of the same session whose sort
was one version older (68,652 logic cells after packing). In that netlist the
packer adds 6,832 logic cells to the synthesis count: two carry cells to each
of the 1,707 carry chains, one that feeds the constant carry in and one
that brings the last carry out to the fabric (1,709 chains use their carry out,
mostly comparisons written as subtractions). The cluster core alone is 39,275
logic cells after packing against 33,777 LUT4 in synthesis.

## Placement

| Placer | Outcome |
|---|---|
| static, seed 1 | spread to 9.7 % logic overlap in 612 iterations, then stayed in strict legalisation for more than 50 minutes and was stopped |
| heap, seed 1, default and `--placer-heap-beta 0.8` | failed in its first strict legalisation |
| heap, `--placer-heap-cell-placement-timeout 0` | stayed in its first strict legalisation for 20 minutes and was stopped |
| static, seed 2, netlist of `d1aabad` | spread to 9.9 % logic overlap, then stayed in strict legalisation for more than 80 minutes and was stopped |
| heap, `--placer-heap-beta 0.6`, no attempt limit, netlist of `d1aabad` | stayed in its first strict legalisation for more than 80 minutes and was stopped |
| sa, seed 1 | placed every cell legally at random in 131 s, then annealed from a wire length of 12.3 M to 11.1 M in 30 iterations (about 20 minutes) and was stopped |

```
Info: overlap: COMB=9.7%, FF=3.1%, RAM=0.0%, MUL=0.0%
Info: Strict legalising 73034 cells...
ERROR: Unable to find legal placement for cell 'g_core_e.u_core.g_group[3].u_builder.masked_TRELLIS_FF_Q_136'
    of type 'TRELLIS_FF' after 10001 attempts, check constraints and utilisation.
Info:   initial placement placed 123050/123050 cells
Info:   at iteration #30: temp = 0.004475, timing cost = 20472, wirelen = 11083507
```

The annealing placer shows that a legal placement exists, so the two
analytical placers fail in their legalisers, not on an impossible design. The
cell named in the heap error is one of 13 flip-flops of a builder's masked
energy, which share a synchronous reset driven by logic and take their data
from other flip-flops. The core alone (47 % of the logic cells) places with
both analytical placers.

## Cause of the legaliser failures

The reset nets were tested as the cause on a copy of the synthesized netlist of
`d1aabad`. In it, the 9,130 flip-flops of the 636 logic-driven synchronous
resets of the core (a builder's masked energy is cleared by
`masked <= in_time ? span : 0`, one reset net per crystal and row) were given
one common reset net. That netlist computes other results and was used for
this test only. The heap placer then legalised it at once and went on:

```
Info:   of which strict legalisation: 119.94s
Info: Running simulated annealing placer for refinement.
```

The same test netlist then went to the router, which after about an hour
still had 231,988 of its 295,879 arcs to route, and 72,176 of the 235,000 arcs
it had routed so far had ripped up others, so routing at this density would be
slow or fail even with the placement solved:

```
Info: Routing 295879 arcs.
Info:     235000 |    72176     162823 |  468   532 |    231988|     136.34    3444.71|
```

nextpnr checks that the flip-flops placed in one tile agree in their clock and
reset nets (the source of an older nextpnr was read, not that of the version
run), so each of these 636 groups of 13 needs slices of its own, and at 82 % of
the logic cells the legalisers do not find them.

Writing the mask as an AND (`masked <= span & {13{in_time}}`) removes 378 of
the core's 636 such groups, but the core alone then packs to 43,890 logic cells
instead of 39,275, which would take the design to about 87 %. It was not
adopted.

## Whole core alone

The cluster core was placed and routed out of context at its own clock to see
its paths before they meet the shell (static placer, seed 1):

```
Warning: Max frequency for clock 'clk': 76.30 MHz (FAIL at 93.75 MHz)
routing  3.90  4.30 Net time_window_TRELLIS_FF_DI_Q[2] (72,29) -> (34,77)
```

The worst path starts at the single `time_window` register, which reaches every
builder across the device, and runs through about seven logic levels of a
builder's in-time selection. With a copy of the image registers in each builder
and shorter strip and bounds logic, the core alone reaches 101.0 MHz on seed 1
(`runs/ooc/core.md`, "Whole core placed alone"); that core was not yet placed
in the whole design.

## Cause and what follows

The design is still too dense for the placers: 82 % of the logic cells against
the 63 % that the customer's estimate of about 53,000 LUTs implies. The cluster
core is 33,878 LUT4 against about 25,500 estimated for the cluster processors,
the sort and the output link, and the packer's carry cells add 10 % to the
design. What follows is the masked energies without a reset net of their own (the
mask applied where no new logic cell is needed, or fewer and wider groups),
fewer carry chains in the core (comparisons that use a sum bit instead of the
carry out, which saves the feed-out cell), and local copies of the image
registers in each builder for the core's own timing.

Not run: routing, timing, hold, other seeds, the bitstream.
