# Floorplan and shell lock trials

The top level does not yet instantiate the shell or a cluster core, so
`make release-pnr` was not run on the project's own netlist. The floorplan was
tried on the netlists that exist:

* the variant E core alone (`read_slang rtl/common/*.sv rtl/core/*.sv --top cluster_core_e`, `synth_ecp5 -nowidelut`),
* two scratch tops that copy `l1calo_top` and add the `l1calo_shell` with its
  lane I/O cells, one with a 36-register stub in place of the core (stub E) and
  one with a different stub (stub N),
* a third scratch top with a stand-in `cluster_core_e` that has the real
  core's instance and bus names (`g_builder[b]`, `u_finder`, `s1_row`, `h1_row`,
  `u_sort`) and its twelve-column builder spans, at about 10,400 LUT4.

Every run used `nextpnr-ecp5 --85k --package CABGA756 --speed 8` with the
pin-plan LPF, seed 1 and one thread. None of the scratch tops is committed.

## The shell must be kept as its own level

read_slang flattens the whole design unless it is given
`--best-effort-hierarchy` (or `--keep-hierarchy`), so the `keep_hierarchy`
attribute of `l1calo_shell` never reaches synthesis. In the flattened stub E
build, Yosys names 6,731 cells of the top module after top-level nets, and only
12,794 of the 49,976 cells of the kept shell have the same name in both builds.
With `--best-effort-hierarchy` the two stub builds give identical shells:

```
$ python3 flow/floorplan/lock.py match stubE/l1calo.json stubN/l1calo.json
shell cells: 49976 in stubE/l1calo.json, 49976 in stubN/l1calo.json
  same name             49976 of 49976 (100.00 %)
  same name and type    49976 (100.00 %)
  same connections      49976 (100.00 %)
```

The kept shell is larger than the flattened one (24,418 LUT4, 2,184 CCU2C,
22,064 flip-flops, 107 DP16KD and 32 MULT18X18D, against 20,214 LUT4 and 72
DP16KD), because the empty `register_master` level is no longer folded into
constants. The option also adds `$scopeinfo` cells, which `flow/reports.py`
counts as unmapped, so synthesis must delete them (`delete t:$scopeinfo`)
before writing the netlist.

## The variant E core does not fit

The core alone maps to 48,612 LUT4, 12,492 CCU2C (73,596 LUT4 sites), 48,745
flip-flops, 72 distributed RAMs, 5 DP16KD and 18 MULT18X18D. The budget of the
specification is 25,500 LUT4. The fill check before placement stops the run:

```
floorplan: error: region core needs 81416 TRELLIS_COMB bels and has 40392 free (limit 85 %)
floorplan: error: region core needs 48745 TRELLIS_FF bels and has 40392 free (limit 85 %)
floorplan: error: region builder0 needs 3771 TRELLIS_COMB bels and has 2288 free (limit 85 %)
hooks.FloorplanError: 38 regions are over their fill limit, see floorplan.txt
```

Each builder needs about 3,700 LUT sites against 2,288 to 2,640 in its region,
and the seed finder columns about 130 against 880 to 1,056. With the kept
shell (about 33,500 LUT sites) the design needs some 115,000 LUT sites, and the
device has 83,640, so no floorplan places it. The assignment itself was checked
on this netlist: every builder, every column and the sort received cells, and
all 130,256 packed cells resolved to a region, the carry cells added by the
packer included.

## Placer and regions

| Run | Constraints | Placer | Result |
|---|---|---|---|
| stub E | none | static | routed in 1,373 s, core_clk 50.99 MHz, rx_left_clk 130.11 MHz, rx_right_clk 127.57 MHz |
| stub E | shell outside the core, store logic in small regions | HeAP | stopped: a store carry chain could not be legalized |
| stub E | the same | static | stopped by hand after 22 min in strict legalization |
| stub E | store logic in small regions only | static | stopped by hand after 23 min in strict legalization |
| stand-in core | core regions, store RAMs bound | HeAP | stopped: `Unable to find legal placement for cell 'u_core.g_builder[9].u_builder.masked_q_TRELLIS_FF_Q_48'` after 166,891,733 attempts |
| stand-in core | core regions, store RAMs bound, shell free | static | routed in 1,656 s, 78 column cells 1 to 3 tiles outside their region, 26,647 shell cells inside the core rectangle |
| stand-in core | core regions, store RAMs bound, shell outside the core | static | placed in 838 s with no cell outside its region |

Three causes were found. First, the packer joins a carry chain with the
flip-flops its outputs feed, and Yosys often names those flip-flops after a net
outside the store, so the chain was split between two regions and could never
be placed; the pre-placement script now gives a chain, and a LUT with the
flip-flop it alone feeds, one region. Second, name-based store regions caught
shared logic that Yosys had named after a store's input (a LUT with 209 loads
in the lanes was put in the region of store 0); only the processor copy block
RAMs are now tied to the stores, and they are bound to fixed sites. Third,
the annealing refinement of nextpnr 0.11.1 checks the region of the cell it
moves but not of the cell it displaces, which pushed 78 column cells into the
neighbouring builder's slab when shell cells shared the core rectangle; a
pre-routing script moves any such cell back, and none was needed once the
shell was kept out of the rectangle. The HeAP placer failed in both trials
with regions, so the floorplan is used with the static placer.

Leaving the shell free is not an option: in the stand-in run 26,647 shell and
top cells settled inside the core rectangle, and the lock would have kept them
there for variant N.

## Not run or not met

The release runs (`make release-pnr`) and the shell lock (`make shell-lock`)
were not run on the project's netlist, which has neither the shell nor a core
yet, and `constraints/shell_placement.csv` is therefore not written. Timing was
not met in any trial: the stub tops miss core_clk in the shell's epoch control
(19.6 ns, 13.9 ns of it routing, `rtl/shell/epoch_control.sv` line 299) and in
the stand-in sort, and both receive clocks reach only 128 to 136 MHz. Only
seed 1 was run.
