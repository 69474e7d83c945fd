# Ethernet interface, out of context at 165 MHz

`eth_interface` was synthesized alone and placed and routed out of context with
both of its clocks at 165 MHz, a third above the 125 MHz of `eth_clk` and
`rgmii_rx_clk`, so that the block keeps margin once it sits in the full design.
This is an exploration run (`--out-of-context --timing-allow-fail`), not
sign-off.

```
tb/unit/eth/ooc.sh [build directory]      # FREQ=165 and SEED=1 by default
  yosys: read_slang rtl/common/{sync_level,reset_sync}.sv rtl/eth/eth_*.sv --top eth_interface
         synth_ecp5 -nowidelut
  nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context
         --pre-pack clocks.py (eth_clk and rgmii_rx_clk at 165 MHz)
         --placer static --timing-allow-fail --seed N
```

## First run

The first version reached 120 MHz on `eth_clk`:

```
Info: Max frequency for clock 'rgmii_rx_clk': 225.84 MHz (PASS at 165.02 MHz)
Warning: Max frequency for clock      'eth_clk': 120.02 MHz (FAIL at 165.02 MHz)
```

The receive domain was never a problem. The eth domain had three kinds of long
path. The parser judged a frame in one cycle from wide comparisons (IP length
against frame length, the request length against its count, checksum folds)
and its byte decode compared the 11-bit position with dozens of constants in
the same cycle as the data. The block RAM outputs of the three buffers fed the
transmitter's byte multiplexer directly, and an unregistered DP16KD output
alone takes 4.26 ns from the clock. The register engine compared the request
with S, E and the stored header and picked the outcome in the same cycle, and
the transmitter's take fed the engine's completion logic combinationally.

## Fixes

Each change kept the cycle at which the protocol acts. The decode still reads
the tables in one cycle, in the cycle after completion at the earliest, and the
completion is still the cycle of the take.

| Step | Change | `eth_clk` (seed 1 unless noted) |
|---|---|---|
| 1 | first version | 120.0 MHz |
| 2 | verdict over three cycles, payload flags one byte ahead, response set up in the cycle after the decode | 128.5 MHz |
| 3 | two cycles of block RAM read latency | 139.6 MHz |
| 4 | transmitter part ends compared with registered limits | 134.3 MHz |
| 5 | parser checksum terms and expected bytes from the position counter, transmit header looked up a byte ahead, lengths and IP checksum spread over the preamble, take and E + 1 registered | 166.9 MHz |
| 6 | parser capture enables from the position counter, transmit source chosen a cycle ahead, one flat header table, header words shifted out | 161.3 to 163.5 MHz |
| 7 | decode outcome picked from registered comparisons | 166.6 MHz |
| 8 | remaining parser checks and transmitter part ends a cycle ahead, reply addresses kept by slot | 160.1 to 171.9 MHz (seeds 1 and 2) |
| 9 | malformed-request terms registered separately | 173.4 MHz, seed 2 170.2 MHz |

Step 4 moved the worst path elsewhere, so its figure is below that of step 3.
Near 165 MHz the figures moved by up to 5 % from seed to seed, so from step 8
on each change was run on seeds 1 and 2.

## Result

All four seeds meet 165 MHz on both clocks:

| Seed | `eth_clk` | `rgmii_rx_clk` |
|---|---|---|
| 1 | 173.40 MHz | 257.40 MHz |
| 2 | 170.21 MHz | 289.02 MHz |
| 3 | 172.95 MHz | 236.52 MHz |
| 4 | 174.25 MHz | 280.50 MHz |

The worst path of seed 2 is five LUTs in the transmitter with 4.58 ns of
routing in 5.87 ns. The largest routed delay of the FIFO pointer crossings is
1.39 ns in either direction. nextpnr treats the two clocks as related because
no constraint says otherwise, so these figures only show that the crossings
are short, not that they are timed correctly.

