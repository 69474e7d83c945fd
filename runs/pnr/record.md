# Floorplan and shell lock trials

The floorplan was checked on the integrated variant E netlist up to the fill
check before placement, which it does not pass, and the shell lock and the
release target were run on smaller netlists that can be placed. Variant N has
no core, so neither variant has a release summary yet. The smaller netlists
were built from scratch tops, not committed, that copy `l1calo_top`:

* the variant E core alone (`read_slang rtl/common/*.sv rtl/core/*.sv --top cluster_core_e`),
* stub E and stub N: the shell with its lane I/O cells, and two different
  36-register stubs in place of the core,
* stand-in: the shell and a stand-in `cluster_core_e` with the real core's
  instance and bus names and its twelve-column builder spans (about 10,400 LUT4),
* mini E and mini N: the clock network and lane I/O cells of the top, a small
  shell with 36 column stores, and two small cores with the real names
  (`g_core_e.u_core` and `g_core_n.u_core`).

Every run used `nextpnr-ecp5 --85k --package CABGA756 --speed 8`, the pin-plan
LPF, one thread and the static placer unless the table says otherwise.

## The shell must be kept as its own level

read_slang flattens the whole design unless it is given
`--best-effort-hierarchy`, so the `keep_hierarchy` attribute of `l1calo_shell`
never reaches synthesis. In the flattened stub E build only 12,794 of the
49,976 cells of the kept shell have the same name, and Yosys names 6,731 cells
of the top module after top-level nets. With the option the two stub builds
give identical shells:

```
$ python3 flow/floorplan/lock.py match stubE/l1calo.json stubN/l1calo.json
shell cells: 49976 in stubE/l1calo.json, 49976 in stubN/l1calo.json
  same name             49976 of 49976 (100.00 %)
  same name and type    49976 (100.00 %)
  same connections      49976 (100.00 %)
```

The option also adds `$scopeinfo` cells, which `flow/reports.py` counts as
unmapped, so synthesis deletes them (`delete t:$scopeinfo`) before writing the
netlist. The kept shell is larger than the flattened one (24,418 LUT4, 2,184
CCU2C, 22,064 flip-flops, 107 DP16KD and 32 MULT18X18D, against 20,214 LUT4 and
72 DP16KD), because the empty `register_master` level is no longer folded into
constants. The shell netlist changes with every shell edit, so a lock is only
valid for the netlist it was exported from: a stand-in build made an hour
after the stub builds matched only 32.5 % of their shell cell names.

## Variant E does not fit its regions

The integrated variant E top (commit `85a0a5b`) was synthesized with
`--best-effort-hierarchy` and `delete t:$scopeinfo` in a scratch folder, since
`flow/synth.sh` does not yet keep the shell. The assignment found the core
under `g_core_e.u_core.` and the shell under `u_shell.`, and gave every builder
(about 3,800 cells each), every column (about 300) and every store RAM its
cells. The fill check before placement then stopped the run:

```
floorplan: 210 cells moved to the region of their carry chain or LUT
floorplan: 36 store RAMs placed in row 46
floorplan: 183029 cells constrained to 57 regions, report in floorplan.txt
floorplan: error: region outside needs 37872 TRELLIS_COMB bels and has 43248 free (limit 85 %)
floorplan: error: region core needs 72291 TRELLIS_COMB bels and has 40392 free (limit 85 %)
floorplan: error: region core needs 44825 TRELLIS_FF bels and has 40392 free (limit 85 %)
floorplan: error: region builder0 needs 3148 TRELLIS_COMB bels and has 2288 free (limit 85 %)
```

| Region | LUT sites needed | LUT sites free | Fill |
|---|---|---|---|
| core rectangle | 72,291 | 40,392 | 179.0 % |
| a builder with its two columns | 3,058 to 4,899 | 2,288 to 2,640 | 116 to 214 % |
| a seed finder column | 127 to 147 | 880 to 1,056 | 12 to 17 % |
| outside (shell) | 37,872 | 43,248 | 87.6 % |
| top band | 603 | 10,824 | 5.6 % |

Both parts are over their budget (25,500 LUT4 for the core, 27,660 for the
shell), so neither fits the area its budget gives it. The core alone, from its
own synthesis of an earlier revision, needed 81,416 LUT sites, and all 130,256
of its packed cells also resolved to a region.

## Placer and regions

| Netlist | Constraints | Placer | Result |
|---|---|---|---|
| stub E | none | static | routed in 1,373 s, core_clk 50.99 MHz, rx_left_clk 130.11 MHz, rx_right_clk 127.57 MHz |
| stub E | shell outside, store logic in 36 small regions | HeAP | stopped: a store carry chain could not be legalized |
| stub E | the same | static | stopped by hand after 22 min in strict legalization |
| stand-in | core regions, store RAMs bound, shell free | HeAP | stopped: `Unable to find legal placement for cell 'u_core.g_builder[9].u_builder.masked_q_TRELLIS_FF_Q_48'` after 166,891,733 attempts |
| stand-in | core regions, store RAMs bound, shell free | static | routed in 1,656 s, 78 column cells 1 to 3 tiles outside their region, 26,647 shell cells inside the rectangle |
| stand-in | core regions, store RAMs bound, shell outside | static | placed in 838 s, no cell outside its region; router1 and router2 stopped by hand with 120,000 and 12,000 overused wires |
| stand-in | the same, store logic in one band (Y 42 to 50) | static | stopped by hand after 10 min in strict legalization |
| stand-in | the same, store logic free | static | stopped by hand after 20 min in the first annealing iteration |
| mini E | core regions, store RAMs bound, shell outside, top logic outside | static | eth_clk 86.79 MHz: the clock controller scattered along the rectangle's edges |
| mini E and N | the same, top logic in the top band | static | every clock met on all seeds (below) |

