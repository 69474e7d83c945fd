# Variant E, first full place and route

The whole variant E design was taken through the flow at commit `89d05f0` with
the real LPF, to find how far it is from placing on the LFE5U-85F-8BG756. It
does not fit, so it was not placed, routed or timed, and there is no placement
picture and no clock figure of it.

```
make pack VARIANT=E                      # synthesis, then nextpnr-ecp5 --pack-only
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --json build/synth/E/latest/l1calo.json \
    --lpf constraints/l1calo.lpf --placer static --seed 1 --report report.json   # stopped after 25 min
```

`make pnr VARIANT=E SEED=1` reruns the same from committed files.

## Synthesis and packing

Yosys `synth_ecp5 -nowidelut` took 18 to 26 minutes, depending on the load of
the machine. nextpnr's packer goes on past a full device and reports:

```
  TRELLIS_FF         71588 /   83640
  TRELLIS_COMB      110766 /   83640
  TRELLIS_RAMW         434 /   10455
  DP16KD                81 /     208
  MULT18X18D            68 /     156
  EHXPLLL                3 /       4
reports: error: the design does not fit the device: TRELLIS_COMB 110766 of 83640
```

The logic cells are 132 % of the device. Yosys counts 99,138 LUT4 with carry
halves counted, of which the cluster core is about 65,500 (its own synthesis,
`runs/ooc/core.md`) and the 32 receive lanes about 18,100 to 23,600.

## Placement

The static placer was run anyway, with a 25-minute limit, to see whether it
would report the overflow. It does not: it keeps spreading, and when the limit
stopped it after 1,781 iterations the logic overlap was 25.8 %, close to the
24 % that 110,766 cells on 83,640 sites cannot go below:

```
Info: overlap: COMB=25.8%, FF=4.9%, RAM=0.0%, MUL=0.0%
```

An earlier run of a working-tree netlist of the same design (98,812 LUT4,
110,486 logic cells) stopped by a 60-minute limit after 3,425 iterations at
24.7 % overlap.

## Cause and what follows

The cluster core is about 2.6 times the estimate the device budget rests on,
because its builders, claim arbiters and accumulators handle the worst case (a
surviving seed in every other column with its own time) at the full row rate
with a fixed latency. An area version reached 41,443 LUT4 with 14 more cycles of
latency, which the 700 ns limit does not allow (`runs/ooc/core.md`). The fit
needs a core near 25,000 LUT4 and the receive lanes near their estimate, or
cycles saved elsewhere on the latency path to pay for a slower core. The pack
check now fails on an over-full device, and `pack:E` is a listed known miss.

Not run: routing, timing, hold, other seeds, the bitstream.