| Resource | `eth_interface` | Customer's estimate (readout builder, MAC, register bus) |
|---|---|---|
| LUTs (`TRELLIS_COMB` after packing) | 3,770 | 4,500 |
| LUT4 and CCU2C in synthesis | 2,452 and 436 | |
| LUT RAM (`TRELLIS_DPR16X4`) | 27 | |
| Flip-flops | 2,720 | |
| Block RAMs (DP16KD) | 3 | 12 |

`eth_tx` is the largest part (1,301 LUT4 before flattening), then
`eth_rx_parser` (775) and `eth_register_engine` (520).

## Block resets

In the routed variant E design the worst Ethernet clock path on seeds 1 and 4
started at the single register of the eth domain reset, whose net reached every
flip-flop of the interface and of the clock controller (11.34 ns, 10.66 ns of
it routing). Inside `eth_interface` the parser, the register engine, the
transmitter and the counters now take `eth_reset` through a `reset_sync` of
their own, and the fields that are loaded and read only under a valid flag or a
state lost their reset: the transmitter's header fields, lengths, checksum,
frame byte and CRC, the engine's reply address, tag, sequence number, access
data and bus and buffer write data, and the parser's reply fields and buffer
writes. `reset_sync` keeps its flops, so synthesis does not merge the copies.
The flip-flops on each reset net in the synthesized interface:

| Reset net | `a01257f` | `5c042ae` |
|---|---|---|
| `eth_reset` (the interface's port) | 2,494 | 8 (the four synchronizers) and the framer's sample |
| `parser_reset` | | 828 |
| `engine_reset` | | 371 |
| `counter_reset` | | 144 |
| `transmit_reset` | | 29 |

The same runs, `FREQ=167 tb/unit/eth/ooc.sh` on seed 1, a third above 125 MHz:

| Commit | LUT4 | CCU2C | FF | `TRELLIS_COMB` | `eth_clk`, seed 1 | seed 2 | `rgmii_rx_clk`, seed 1 | seed 2 |
|---|---|---|---|---|---|---|---|---|
| `a01257f` | 2,452 | 436 | 2,720 | 3,770 | 173.40 MHz | 170.21 MHz | 257.40 MHz | 289.02 MHz |
| `5c042ae` | 2,315 | 432 | 2,723 | 3,617 | 168.46 MHz | 165.48 MHz | 208.03 MHz | 219.15 MHz |

Out of context `eth_reset` is an input port, whose paths nextpnr does not
time, so these runs cannot show the path that failed in the device. They show
that the interface lost 153 logic cells with the resets, but also that its own
`eth_clk` paths got slower by about 5 MHz on both seeds, and seed 2 now misses
167 MHz:

```
Warning: Max frequency for clock      'eth_clk': 165.48 MHz (FAIL at 167.00 MHz)
```

The worst path of both seeds after the change is in the parser's input stage,
from the position counter through the access word subtraction to its register
(6.04 ns on seed 2), logic that the change did not touch. The block resets now
come from flip-flops, so their nets are timed and take part in placement,
which they did not as a port. Which of this moved the parser's placement was
not found. The receive clock figure comes from the framer's path into the FIFO,
which was not changed.

The register router and the eth side of the bridges stay on `eth_reset`,
because the register bus must take an access in the first eth cycle after the
reset and the top-level testbench makes that access at the router's input. The
clock controller keeps the domain's reset register itself.

Checks run: `make unit-eth` passes at `5c042ae` (222 tests, the four-state
run included), and the top-level scenarios `images`, `rx_resets`, `lost_lane`
and `board_reset` pass with the change (1,056 checks). `board_reset` is the one
scenario with an eth domain reset at the top level, and its access in the first
eth cycle after the reset passes. Not run: the full design, so the routed delay
of the new reset nets is not known.

## Open points

- The MAC and the register engine use 3,770 of the 4,500 LUTs that the
  customer's estimate gives to the readout builder, the MAC and the register
  bus together. That leaves about 730 LUTs for the readout builder, which has not
  been built, and the register bridges and router of the shell are counted
  elsewhere. The RAM budget is far from used (3 of 12).
- Out-of-context figures contain no I/O timing and no placement constraint.
  The block is not yet placed in the floorplan region that the full design
  will give it.
- The crossings were not constrained as asynchronous and their routed delays
  were not bounded against a limit. That belongs to the top-level constraints.

## Header table, grant and echo load

In the routed variant N design `eth_clk` reached 107.4 to 114.0 MHz on the
four seeds, and its worst paths ran from `ahead` into `header_byte` (seed 3),
from the parser's input stage through carry chains (seed 4, judged from the
cell names, which match the out-of-context path below), and from a
transmitter register into the enable of `echo_length` (seed 1). Out of context
the header path was also the worst path of seeds 1 and 2 at `4235c53`, six LUT
levels from `ahead` in 5.83 ns on seed 1. Three changes followed.

