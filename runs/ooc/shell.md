# Shell core path out of context

Three units of the shell were synthesized with Yosys (`synth_ecp5 -nowidelut`)
and placed and routed alone with nextpnr-ecp5 (`--85k --package CABGA756
--speed 8 --out-of-context --freq 125 --placer static --timing-allow-fail`) on
the RTL of this record. These are exploration runs at 125 MHz for a core clock of
93.75 MHz, not sign-off.

```
make ooc UNIT=channel_map FREQ=125 BUILD=build/shell
make ooc UNIT=shell_core FREQ=125 BUILD=build/shell            # SEED=1, then SEED=2
yosys -p "read_slang cells_bb.v rtl/shell/column_store.sv rtl/shell/store_ram.sv \
    --top column_store -G COLUMN=2; synth_ecp5 -nowidelut -top column_store -json column_store.json"
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --json column_store.json --out-of-context \
    --freq 125 --placer static --seed 1 --report report.json --timing-allow-fail
```

`channel_map` is lane 0 (delay phase 0). The column store is column 2, one of
the columns that three lanes reach, with its slice of the write switch.
`shell_core` is the whole shell without the receive lanes, the Ethernet
interface, the output formatter and the transmit link.

## Figures

| Unit | LUT4 | FF | DP16KD | DPR16X4 | MULT18X18D | Placed LUT sites | Clock achieved |
|---|---|---|---|---|---|---|---|
| `channel_map`, one lane | 52 | 137 | 1 | 0 | 1 | 62 | 180.3 MHz |
| `column_store`, column 2 | 58 | 55 | 2 | 4 | 0 | 88 | 186.4 MHz |
| `shell_core`, seed 1 | 8,878 | 8,901 | 107 | 148 | 32 | 10,500 | core 121.3, eth 215.0, tx 288.2 MHz |
| `shell_core`, seed 2 | 8,878 | 8,901 | 107 | 148 | 32 | | core 119.4, eth 197.5, tx 283.8 MHz |

LUT4 counts each carry cell as two LUTs. Placed LUT sites include the LUTs of
the distributed RAMs.

Against the customer's estimates, with the units of `shell_core` taken from a
synthesis that keeps the hierarchy (`read_slang --keep-hierarchy`,
`synth_ecp5 -noflatten`):

| Unit | Estimate LUTs, RAMs, multipliers | This design: LUT4, DP16KD, MULT18X18D | Note |
|---|---|---|---|
| Channel map and gain, 32 | 5,760, 32, 32 | 1,672, 32, 32 | |
| Column store and write switch, 36 | 2,160, 72, 0 | 2,040, 72, 0 | plus 144 DPR16X4 for the written masks |
| Lane monitoring and control, 1 | 1,800, 4, 0 | 3,706, 3, 0 | epoch control 1,882 (with 4 DPR16X4), counter banks 1,401, lane monitor 423 |
| Core registers and bridges | part of 4,500, 12, 0 | 940, 0, 0 | core registers 767, two bridges 116, router 38, transmit register 19 |
| Row reader | not estimated | 151, 0, 0 | |

The three units of the customer's table together come to 7,418 LUT4 against
9,720 estimated. The lane monitoring and control is twice its estimate, and the
channel maps are well under theirs.

## Runs that decided something

The first run of `shell_core` reached 49.9 MHz with 15,919 LUT4. Each of the
following runs removed the worst core-clock path that nextpnr reported.

| Run | Change before the run | LUT4 | core_clk |
|---|---|---|---|
| 1 | first version | 15,919 | 49.9 MHz |
| 2 | writes serialized by lane phase and merged with an OR; written masks in two distributed RAMs; block RAMs without read-during-write bypass (`no_rw_check`); arrival table in distributed RAM with one scan; CRC mask by the image sequence | 8,615 | 52.5 MHz |
| 3 | alignment in registered stages; arrival scan in two stages | 8,658 | 70.6 MHz |
| 4 | counter banks in three stages | 8,671 | 77.7 MHz |
| 5 | collection found complete from the registered mask | 8,648 | 82.3 MHz |
| 6 | lane priority encoders on the carry chain | 8,785 | 93.5 MHz |
| 7 | map read-back gathered in two registered steps | 8,731 | 102.7 MHz |
| 8 | arrival distance compared a cycle later | 8,761 | 107.8 MHz |
| 9 | release and read cycles from constant tables | 8,728 | 112.5 MHz |
| 10 | counter RAM output registered before the add | 8,777 | 120.0 MHz |
| 11 | decision tables, no adder on the sequence counter | 8,820 | 107.8 MHz |
| 12 | readout address registered before its fan-out | 8,784 | 114.4 MHz |
| 13 | release-point match worked out a cycle ahead | 8,866 | 118.4 MHz |
| 14 | pattern start at every pattern, no header for an aborted image | 8,864 | 113.5 MHz |
| 15 | row reader's controls registered again after the fan-out | 8,878 | 121.3 MHz |

