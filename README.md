# hollyford-l1calo

FPGA image source for a time-multiplexed calorimeter trigger board on an
LFE5U-85F-8BG756. Every 1.28 us the board receives a whole 30 x 36 crystal image
over 32 LVDS lanes at 600 Mb/s, finds electron and photon clusters with a ring of
cluster processors at 93.75 MHz, and sends a sorted cluster list on a two-pair
output link a fixed time after the image's last lane word. One SystemVerilog
source builds as variant E (phi strip merging) or variant N (5x5 isolation and a
pair count) by the top-level parameter `VARIANT`.

The documents are in `doc/`: the specification (`doc/specification.rst`, with
its sections in `doc/spec/`), the board's interfaces (`doc/interface.rst`) and
the design review table (`doc/design_review.rst`).

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | the design: `top` (pins, clocks, resets, lock phase check), `rx` (receive lanes), `shell` (maps, stores, epoch, registers, readout builder), `core` (cluster core of both variants), `tx` (output formatter and link), `eth` (RGMII, register protocol), `common` |
| `model/` | bit-exact Python model of both variants, with unit tests written from the specification |
| `tests/cases/` | test images with the model's expected results, their generator, the standard channel map, and the protocol replay cases |
| `tests/mutants/` | planted-bug table, drawing script and runner |
| `tb/` | unit testbenches, the top-level testbench, and behavioural models of the ECP5 primitives |
| `formal/` | Murphi models of the register protocol |
| `constraints/` | pin plan, its generator and checker, the LPF |
| `flow/` | synthesis, packing, place and route, floorplan and reports |
| `runs/` | records of the runs that decided something, with report excerpts |

## Build and test

The test command, which `.ci/run` calls after installing what it needs, is

    make test

It lints the RTL of both variants, runs the model's unit tests and the other
Python tests, regenerates the test images and compares them, checks that the
documents build, runs the unit testbenches (the cluster core in both variants),
runs the short top-level testbench scenarios of variant E and scenario `images`
of variant N, the relock and fault scenarios of both variants, synthesizes both variants and packs them for the device, and runs
the planted-bug checks, all side by side. It needs Yosys with `read_slang`,
nextpnr-ecp5 with the Trellis database, Verilator 5, Icarus Verilog 13 and
Python 3.11 with pytest. A clean-clone run of `.ci/run` with an empty home
folder passed in 27.3 minutes (1,639 s) at `7f7b194` (the RTL of `6bb7057`),
with four place-and-route runs sharing the machine. The top-level
testbench builds file by file at -O1, one build per variant shared by every
scenario, and `make sim-short` runs its eight scenarios at once. The synthesis
of each variant, about 9 minutes, and the testbench runs are the longest
chains.

Other targets, run outside continuous integration:

| Target | Work |
|---|---|
| `make model` | both Murphi models and their broken rule sets (Debian package rumur) |
| `make pinplan` | the early pin-plan build through place and route |
| `make pnr VARIANT=E SEED=1` | full place and route of one variant on one seed, with timing-driven placement (`PNR_TMDRIV=0` without), and the clock, crossing and hold checks on the routed report, with the worst setup path of every unit in `setup_units.csv` (stops after `PNR_HOURS`, default 4) |
| `make area VARIANT=E` | synthesis with the hierarchy kept, counts by unit of the customer's estimate |
| `make release-pnr VARIANT=E` | one variant (`VARIANT=N` for the other) on four seeds, with the summary table |
| `make sim-long` | long top-level runs with random images |
| `make sim-faults` | top-level scenarios of the settings and live bank through a relock, a lane that joins after the collection, a relock without the lanes that have stored arrivals, a lowered release point, start-ups with a side that trains late, with two late lanes and with the latest lane trained last (both variants) and the pair count (variant N) |
| `make sim-relock` | top-level relock scenarios after lost lanes, a lost side, short clock holds, board resets, the forwarded clocks lost with the reference, and an unchecked run, both variants |
| `make ooc UNIT=<module> FREQ=<MHz>` | out-of-context timing of one unit |
| `make unit-clocks-before` | the clock testbench on the lock phase check of `d27b119`, where its checks of lost lanes and pauses must fail |

The build folder `build/` may be a symbolic link to a cache. Every stage keys
its output by the content of its inputs, so a rerun redoes only what changed.

## Status

