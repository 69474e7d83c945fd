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
| `rtl/` | the design: `top` (pins, clocks, resets), `rx` (receive lanes), `shell` (maps, stores, epoch, registers), `core` (cluster core E), `tx` (output formatter and link), `eth` (RGMII, register protocol), `common` |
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

It lints the RTL, runs the model's unit tests and the other Python tests,
regenerates the test images and compares them, checks that the documents build,
runs the unit testbenches, runs the short top-level testbench scenarios,
synthesizes variant E, packs it for the device, and runs the planted-bug checks.
It needs Yosys with `read_slang`, nextpnr-ecp5 with the Trellis database,
Verilator 5, Icarus Verilog 13 and Python 3.11 with pytest.

Other targets, run outside continuous integration:

| Target | Work |
|---|---|
| `make model` | both Murphi models and their broken rule sets (Debian package rumur) |
| `make pinplan` | the early pin-plan build through place and route |
| `make pnr VARIANT=E SEED=1` | full place and route of one variant on one seed |
| `make release-pnr` | both variants on four seeds, with the summary table |
| `make sim-long` | long top-level runs with random images |
| `make ooc UNIT=<module> FREQ=<MHz>` | out-of-context timing of one unit |

The build folder `build/` may be a symbolic link to a cache. Every stage keys
its output by the content of its inputs, so a rerun redoes only what changed.

## Status

The figures below come from commit `89d05f0` and the runs recorded under
`runs/`. The variant E design is built end to end at full width and is checked
against the model, but it does not yet fit the device, and variant N has no
cluster core. The customer's targets stand as written; those not met are listed
here with their causes.

| Item | State |
|---|---|
| Specification, interfaces, review table | written (`doc/`); the documents build without warnings (`make docs`) |
| Reference model | both variants; 294 unit tests pass; every worked example matches its hand answer |
| Test images | 67 generated cases with expected results, and 10 protocol replay cases |
| Register protocol | both Murphi models pass and nine broken rule sets fail as expected (`make model`, `runs/model/summary.md`) |
| Unit testbenches | receive lane, transmit link, clocks and resets, shell, cluster core E (bit-exact on every case and 60 random images in CI, 400 in its full run), Ethernet: all pass |
| Top-level testbench, scenario `images` | every frame matches the model; latency 684.8 ns for every image (684.6 to 684.8 ns over the run) |
| Top-level testbench, other scenarios | `lost_lane`, `rx_resets` and `fwd_clock_stop` pass (commit `ce51e9d`); `board_reset` and `ref_loss` fail on the latency after a relock |
| Synthesis of variant E | 98,812 LUT4 (carry halves counted), 71,556 flip-flops, 81 block RAMs, 68 multipliers |
| Packing of variant E | does not fit: 110,486 of 83,640 logic cells |
| Place and route of variant E | attempted; cannot converge on an over-full device (`runs/pnr/`) |
| Variant N | model, cases and specification only; no cluster core RTL |

Until the Ethernet path is exercised by the top-level testbench, that testbench
loads the registers by forcing the outputs of the shell's register bus master
(`register_master`). The Ethernet register engine itself is tested in its unit
testbench.

### Known issues

Each check in `tests/known_misses.txt` runs in `make test`, is reported when it
fails, and stops the run if it passes while still listed.

- Variant E does not fit the LFE5U-85F. The cluster core alone synthesizes to
  65,533 LUT4 against the customer's estimate of about 25,500 for the cluster
  processors, sort and output link, and the receive lanes to about 567 cells a
  lane against 420. An area version of the core reached 41,443 LUT4 but added 14
  cycles of latency, which would break the 700 ns limit, so it was not adopted
  (`runs/ooc/core.md`). Design review finding DR-7 is therefore not met.
- Packing of variant E (`pack:E`) fails for the same reason, and no full place
  and route, placement picture or timing figure of the real design exists yet.
- In a placement trial of the shell with the core replaced by a stub
  (`runs/pnr/record.md`), the design routed but core_clk reached 51.0 MHz
  (a path in the epoch control with 13.9 ns of routing) and the receive clocks
  128 to 130 MHz, against 93.75 and 150 MHz. Timing closure in context has not
  started, and the locked shell placement has not been made. Synthesis does not
  yet keep the shell as its own level (read_slang `--best-effort-hierarchy`),
  which the lock needs for the shell's cell names to match between variants.
- Out of context at a third above its clock, the first cluster core's sort
  reaches 94.1 MHz (target 125 MHz), and the core-domain shell 121.3 MHz.
- Top-level scenarios `board_reset` and `ref_loss` fail because the latency
  after a relock differs by 1.3 to 2.7 ns from before it (672.6 to 674.0 ns and
  680.6 to 683.3 ns over the runs of commit `89d05f0`).
- The latency can change from one relock to the next, because the core and
  transmit clocks relock at any of several phases against the image grid
  (design review R2-5). No phase measurement or PLL restart is built.
- The latency margin is 15 ns: 684.8 ns against 700 ns in scenario `images`.
  The latency differs between scenarios (681.7 to 684.8 ns) because each
  scenario gives the lanes other skews.
- After a core reset or a relock the output resumes five images after the
  aligning image, because images are released only from the first pattern start
  after an alignment.
- Variant N: no cluster core, so it is neither linted, simulated nor
  synthesized. Its lint and synthesis targets stop with "not built".
- The readout builder is not built; the readout copies of the column stores
  have no reader.
- The board-identity inputs that the register protocol uses for the board
  number have no pins; the number is tied to 0.
- The shared delay-training engine per side is written and unit-tested but not
  wired; each lane keeps a one-lane engine.
- Release items not run: place and route on four seeds, long Verilator runs,
  coverage, the netlist smoke test, the four-state Icarus run of the whole
  design, and the bitstream. The top-level testbench compiles with Icarus but
  was not run there on the full design.
- The column store's written mask is correct only if no image boundary comes
  within 33 core cycles of a core reset, while the row reader clears the mask
  copy not in use. The epoch control keeps the first boundary at least 240
  cycles after a reset, but nothing asserts the rule.
- Planted-bug row M003 is listed as equivalent on an argument from the RTL and
  simulation probes; the formal check of it did not finish.
- `make test` took 22 to 30 minutes in clean-clone runs on this machine, above
  the 20 minutes aimed at; synthesis alone takes 18 to 26 minutes and runs
  beside the testbenches.