Run 11 is slower than run 10 because another path became the worst, the readout
guard into the 36 readout RAMs:

```
Info: Max frequency for clock 'core_clk': 107.84 MHz (FAIL at 125.00 MHz)
routing 3.53 g_column[0]...readout_copy.read_address -> g_column[18].u_column_store.u_readout_copy.memory.0.0
```

Runs 13 and 14 differ mostly in placement. The worst path of the last run runs
from the lane monitor's status request through the arrival table's read-port
choice into the stored-lane register of the alignment (8.24 ns, of which much is
the carry chain of the lane priority encoder).

## Lane monitoring and control, and the side registers

The lane monitoring and control was 3,738 LUT4 in the hierarchical synthesis
of the whole shell (epoch control 1,891, lane monitor 1,847 with its three
counter banks of 469). Most of it was per-lane state and its 32:1 gathers:
every counter bank had its own round robin, 4-bit pending counts, an
out-of-turn read path and a binary 32:1 multiplexer, and the epoch control
kept two lowest-lane encoders, two 5-bit image multiplexers, a 7-bit arrival a
lane and a vector of arrival errors with a population count.

The rewrite keeps every register and rule of the specification. One lane scan,
a rotating one-hot select with its binary lane number, visits one lane a cycle
for the arrival table and the three counter RAMs together, and every gather is
an AND-OR on that one-hot select. A lane register read waits for the visit of
its lane (at most 32 cycles) instead of taking it out of turn. The pending code
error count is 3 bits, from the loss rules of the framer, with a simulation
error on overflow. A lane keeps the 5-bit scan position of its arrival instead
of the epoch cycle, and the scan turns the distance into the age of the
arrival. One lowest-lane pick serves both kinds of alignment, and one image
multiplexer. The dead-lane mask is the lanes' dead flags at slot 33, and the
CRC-error mask is read with `crc_valid` instead of being copied. Arrivals are
recorded only by a running epoch, so the image on which a collection aligns
stores none.

The trial of the shell with a stub core reached core_clk 51 MHz with 13.9 ns of
routing in the epoch control. Each side now has a `lane_side_stage` that
registers the release strobes and the channel maps' release on their way out
and every lane output on its way in, so a lane output passes one register at
the lane, one in the side stage and one in the centre. The release sequencer
runs two cycles ahead and the rest of the sequence sees it through a two-cycle
delay, so the lanes are released at c(j) - 1 and the channel maps still at c(j).
The SOI pulses pass the same stage, so for a given release point every lane is
released at the same point against its own words as before, and the image
sequence, rows and output move one core cycle (10.7 ns) later against the lane
inputs. The row schedule and the release point R are unchanged in epoch cycles.

| Unit, LUT4 with CCU2C as two | Before | After |
|---|---|---|
| `epoch_control` | 1,891 | 1,039 (8 DPR16X4) |
| `lane_monitor` with its counters | 1,847 (3 DP16KD) | 755 (3 DP16KD) |
| lane monitoring and control | 3,738 | 1,794 |
| two `lane_side_stage` | | 32 (978 flip-flops) |
| `l1calo_shell` | 34,808 | 27,699 |

```
yosys -p "read_slang rtl/common/*.sv rtl/rx/*.sv rtl/shell/*.sv rtl/eth/*.sv rtl/tx/*.sv \
    --top l1calo_shell --keep-hierarchy; synth_ecp5 -nowidelut -noflatten -top l1calo_shell; stat -top l1calo_shell"
```

Both columns are of the working tree at the time, so the shell figures include
the changes made beside this one: the channel maps (52 to 112 LUT4 each) and
the transmit link (542 to 919) grew, and the 32 lanes with their two engines
fell from 21,791 to 14,239 (runs/ooc/links.md). With the side stages counted
in, the lane monitoring and control is 1,826, above the 1,800 of the
customer's estimate.

`tb/unit/shell/run.sh` passes all nine runs. Its release checks follow the
side registers: both sides are released together at epoch cycle R - 1, the
channel maps' release and slot index come one cycle later, and after a step-2
alignment the pattern start comes two cycles after the slowest lane's SOI
pulse. A copy of the shell whose side stage adds one to the channel maps' slot
index made the schedule run fail on its first release check.

## Not met or not checked

- The core clock reaches 121.3 MHz (seed 1) and 119.4 MHz (seed 2), short of
  the 125 MHz of this exploration, and 27% to 29% above the 93.75 MHz core
  clock.
- The lane monitoring and control is 1,794 LUT4 against 1,800 estimated, and
  1,826 with the two side stages. The lane scan's AND-OR gathers still cost
  about 21 LUT4 per bit.
- The shell with the side stages was not placed, so the effect of the side
  registers on core_clk is not measured.