The figures below come from the runs recorded under `runs/` and from the
commits named. Both variants are built end to end at full width from one
source and are checked against the model. At `6bb7057` variant N routes on
all four seeds and misses timing on six of its seven timed clocks with hold
met, and variant E did not finish routing on any seed. The customer's targets
stand as written; those not met are listed here with their causes.

| Item | State |
|---|---|
| Specification, interfaces, review table | written (`doc/`), with a timing budget for each external interface; the documents build without warnings (`make docs`) |
| Reference model | both variants, with the readout datagram and the pair count above `pair_threshold`; its unit tests pass; every worked example matches its hand answer |
| Test images | 71 generated cases with expected results, and 11 protocol replay cases |
| Register protocol | both Murphi models pass and nine broken rule sets fail as expected (`make model`, `runs/model/summary.md`) |
| Unit testbenches | receive lane with the end of the first training pass, and the divider edge check, transmit link, clocks and resets with the lock phase check from every lane, shell (settings kept through core and transmit resets, no collection while a side is in its first training pass, the epoch move onto a slowest lane that missed the collection, no move for the collection's own lanes, collection without stored lanes, lower release point), cluster core E and N (bit-exact), Ethernet, readout builder against the model's datagrams: all pass |
| Top-level testbench | every register access through the RGMII pins; in `make test` for variant E the short scenarios (`images`, `lost_lane`, `rx_resets`, `fwd_clock_stop`, `board_reset`, `ref_loss`, `registers`, `protocol`), for variant N `images`, and for both variants the relock scenarios (`make sim-relock`) and the fault scenarios (`make sim-faults`, with the start-up scenarios `startup_skew`, `startup_training` and `startup_race`); all pass in the clean-clone run at `7f7b194` (the RTL of `6bb7057`), with no listed known miss |
| Synthesis at `6bb7057` | E 67,424 LUT4 (carry halves counted), 62,130 flip-flops, 114 block RAMs, 43 multipliers; N 56,679 LUT4, 55,852 flip-flops |
| Packing at `6bb7057` | E 70,156 of 83,640 logic cells (84 %), N 59,483 (71 %) |
| Place and route of variant E | did not route on four seeds at `6bb7057` (18,508 to 22,016 overused wires at best when stopped after 1 h 39 min, `runs/pnr/variant-e.md`) |
| Place and route of variant N | four seeds at `6bb7057`: core 72.8 to 80.2 MHz, hold met on every timed clock, every crossing within its bound (`runs/pnr/variant-n.md`) |

No ECO script or patch of a placed or routed design exists in this project;
every place-and-route figure comes from `make pnr` on the committed flow.

The top-level testbench reaches every register through the RGMII pins, with a
PHY model whose receive clock drifts against the oscillator and a host model
that judges every response frame (`tb/top/README.md`). Domain resets other than
the board reset are made by forcing hold registers of the clock and reset
controller, since no pin resets one domain alone. The testbench shortens the
training dwell of the receive lanes and sends idle words to a lane while it
trains; the full dwell on a running link is run only in the receive unit
testbench.

### Known issues

Each check in `tests/known_misses.txt` runs in `make test`, is reported when it
fails, and stops the run if it passes while still listed. The list is empty at
present.

- Timing is not met. At `6bb7057` variant N routes on seeds 1 to 4 at 72.8 to
  80.2 MHz on the core clock (93.75 needed), 105.3 to 126.4 MHz on the receive
  clocks and 105.0 to 121.7 MHz on the transmit clock (150 needed), 109.0 to
  118.4 MHz on the Ethernet clock (125 needed) and 138.6 to 174.5 MHz on the
  reference domain (250 needed), with no hold violation on any of the seven
  timed clocks (`runs/pnr/variant-n.md`). Against the figures of `9e69175` on
  the same seeds (core 66.7 to 73.6, Ethernet 113.8 to 116.3, transmit 126.4
  to 132.5 MHz) these falls remain, each on logic that the recent changes did
  not touch:
  - transmit clock, every seed: the worst path is the LUT chain of one 8b/10b
    encoder in the transmit link, whose routing grew by 0.5 to 1.5 ns with the
    placement; which added registers moved it was not isolated;
  - Ethernet clock, seed 2 (109.0 against 116.2 MHz): the parser's frame
    decision (`echo_write` into `request_commit`, 9.17 ns);
  - left receive clock, seeds 1 and 2, and right receive clock, seed 1: the
    side's receive reset register into lane 15 (up to 9.50 ns);
  - reference domain, seed 3 (153.9 against 158.0 MHz, and lower than at
    `e4a4ec7` on every seed): the lock phase check from a side mark to the grid;
  - `rgmii_rx_clk`, seeds 1, 2 and 4, still above its 125 MHz.
  The core clock is higher on every seed; its worst path is now the epoch
  move's scan of the earliest stored arrival into `round_earliest` (12.5 to
  13.7 ns on seeds 1 to 3). Variant E did not finish routing on any seed at
  `6bb7057` (runs stopped after 1 h 39 min at 18,508 to 22,016 overused wires
  at best), nor at `e4a4ec7` in 2.25 hours (17,513 to 20,366) or at `9e69175`
  in two hours; no routed figure exists for it since `f891a35` (core 84.1 MHz
  on seed 2). The router heatmaps put the cause in the fill (83.9 % of the
  logic cells against the placer's 70 % target, 77 % when variant E last
  routed), which spreads the overuse over the whole die at 6.5 to 10 times that
  of variant N, and not in a few nets (`runs/pnr/variant-e.md`, Routing
  demand). Earlier recorded runs of variant E were checked for hold before a
  timed clock without a result failed the check, and seeds 2 to 4 of `c23cf30`
  were not checked for hold.
