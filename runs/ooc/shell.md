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

## Not met or not checked

- The core clock reaches 121.3 MHz (seed 1) and 119.4 MHz (seed 2), short of
  the 125 MHz of this exploration, and 27% to 29% above the 93.75 MHz core
  clock.
- The lane monitoring and control is 3,706 LUT4 against 1,800 estimated. Most
  of it is the per-lane state and the 32:1 gathers of the arrival scan, the
  counter banks and the register reads, which cost about 31 LUT4 per bit
  without wide LUTs.
- The whole `l1calo_shell` was not placed out of context. With the receive
  lanes, the Ethernet interface and the transmit link it is timed only in the
  full build.
- The readout copies stay in these runs because `readout_data` is a port. In a
  flattened top-level build whose readout port is unused they would be removed.
  A build that keeps `l1calo_shell` as a hierarchy keeps them.