- The top-level scenarios were not passed with these changes. With the
  stimulus's 459 us of receive training only lanes 0 and 16 are trained in
  time, because the lanes of a side now share one engine (runs/ooc/links.md).
- The whole `l1calo_shell` was not placed out of context. With the receive
  lanes, the Ethernet interface and the transmit link it is timed only in the
  full build.
- The readout copies stay in these runs because `readout_data` is a port. In a
  flattened top-level build whose readout port is unused they would be removed.
  A build that keeps `l1calo_shell` as a hierarchy keeps them.

## Map path: slot 33 to row 29 in 7 cycles

Row 29 was presented 9 core cycles after the release of slot 33, two more than
the latency budget. The lane word and the map entry were registered once more in
front of the multiplier, because the entry came straight from the block RAM
output, and every column store registered its merged write buses once more
before the write.

The channel map now reads each entry ahead: slot j + 1 in the cycle after the
release of slot j, into the flop that feeds the multiplier with the lane word.
Slot 0 follows a bank swap, so it is read in the cycle of its own release and its
lane word waits one cycle in a flop; slot 0 reaches the stores a cycle after the
other slots, which every row read allows. A column store writes its merged buses
in the cycle they arrive, and the row reader reads a row 6 cycles after the
release of its last slot instead of 8. The first build of the shell with these
changes put the store's late check on the critical path (bus flop, OR, rows-read
carry chain, written-mask write enable, 8.42 ns, 118.8 MHz on seed 1), so the rows-read
compare now only counts late writes and the write enable checks only the row
being read in the same cycle.

Two earlier forms of the read-ahead were dropped: slot 0 of both banks kept in
flops with the register writes passed through, and the same flops refreshed by
reads after each register write. A lane's synthesis gave 159, 86 and 60 LUT4
(carry cells not counted) for the two dropped forms and the one kept, against
32 before.

```
make ooc UNIT=<unit> FREQ=125 BUILD=build/path18       # SEED=1, --placer static
```

The map path row is a wrapper, kept only in the build folder, of the 32 channel
maps, the 36 column stores and the row reader with registered inputs and
outputs, synthesized and placed as the units are.

| Unit, LUT4 with CCU2C as two | Before: LUT4, FF, clock | After: LUT4, FF, clock |
|---|---|---|
| `channel_map`, lane 0 | 52, 137, 180.3 MHz | 87, 146, 163.6 MHz |
| `column_store`, column 0 | 34, 55, 185.4 MHz | 37, 31, 185.6 MHz |
| `column_store`, column 2 (yosys and nextpnr by hand, as above) | 58, 55, 186.4 MHz | 60, 31, 186.4 MHz |
| `row_reader` | 150, 114, 243.7 MHz | 154, 114, 291.8 MHz |
| map path | 3,990, 8,219, 127.7 MHz | 4,602, 7,364, 130.0 MHz |
| `shell_core`, seed 1 | 8,878, 8,901, 121.3 MHz | 9,466, 8,078, 117.1 MHz |
| `shell_core`, seed 2 | 119.4 MHz (run 15 above) | 115.6 MHz |

The channel map's worst path is the multiplier, now from the slot-0 word
select:

```
setup  0.00  6.11 Source product_TRELLIS_FF_Q_19.M
3.64 ns logic, 2.47 ns routing
```

The map path's worst path is the same before and after, the processor copy's
block RAM output into the readout copy (7.70 ns after). The worst core path of
both `shell_core` runs is the register read-back of a map through
`core_registers` (block RAM port A into the first gather register, 8.54 ns and
8.65 ns, about 4 ns of it routing), which this change did not touch:

```
clk-to-q  4.10  4.10 Source g_lane[17].u_channel_map.map_memory.0.0.DOA12
setup  0.00  8.65 Source u_core_registers.map_group_data_TRELLIS_FF_Q_49.DI
``` Synthesis merges the
channel maps' identical release flops into one, so the select of the slot-0 word
includes each lane's own `slot_valid` to keep one select flop a lane; with one
shared select the map path's worst path was that flop's fan-out into 32
multipliers (7.78 ns).

`tb/unit/shell/run.sh` passes all nine runs on this change alone (the committed
tree with these files), and so do the four top-level scenarios `images`,
`lost_lane`, `rx_resets` and `fwd_clock_stop` (1,229 checks).

Not met or not checked in this change:

- `shell_core` reaches 117.1 and 115.6 MHz on seeds 1 and 2 against 121.3 and
  119.4 MHz before, short of the 125 MHz of this exploration. Its worst path on
  both seeds is the map read-back, whose logic this change did not touch, so the
  loss is placement; a register on the register port's read data would remove
  that path but adds a cycle that `core_registers` would have to allow for.
- The channel maps are 35 LUT4 a lane larger (about 1,100 for 32), and the column
  stores 24 flip-flops a column smaller.
- The lane word reaches the multiplier from the lane's output flop in one cycle.
  These runs do not place the lanes, so that route is not timed here.