Five causes were found. The packer joins a carry chain with the flip-flops its
outputs feed, and Yosys often names those flip-flops after a net outside the
store, so a chain was split between two regions and could never be placed; a
chain, and a LUT with the flip-flop it alone feeds, now share one region.
Name-based store regions caught shared logic that Yosys had named after a
store's input (a LUT with 209 loads in the lanes went to the region of store 0);
only the processor copy block RAMs are now tied to the stores, bound to fixed
sites. The annealing refinement checks the region of the cell it moves but not
of the cell it displaces, which pushed 78 column cells into the neighbouring
builder's slab; `pre_route.py` moves such cells back (7 cells in mini N seed 1).
A cell without a region next to the outside region hangs the annealer, since it
can push an outside cell into the rectangle, where no nearby site is legal for
it; every logic cell now has a region. The HeAP placer failed in both trials
with regions, so the floorplan uses the static placer. Cells pushed out of the
rectangle during legalization are scattered along its edges, which cost the
clock controller its eth_clk frequency until the top level got its own band.

The picture `trial-shell-free.png` shows the stand-in with the shell free: the
shell's core_clk cells (red) fill the rectangle between the builders (violet).
`trial-floorplan.png` shows mini N seed 1 with the shell locked.

## The lock flow on the mini design

The mini netlists were made with `--best-effort-hierarchy`, and
`lock.py match` found all 381 shell cells equal in name, type and connections.

```
NETLIST=mini0.json SHELL_PLACEMENT=lock.csv bash flow/floorplan/shell_lock.sh   # 86 s
NETLIST=mini0.json SHELL_PLACEMENT=lock.csv SEEDS="1 2 3 4" JOBS=2 VARIANT=E bash flow/floorplan/release.sh   # 216 s
NETLIST=mini1.json SHELL_PLACEMENT=lock.csv SEEDS="1 2 3 4" JOBS=2 VARIANT=N bash flow/floorplan/release.sh   # 332 s
```

The lock holds 406 shell cells. Variant N bound all of them before placement
and found them on the same bels after routing:

```
floorplan: shell lock bound 406 cells, 0 were already placed
floorplan: 7 of 7 cells moved back into their region after placement
floorplan: 5006 placed cells in their regions, 406 locked cells on their bels
shell placement: 406 of 406 cells on the same bel (100.00 %)
```

| Mini N clock | Constraint (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| core_clk | 93.75 | 188.75 | 187.48 | 188.79 | 188.11 |
| tx_clk | 150 | 465.98 | 465.98 | 465.98 | 465.98 |
| rx_left_clk | 150 | 314.07 | 314.07 | 314.07 | 314.07 |
| rx_right_clk | 150 | 445.83 | 457.46 | 457.46 | 457.46 |
| eth_clk | 125 | 196.70 | 182.55 | 198.97 | 194.86 |
| rgmii_rx_clk | 125 | 553.71 | 535.62 | 553.71 | 535.62 |
| worst hold slack (ns) | | +0.36 | +0.36 | +0.36 | +0.36 |

Three damaged lock files were applied to mini N, and each stopped the run
before placement with nextpnr status 125:

```
floorplan: error: 1 shell cells have no locked placement, first ['u_shell.a_CCU2C_A1$CCU2_COMB1']
floorplan: error: 1 locked cells are not in this netlist, first ['u_shell.ghost_TRELLIS_FF_Q']
floorplan: error: bel X21/Y2/SLICEA.K0 of u_shell.a_CCU2C_A1$CCU2_COMB1 is taken
```

(These three came from an earlier, smaller mini shell with one 16-bit
accumulator, run with `--lpf-allow-unconstrained`; the release scripts never
give that option.)

## Not run or not met

The release runs and the shell lock were not run on the project's netlist:
variant E stops at the fill check above and variant N is not built, and
`make release-pnr VARIANT=N` stops with `variant N is not built: its synthesis
failed`. `constraints/shell_placement.csv` is therefore not written, and
`runs/pnr/E-summary.md` and `N-summary.md` do not exist. The project's
`flow/synth.sh` does not yet keep the shell as its own level. In the stub and
stand-in runs the outside area is 77 % full of shell logic cells and routing
did not converge within 40 minutes. Timing was met only on the mini design:
the stub tops miss core_clk in the shell's epoch control (19.6 ns, 13.9 ns of
it routing, `rtl/shell/epoch_control.sv` line 299) and the receive clocks reach
128 to 136 MHz. The hold check uses nextpnr's delays, which leave out clock
skew.