- The header table is read in two registered steps. One byte of each group of
  eight is picked by one-hot selects (`arp_select`, `ip_select`) that hold the
  low bits of the next `ahead` and the frame kind, and the group is then picked
  by `ahead`. The bytes on the RGMII side and their cycles are unchanged, but
  the table now reads its fields two cycles before a byte is sent instead of
  one.
- The state test of the grant (`open`) is registered from the cycle before,
  and it tests the gap count by a constant compare into that register only.
- The echo reply fields load from `echo_load`, whose main term is registered
  in the folding cycle. The ARP precedence term was dropped from it, because an
  ARP frame is never IPv4 and cannot meet an accepted echo.

Both seeds were run with `tb/unit/eth/ooc.sh` before (`4235c53`) and after
(`a941f34`):

| | LUT4 | CCU2C | FF | `TRELLIS_COMB` | `eth_clk`, seed 1 | seed 2 | `rgmii_rx_clk`, seed 1 | seed 2 |
|---|---|---|---|---|---|---|---|---|
| before | 2,473 | 437 | 2,725 | 3,793 | 171.50 MHz | 169.35 MHz | 210.17 MHz | 230.89 MHz |
| after | 2,342 | 432 | 2,789 | 3,644 | 171.06 MHz | 180.05 MHz | 243.31 MHz | 241.37 MHz |

The logic levels on the named paths were counted in the synthesized netlist
(LUT4 cells between flip-flops, a carry chain entered from its inputs counted
as one level):

| Path end | before | after |
|---|---|---|
| `header_byte` | 6 | 3 |
| `group_byte` (new first step) | | 5 at most (group 4), 1 to 4 in the others |
| the take registers (`grant_echo`, `grant_readout`) | 6 | 4 |
| enable of `echo_mac`, `echo_ip`, `echo_length`, `echo_checksum` | 4 | 2 |

After the change the worst path of both seeds is in the parser's input stage,
which was not changed:

```
Info: 2.13 ns logic, 3.71 ns routing      (seed 1, 5.85 ns, into request_commit's term)
Info: 2.19 ns logic, 3.36 ns routing      (seed 2, 5.55 ns)
```

The seed 1 figure did not rise, because its worst path moved to that stage.
Before the grant change the same seeds reached 187.30 and 175.47 MHz, and the
first header version, with a binary select of the first step, 182.58 and
178.16 MHz. A split of the parser's UDP checksum
term, so that the payload compare entered only its last selection, was tried
and taken out again, since seed 1 fell to 166.14 MHz with a new path through
the same stage.

Checks run: `make unit-eth` passes (222 tests, the four-state run included),
`make unit-readout` passes (3), and the top-level scenarios `registers` and
`protocol` of variant E pass (479 checks) at `a941f34`. `make lint` is clean
for both variants. A Yosys equivalence check of `eth_tx` against `4235c53`
(`equiv_simple` and `equiv_induct -seq 5`) proves 772 of 788 equal signals,
the takes and `ready_next` among them, and leaves `frame_byte` unproven,
because the select state is only right from a frame start. The same check of
`eth_rx_parser` leaves the 107 echo field bits unproven, since `echo_load`
assumes that no frame ends in the folding cycle of another. Not run: the full
design, so the routed effect on the three paths is not known, and seeds 3 and 4
out of context.