- Clock crossings: `make pnr` and the release runs compare the worst routed
  path of every pair of clocks with the period of the receiving clock, or with
  its bound in `constraints/crossings.csv`, and fail when one is over. `make
  pytest` routes the clock network and the Ethernet block with a register or
  two in each other domain (`flow/tests/clock_probe.sv`) and runs the checks on
  its report. At `ba61629` its 14 pairs are within their bounds and every
  timed clock, the reference and `rgmii_rx_clk` included, has a hold result. On the
  routed variant N runs at `6bb7057` every pair is within its bound on every
  seed (the eth reset into the `reset_sync` of the transmit settings, over its
  bound on seed 1 at `e4a4ec7` with 6.94 ns, is 4.48 to 5.85 ns). The check does not see the
  phase markers, the PLL locks or the crossings into the edge clocks, which
  nextpnr does not time, nor the skew between clock trees.
- Floorplan: nextpnr's static placer did not legalise variant E with cells held
  to the floorplan regions (stopped after 6 to 40 minutes), so the release runs
  default to a guide level (bound block RAMs and multipliers and weakly bound
  anchor flip-flops). On the estimates after placement this gains nothing over
  the free timing-driven placement of `make pnr`, and no floorplanned seed
  finished routing (`runs/pnr/floorplan-e.md`). Every routed run so far places
  the core and the shell freely apart from the shell's block RAMs and
  multipliers. The four kept copies of each arbiter grant bit no longer pay
  (648 flip-flops) and are still in the netlist.
- Readout datagrams are not yet judged in the top-level testbench; the host
  model fails any datagram it receives, and readout stays disabled there.
- The locked shell placement has not been made, so variant N was placed with a
  free shell.
- Out of context, the whole cluster core reaches 110.8 MHz on one seed at
  `0241667` (a third above its clock would be 125 MHz), limited by routing inside
  a sort list from its choice register into its key copies. The variant N core
  reaches 119.4 MHz at `b4c1cbd`, before the sort and rank changes.
- The design packs to 84 % of the logic cells in variant E and 71 % in variant N at `6bb7057`,
  above the 63 % that the customer's estimate of about 53,000 LUTs implies; the
  cluster processors of variant E are about 30,000 LUT4 against 21,600, and the
  sort with the output link 7,178 LUT4 against 3,900 (`make area`). Design review
  finding DR-7 is therefore still open.
- The lock phase check keeps the PLL phases of the first run after
  configuration, so two configurations can differ in latency by up to 17.3 ns
  (4 ns between PLL seeds 1 and 2 of `ref_loss`). A relock takes 9.7 PLL lock
  times on average and has no bound (the testbench allows 40 restarts). Its
  image grid comes from every live lane of both sides. A relock made while no
  side grid is valid starts an unchecked run, which a new relock corrects when
  the lanes return (scenario `relock_clocks_late`), and pauses shorter than
  80 ns (reference) or 123 ns (forwarded clock) can pass unseen. A receive
  divider that restarts on the other edge-clock edge is slipped back by its
  side's divider edge check (scenarios `relock_board_reset`, 642.6 ns before
  and after two board resets, and `relock_clocks_lost`). A side whose waiting
  lanes give no deciding offset is checked on its present edge two hold ticks
  after its first training pass, stores nothing, and can then move the latency
  by one core cycle until its next restart. A receive slip with the domain out
  of reset rests on the CLKDIVF model, and `ALIGNWD` into the edge clocks is
  not timed by nextpnr. The marker sampling margins are not timed on routed
  delays. Design review findings R5-4, R5-6 and R5-10 are open: two side
  restarts during a reference outage go unseen, and a lane with stuck position
  bits can set its side grid off. The freeze of the stored arrivals during an
  unchecked run (R6-7) has no test that fails without it.
