# Pin-plan build

The pin-plan top (`rtl/top/pinplan_top.sv`) has every port of the pin table,
the three PLLs, the transmit bridge with its ECLKSYNCB, the three CLKDIVF
dividers, the edge clock synchronizers, one DELAYF and IDDRX2F per receive
lane, the ODDRX2F cells of the output link, the RGMII DDR cells and a counter
or parity register in every clock domain. It was synthesized and routed with
the generated LPF, and the routed configuration was packed into a bitstream.

```
python3 constraints/pinplan.py --lpf constraints/l1calo.lpf --rst doc/spec/pins.rst
make pinplan        # flow/pinplan.sh: yosys read_slang, synth_ecp5 -nowidelut,
                    # nextpnr-ecp5 --85k --package CABGA756 --speed 8 --lpf ... --placer static --seed 1,
                    # ecppack, then flow/pinplan_check.py on the log, the clock routes and the configuration
```

## First attempt: output link on the right side

The first pin table followed the architecture plan: the output link in bank 2,
the transmit edge clock on right edge clock 0 through the right ECLKBRIDGECS,
the reference on LRC_GPLL0 (bank 3) and the oscillator on URC_GPLL1 (B29).
Packing stopped:

```
Info: Promoted 'tx_eclk' to bank 2 ECLK0.
Info: Promoted 'rx_left_eclk' to bank 6 ECLK0.
Info: Promoted 'rx_right_eclk' to bank 3 ECLK0.
ERROR: failed to route bank 3 ECLK0 to X126/Y46/CLKDIV0.CLKI
```

The right bridge drives only edge clock 0 of banks 2 and 3, and its two inputs
are the ECLKI0 selectors of both right banks. The right side has two CLKDIVF,
and CLKDIV0 takes edge clock 0 of bank 2 or bank 3, never both. The plan is
legal in the silicon only with the right forwarded clock on edge clock 1 of
bank 3 (ECLKSYNC1 and CLKDIV1), but nextpnr gives each bank the first free edge
clock in netlist order and has no constraint to choose another, so the right
lanes always take edge clock 0 and collide with the transmit divider.

The left side is the mirror image with the opposite numbering: the left bridge
uses the ECLKI1 selectors and drives edge clock 1. The left forwarded clock
then takes edge clock 0 of bank 6 with CLKDIV0, and the transmit clock takes
edge clock 1 of bank 7 with CLKDIV1, which is also the placer's own choice.
The output link moved to bank 7, and the transmit PLLs moved with it, since
only the two left PLLs reach the left edge clock selectors.

## Second attempt: output link on the left side

| Item | Right-side plan | Left-side plan (built) |
|---|---|---|
| Output link pairs | bank 2 (L31, K27, H27) | bank 7 (H2, K2, L2) |
| Bridge, transmit edge clock | right ECLKBRIDGECS0, ECLK0, CLKDIV0 | left ECLKBRIDGECS1, bank 7 ECLK1, CLKDIV1 |
| Right forwarded clock | bank 3 ECLK1 wanted, ECLK0 given | bank 3 ECLK0, right CLKDIV0 |
| Left forwarded clock | bank 6 ECLK0, CLKDIV0 | unchanged |
| Reference | LRC_GPLL0 (AD32, bank 3) | LLC_GPLL0 (AD1, bank 6), a C/D pair |
| Transmit PLL on the reference | lower-right | lower-left |
| Transmit PLL on the oscillator | upper-right, B29 | upper-left, PCLKT0_0 (C17, bank 0) |
| Core PLL | another PLL on the reference | lower-right, reference through a DCCA |
| RGMII receive clock | PCLKT1_1 (E17) | PCLKT1_0 (A18) |
| Result | packing failed | routed, bitstream packed |

The oscillator moved from a PLL-only input to PCLKT0_0, which reaches both the
upper-left PLL and the primary clock tree, so `eth_clk` comes from a dedicated
clock pin. The RGMII receive clock moved from PCLKT1_1, which reaches the
clock tree only through a DLLDEL site, to PCLKT1_0. The core PLL cannot share
the reference pin's dedicated input, so the reference reaches it through a DCCA
and the primary clock tree (its first leg, from the pin to the DCC, is general
routing). An earlier try without that DCCA routed the reference along the whole
bottom edge in general routing. The PLL feedback is internal (`INT_OP`), which
keeps general routing out of every PLL loop.