- The lock phase check takes about 1,520 LUT4 and 830 flip-flops out of context,
  mostly the per-lane offset compares, against 36 LUT4 before
  (`runs/ooc/lock_phase_check.md`). Its reference domain reaches 265 to 284 MHz
  out of context on three seeds there. At `e98d297`, with the side check
  widened to two reference cycles, seed 1 gives 1,667 LUT4, 903 flip-flops and
  270 MHz on the reference; the other seeds were not run.
- `reference_lost` enters the core clock through a synchronizer (R3-2), but no
  test fails without it, because the core reset covers every loss at the top
  level.
- The latency margin is 41.8 ns in the worst scenario (658.2 ns over the
  top-level runs at `28512fe`, 646.0 ns in `images` at PLL seed 1).
- The receive lanes of a side share one training engine, so a receive reset
  retrains the 16 lanes one after another, up to 7.4 ms at the full dwell. A lane
  that loses alignment first retries at its present delay.
- No epoch collection opens while a side is in its first training pass after
  its receive reset, which ends three image periods after the side's last lane
  has trained. After configuration the first image therefore waits for the
  training of both sides (up to 7.4 ms at the design's dwell), and an ordinary
  start-up makes no epoch move (image timing, Core epoch). The same wait holds
  a collection after `epoch_clear` or after a relock in which every lane with a
  stored arrival is down, together with any pending map swap, and receive
  resets repeated faster than a training pass hold it for as long as they last.
  A lane of `epoch_lanes` that misses the collection by a fault (a failed first
  training, a side held in reset, a loss of alignment in the collected image)
  and arrives later than every collected lane still moves the epoch and the
  transmit pattern onto itself. Until then the latency from the slowest lane
  of the set is lower by up to 8 core cycles, the move restarts the output word
  grid between frames (the far end must realign on the idle words' commas),
  and the lane is dead at the positions it misses, up to nine images. A board
  reset keeps the stored arrivals and makes no moves. Scenarios `startup_skew`,
  `startup_training` and `startup_race` judge the start-up (no move, every frame at the
  latency of a later `epoch_clear` collection), and `late_lane` the move
  (652.8 ns from the move on, the same as after its `epoch_clear`).
- After a core reset or a relock the output resumes five images after the
  aligning image, because images are released only from the first pattern start
  after an alignment.
- Readout: only one datagram in about 5.6 is sent when every image is selected
  with eight arrays, by design of the 1 Gb/s link; the rest are dropped and
  counted. An image collected across the release of an eth reset is lost
  uncounted. The readout, Ethernet and register-bus unit is about 4,830 LUT4
  against the estimate of 4,500.
- Release items not run: place and route meeting timing on four seeds, long
  Verilator runs, coverage, the netlist smoke test, the four-state Icarus run of
  the whole design, and the bitstream. The top-level testbench compiles with
  Icarus but was not run there on the full design.
- The column store's written mask is correct only if no image boundary comes
  within 33 core cycles of a core reset, while the row reader clears the mask
  copy not in use. The epoch control keeps the first boundary at least 240
  cycles after a reset, but nothing asserts the rule.
- The RGMII receive budget (specification, *Interface timing*) is not closed.
  The IDDRX1F cells sample D after the RXC edge, where D is the insertion delay
  of the RXC clock path, which nextpnr does not give and which is assumed to be
  1.5 to 3.0 ns. That misses the window by 0.6 to 2.1 ns with the PHY's receive
  clock delay on and leaves -0.2 to +0.7 ns with it off, so the PHY strap and
  any input delay wait for a known D. The other three interface budgets rest on
  assumed board, jitter and tap figures and are not checked on hardware.
- Planted-bug row M003 is listed as equivalent on an argument from the RTL and
  simulation probes; the formal check of it did not finish.