## Result

`flow/pinplan_check.py` reads the nextpnr log, a dump of the routed clock nets
and the textual configuration:

```
pass  transmit edge clock on bank 7 ECLK1 through the bridge (1 in pnr.log)
pass  left edge clock on bank 6 ECLK0 (1 in pnr.log)
pass  right edge clock on bank 3 ECLK0 (1 in pnr.log)
pass  left forwarded clock enters by PCLKT6_0 (1 in clock_routes.txt)
pass  right forwarded clock enters by PCLKT3_0 (1 in clock_routes.txt)
pass  reference reaches the lower-left PLL on its dedicated input (1 in clock_routes.txt)
pass  oscillator reaches the upper-left PLL and the clock tree by PCLKT0_0 (1 in clock_routes.txt)
pass  RGMII receive clock enters by PCLKT1_0 (1 in clock_routes.txt)
pass  reference PLL drives bridge input 0 (1 in clock_routes.txt)
pass  oscillator PLL drives bridge input 1 (1 in clock_routes.txt)
pass  bridge output through its ECLKSYNCB (1 in clock_routes.txt)
pass  core PLL on the lower-right site (1 in clock_routes.txt)
pass  LVDS inputs on C/D pairs (6 in pinplan.config)
pass  LVDS inputs in all (70 in pinplan.config)
pass  input termination in all (35 in pinplan.config)
pass  true LVDS outputs (6 in pinplan.config)
16 passed, 0 failed
```

The three LVDS inputs on C/D pairs (both forwarded clocks and the reference)
are configured as `INPUT_LVDS` with the 100 ohm termination, and ecppack
accepted the configuration. The Trellis database lists `INPUT_LVDS` for PIO C
of every left and right PIC tile, and `OUTPUT_LVDS` only for PIO A, which the
pin table generator checks for every port.

| Clock | Achieved (MHz) | Constraint (MHz) |
|---|---|---|
| core_clk | 515.20 | 93.75 |
| rx_left_clk | 157.73 | 150.00 |
| rx_right_clk | 167.00 | 150.00 |
| tx_clk | 283.77 | 150.00 |
| eth_clk | 515.20 | 125.00 |
| rgmii_rx_clk | 647.25 | 125.00 |

The receive figures are the XOR of sixteen lanes in one register level, spread
from rows 47 to 92, and say nothing about the lane logic. Utilization: 98 LUT
cells, 45 flip-flops, 3 of 4 PLLs, 7 DCCA, 3 of 10 ECLKSYNCB, 3 of 4 CLKDIVF,
1 of 2 ECLKBRIDGECS, 59 I/O, 35 IOLOGIC and 11 SIOLOGIC.

## The top level before integration

`l1calo_top` with the clock network, the controller and the 32 receive lanes,
but with no shell, cluster core, output link or MAC, synthesizes (424 LUT4,
197 flip-flops, 3 PLLs) and packs (`make synth`, `make pack`). Place and route
fails, and is expected to until the shell is attached: the lane outputs drive
nothing, so synthesis removes the lanes and their IDDRX2F cells, no I/O
register uses an edge clock, nextpnr promotes none of them, and both receive
ECLKSYNCB cells are left to the placer:

```
ERROR: Cell 'u_clocks.u_rx_left_sync' cannot be bound to bel 'X0/Y46/ECLKSYNC0_BK7' since it is already bound to cell 'u_clocks.u_rx_right_sync'
```

The static placer stops on an assertion (`placer_static.cc:283`) at the same
point, and the heap and SA placers give the message above. The timing check of
the flow also fails on this netlist, because `core_clk`, `tx_clk` and
`rgmii_rx_clk` clock no register yet and their constraints are not applied.

Not checked here: the timing of the edge clocks and of the IDDRX2F and ODDRX2F
gearing (nextpnr does not time them), the dynamic behaviour of the bridge and
of ECLKSYNCB stop, which only the behavioural models of the clock testbench
exercise, and the relock phase of the PLLs. Only seed 1 was run.
