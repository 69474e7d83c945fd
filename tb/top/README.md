# Top-level testbench

The testbench drives `l1calo_top` at its pins and judges every output frame
against the reference model. A Python generator (`make_stimulus.py`) turns a
scenario into lane bit streams, a timing schedule, register writes and the
expected frame of every image. The SystemVerilog testbench (`tb_l1calo.sv`)
plays the lanes and clocks, loads the registers, captures both output pairs,
decodes them and compares each frame. `run.sh` builds the testbench with
Verilator, runs the scenarios in parallel and adds up the results.

```
make sim-short                  # CI: checker self-test and the short scenarios, VARIANT=E
make sim-short VARIANT=N
make sim-long                   # release: short scenarios, domain_resets, protocol_sweep and random_long, both variants
make sim-relock                 # the relock_ scenarios, both variants
make sim-faults                 # the fault scenarios, both variants
bash tb/top/run.sh E images     # one scenario; results in build/tb/E/images/sim.log
python3 tb/top/make_stimulus.py --list
```

Every run ends with one line `N passed, M failed` and exits non-zero on any
failure. A scenario that crashes, times out (`SIM_TIMEOUT`, 1800 s) or prints
no result line counts as failed. `SIM_JOBS` sets the number of scenarios run at
once and the C++ jobs of the build (2 for `run.sh` alone, or 6 when `CI=true`;
`make sim-short` and `make sim-short-n` pass 8). Runs of one variant started
side by side share one build, because the first run holds a lock on the build
folder until its testbench is built.

## Stimulus

Each lane sends the model's lane frames on the shared word grid, image n on
word ceil(38.4 n) with idle words between frames. Lanes carry a fixed skew of
0 to 24 whole bits plus a fraction, and each side's forwarded clock and lanes
share a slow sinusoidal phase drift of up to 150 ps. In the short scenarios the
fractions take two values a side, because every distinct edge time costs the
simulator a full evaluation of the design; `random_long` gives every lane its
own sampling phase. The reference (250 MHz), the oscillator and the RGMII
receive clock (125 MHz) start at random phases, and `board_reset_n` is released
after 300 ns.

Every register access goes through the RGMII pins. A PHY model sends the
host's frames on RXD and RX_CTL, each nibble driven a quarter period after the
edge before the one that samples it, and samples TXD and TX_CTL a quarter period
after each edge of TXC. Its receive clock runs at 125 MHz with an offset of 40
to 100 ppm from the oscillator (sign and size drawn per scenario) and a
sinusoidal wander of 50 ppm with a period of 170 us, and it stops while the
board holds `phy_reset_n` low. The host waits 25 us after the PHY reset ends,
the return time of the rgmii_rx clock monitor, then opens a session with a
resynchronize at sequence number 0, the number after configuration.

The host keeps one request outstanding, numbers its requests from the expected
number of each response, and resends a request after 200 us without a
response, which is above the 147.5 us that a request can stay between decode
and completion. A resend counts as a failure except after an eth-domain reset.
The setup writes the thresholds of the first test image, the standard map into
the idle bank, sets `map_swap`, polls `core_status` until the swap is done, and
in the scenarios with resets writes the standard map into the other bank too.
A scenario can write settings such as `release_point` or `epoch_lanes` ahead of
the thresholds, so that they hold from the first alignment, and can write a map
of other gains into the second bank, which stays idle.
Consecutive writes share a request of up to 64 accesses, and a request whose
accesses find the core in reset is sent again from the first refused access.
Register values that change from image to image are written in the middle of
the image before, by a request sent so that its accesses start at that time,
and they must be on the bus from 400 ns before to 700 ns after it. A request
of four writes and its response take about 2.3 us, more than an image period,
so the registers change at most every second image, and the generator puts a
random image with the earlier registers between two images that would each
change them. Setup requests are cut short so that they end before the next
timed request is due. No register
change is planned from 12 us before an event to 15 us after it, because the
event takes the host. Scenarios with core or board resets use the reset values
of the registers throughout, since a reset restores them.

Images are zero until the setup is done (warm-up), so their frames are known
whatever the map and the thresholds. Frames may be missing only before the
first frame, and every frame from then on must come. The first frame must be
an image at pattern position 0. The epoch loads the five number bits of the
image it aligns on, and its first frame is that image or, when the epoch
starts inside the aligned image's period, the next position-0 image (image
timing, and the shell core path under epoch and alignment). The header of the
first frame of image n must therefore carry n mod 32 or ((n - 5) mod 32) + 5.
The same holds after a core reset or a relock, where the frames of the
position-0 image after the disturbance and of the four images after it may be
missing.

## Checks

The pair count of variant N is the number of clusters whose output energy is
strictly above `pair_threshold`, saturated at 255. Scenario `pair_count` takes
it from the energies of the model's clusters rather than from the model's own
count, and the other scenarios use the model's count.

| Check | Rule |
| --- | --- |
| frame | SOI equal on both pairs and in step; CRC of each pair; header image number continuous, or reloaded as above at a position-0 image after a disturbance; header position and number agree with the SOI; variant bit; zero fields; all eight records and the trailer counts equal to the model's |
| dead-lane and CRC-error masks | contain the lanes that must be set and no lane outside those that may be set |
| latency | first bit of the slowest sending lane's CRC word at the pins to the first bit of output word 3 at the pins, printed per image; at most 700 ns, and within the input drift swing (peak to peak, plus 2 ps) of the first frame, or of the reference image where a scenario names one (see Epoch moves) |
| missing frames | every image whose frame may not be missing |
| first frame | where a scenario gives bounds (`training_wait`), the slowest CRC word of the first frame's image comes within them after the later end of the two sides' first training passes (see Training dwell) |
| race window | in `startup_race`, the right side's first training pass ends within the window that the generator assumed (`race_pass_end`), and the left side's no later than its end (see Training dwell) |
| output link | only idle words between frames, no code error, outside the windows where a disturbance allows them; in a move window also in the gap before a frame that shows an epoch move (see Epoch moves) |
| setup | map live before the first test image, second bank written before the first disturbance, every register write between images answered with status 0 and on the bus in its window |
| board frames | preamble and SFD, FCS, 64 to 1,518 bytes, no TX_ER, an inter-frame gap of 12 byte times, the host's addresses, a known kind (register response, echo reply); a readout datagram has its header checked and fails as not expected |
| register responses | the outstanding request's opcode, tag and sequence number; request status; the expected number after it (sequence + 1, or the host's number in an error response); access count; per access the command, address and status, the request's data for a write or an unknown command (status 4), zero read data with a nonzero status, and the read data under a mask; then the whole frame against the frame built from its fields, which checks addresses, ports, IP header, checksums, padding and FCS |
| accesses | around each domain reset, see Resets |
| replay | every response of a protocol case in order and byte for byte and nothing more, echo replies byte for byte, and the number of times each write reached the register bus |
| idle | while the reference is missing, at least half the expected number of idle words |
| transmit underrun | `tx_underrun` in `l1calo_top` never rises |
| receive divider | where a scenario needs it, the side's receive clock starts on the other edge of its forwarded clock pair at a restart than at the start before it |

The dead lanes of an image are often known only within bounds, for example
while a lane trains again. A lane that dies inside an image (a receive reset
or a stopped forwarded clock in the middle of its frame) is set in the mask,
but its slots before the dead point carry their words, as the receive section
specifies. Such an image carries clusters only in columns that the uncertain
and the cut lanes cannot reach (eight columns away, beyond the widest window
and the isolation square), so its records do not depend on them, and the
generator refuses an image whose expectation does depend on them.

## Scenarios

| Scenario | Content |
| --- | --- |
| `images` | every standard test case of the variant with its own registers, the code-error case, a CRC error, code and CRC errors together, then the dead-lane case with that lane silent to the end |
| `lost_lane` | lane 7 sends garbage for two images and trains again (about 460 us) while the other lanes keep their images; meanwhile a core reset inside an image at each of the five pattern positions, each followed by ten frames at the same latency, then transmit and RGMII receive resets |
| `rx_resets` | each receive domain's reset alone in mid-traffic; both sides train again |
| `fwd_clock_stop` | the right forwarded clock stops for 5 us; the left side keeps its images |
| `board_reset` | the eth domain's reset, which holds every other domain, so the board restarts |
| `ref_loss` | the reference stops for 30 us, five times: idle on the oscillator, then relock and realignment; the slowest lane sends only idle words from the image of the third loss to the realigning image, so the epoch realigns on the other lanes' stored arrivals |
| `registers` | before the swap: reset values, writes with the unused bits set, values stored and restored, `release_point` held at 119, 22 accesses to addresses without a register (core, transmit and other pages), an unknown command, 32 map entries written and read back; a duplicate request, a resynchronize and a request with the old tag, a request ahead of the expected number, a request of version 2; while the swap is pending, `core_status`, a refused map write and a second swap; after it, the other bank; the lane counters cleared, lane 7 lost for two images and realigned with its status read before, during and after, and every lane counter read against the errors sent (CRC errors on lanes 2, 9, 27 and 30, code errors on 2 and 27); then reads of the transmit domain in reset |
| `protocol` | every case of `tests/cases/protocol` through the pins before the setup, `duplicate_at_completion` at offsets 0, 50, 100, 150 and 200, then four images |
| `protocol_sweep` | the same with every offset from 0 to 200 (release) |
| `domain_resets` | a reset of each domain alone in mid-traffic: core, transmit, rgmii_rx, rx_left, rx_right, then eth (release) |
| `random_long` | 300 random images with random registers (release) |
| `ref_loss_settings` | right lane 1 arrives 60 bits late and is left out of `epoch_lanes`, with `tx_word_offset` 47, `release_point` 20 and `arrival_tolerance` 5 written before the first alignment; cluster registers away from their reset values and a map of gain 200 in the idle bank; the reference stops for 35 us; every setting and a map entry of every third lane are read before and after the relock, and every frame must keep the latency, the live late lane and the records of the live bank |
| `late_lane` | left lane 2 (42 bits late) and right lane 18 (48 bits) are dark until the first test image, so the epoch collects without them; they train and join, the epoch moves onto the later of them, and they may be dead until the tenth image after their first frames; from then on every lane must be live at the reference latency, which is that of the first release after a later `epoch_clear` collection on every lane |
| `startup_training` | the right forwarded clock starts 100 us after power-up and every lane sends idle words only until its own training has ended; the right side's first training pass starts before the left one can end, so the collection waits for both, and the first frame must come within the bounds after the later pass; no range of epoch moves, so every frame must have the reference latency, which an `epoch_clear` collection on every lane gives later (see Training dwell) |
| `startup_skew` | a start-up in which two late lanes of the set train early in their sides' passes: both forwarded clocks run from power-up, the registers keep their reset values (every lane in `epoch_lanes`), every lane has the smallest skew of the generator except left lane 2 (42 bits late) and right lane 18 (48 bits), and each lane sends idle words only until its own training has ended; checked as `startup_training` |
| `startup_race` | as `startup_skew`, but only right lane 31 is late (48 bits); the grid puts a position-0 SOI less than 41 ns before that lane, the last of the later side, has finished its training, and the lane sends idle words in that image and frames from the next one; checked as `startup_training` |
| `stored_lanes_lost` | the epoch collects on lanes 0, 1, 16 and 17, the only ones with frames; lanes 2, 3, 18 and 19 start their frames as the reference stops for 30 us, lanes 0, 1, 16 and 17 fall silent 10 us into the loss, and the frames must come back without software, with `core_status` read as aligned and `lane_status` showing lanes 2, 3, 18 and 19 aligned and the silent ones not; the other lanes send idle words throughout |
| `release_lowered` | `release_point` is written from 10 to 8 while images run; every image must have its frame and `tx_underrun` must stay low, and the four images from the write on may have every lane dead and carry no clusters |
| `pair_count` | variant N only: six images of saturated clusters (output energy 65535) at a `pair_threshold` of 65535, then thresholds equal to the energy of one cluster of the image |
| `relock_silent_anchor` | left lane 0 silent from the stream start, then the reference stops for 35 us |
| `relock_anchor_lost` | left lane 0 silent from an image on, the left forwarded clock stopped for 30 us between two frames and the other left lanes trained again, then the reference stops for 35 us |
| `relock_left_gone` | the left forwarded clock stops for good between two frames, and 40 us later the reference stops for 35 us; the right lanes carry the images |
| `relock_ref_hold` | the reference held for 412 ns (103 edges) inside an image, too short for its monitor, so the PLLs relock on a reference that never went missing |
| `relock_fwd_hold` | the left forwarded clock held for 430 ns in the idle words after an image, too short for its monitor; the left lanes retry word lock, and 40 us later the reference stops for 35 us |
| `relock_left_reset` | the left forwarded clock stopped for 38.2 us between two frames, so the left side is reset and trains again, then the reference stops for 35 us |
| `relock_board_reset` | every lane at a skew of 6 bits and the power-up lock of the core PLL on reference edge 6; the board reset held twice for 4.6 us, each time restarting both receive dividers on the other edge than the run before it; every lane trains again after each |
| `relock_clocks_lost` | the reference and both forwarded clocks stop together between two frames, the forwarded clocks return after 43.2 us and the reference after 115 us; every lane trains again in turn, and the first lanes back mark the image grid before the PLLs lock |
| `relock_clocks_late` | the reference and both forwarded clocks stop together for 35 us, and the forwarded clocks return 36.4 us after the core runs again; the first locks of the relock are put half a core period and one reference cycle off the phases of power-up |
| `relock_unchecked_split` | as `relock_clocks_late`, with the first locks of the relock one reference cycle off the power-up phases of both PLLs; right lane 16 is 3 ns ahead of left lane 0, and the other lanes follow 2 bits or more behind lane 0 |
| `board_reset_stored` | left lane 0 and right lane 16 lead the other lanes by 32 to 44 bits (5 to 7 core cycles); a board reset with images flowing, both PLLs locking again on their power-up phases, and the lanes training again in turn; the image on which the epoch realigns must have its frame at the latency of before |

The `relock_` scenarios check the rule that every relock and every board reset
land on the phases of the first run, whichever lanes or side were lost, with
the frame checks above: every frame after the relock must come from the first
release on and keep the latency of the first frame of the run. They use the
reset values of the registers. A reference or forwarded clock stop is a hold of
that clock at low level, so it returns on its own grid, and a stop that ends
after the run never returns. A hold of a few hundred nanoseconds is shorter
than a monitor window, so the monitor does not see the clock missing. A lane
silent in the first image sends nothing from the stream start. The frame that
a forwarded clock stop cuts, and the images up to the lanes' return, carry
clusters only away from that side's lanes. Each relock is followed by a read of
`identity` at the first release, which must answer status 0, since a relock
that never ends leaves the core in reset and its bridge answers status 1.
In `relock_anchor_lost` lane 0 has the smallest whole skew, so the latency is
timed from the same lane before and after it stops sending.

A left receive reset moves the image mark only when the left receive divider
restarts on the other edge-clock edge than at power-up, and which edge it takes
depends on where the restart falls against the edge clock. The stop of
`relock_left_reset` is therefore one monitor window (8.192 us) longer than
30 us, which moves the restart by 5.3 ns modulo the receive cycle of 6.7 ns.
At its clock phases the 30 us stop kept the latency at `d27b119` (PLL seed 1)
and the 38.2 us stop moved it by one reference cycle. The testbench prints
the edge of its forwarded clock pair on which each receive clock starts (its
first edge, or one after a gap of more than 20 ns), and the scenario fails when
the left receive clock started on the same edge before the stop and before the
reference loss, since it then no longer tests its case. With the 30 us stop
it fails so at `d27b119`, the left receive clock having started on edge 0 at
power-up and after the stop, and with the 38.2 us stop it restarts on edge 1.

In `relock_fwd_hold` the left lanes send idle words for three images after the
hold, since their retry of word lock gives up at its second hunt tick (427 ns
at a dwell of 32) and a running link has an idle word only once an image.

`relock_clocks_lost` and `relock_clocks_late` stop the reference and both
forwarded clocks together, so both sides are reset and every lane trains again
in turn (see Training dwell). The epoch realigns on the stored arrivals of the
first lanes back. Frames may be missing from the stop until the first release
after the first lanes' first position-0 SOI, one more relock with its 40
restarts and the realignment, and every frame that comes, in that time too, must
keep the latency of the first frame of the run. When the three clocks return
together, the design's own dwell and hold-off give the first lane of each side
its delay (459 us) within the relock's hold-off (1 ms), so those lanes mark the
image grid before the relock ends. At the testbench's dwell and hold-off (48.9
us and 4 us) the core runs again long before. `relock_clocks_lost` therefore
brings the reference back 71.8 us after the forwarded clocks, and the generator
stops when the PLLs could lock before the first lanes have marked the grid.
`relock_clocks_late` brings the forwarded clocks back 36.4 us after the core runs
again, so its relock is made while no lane gives the grid, and its first locks
are put away from the phases of power-up (see below) so that they need a
correction. At its clock phases that return restarts both receive dividers on
their power-up edges, which keeps its case apart from that of
`relock_clocks_lost`; a return 20 us after the core would restart them on the
other edges. The forwarded clock stop of `relock_clocks_lost` is 35 us and one
monitor window, after which both receive dividers restart on the other
edge-clock edge than at power-up (checked on both sides), since restarts on the
same edges leave every lane mark in place.

A board reset moves an arrival by one core cycle only when a receive divider
restarts on the other edge and the position-0 SOIs reach the core within the
half receive cycle (10/3 ns) before or after a core edge that this moves them
across. Which of the eight core phases does so depends on the lane skews and
the clock phases of the scenario. At the lanes and clocks of
`relock_board_reset` it is reference edges 3, 6 and 1 of the grid, which put
the core clock 4/3 ns apart in that order (each reference edge moves it by 4 ns
modulo the core period), so the scenario puts the power-up lock of the core PLL
on edge 6, the middle of that window. Its first board reset restarts both
receive dividers from edge 1 onto edge 0, and its second, 841 us later, back
onto edge 1, so the SOIs cross the core edge in both directions. Divider checks
on both sides fail the scenario when a restart keeps its edge.

The PLL model locks at one of its `CLKI_DIV` phases against the reference at
every lock, drawn from a sequence of its own that is seeded from `+pll_seed`
and the instance path. `run.sh` passes `PLL_SEED` from the environment (1 when
unset), so a run is repeatable and another seed gives other phases. Each lock
prints a line `<time> ns: <instance> lock <k> at phase <p> of <n>, reference
edge <e> of <n>` in `sim.log`. The reference edge is counted from the model's
first reference edge, so equal numbers mean equal phases against the image
grid, and the lines list every lock and restart of a relock. The design
restarts a PLL that locks at another phase than the one of its first run, so
the generator allows 40 restarts of 3.6 us in every relock.

A scenario can put the first lock of the core PLL or of the transmit PLL on the
reference after a given time on one reference edge of the grid (a `pll_lock`
line, which the testbench writes into `forced_grid_phase` of the model), so
that its case does not rest on the draws of `+pll_seed`. Every lock after it
draws again. `relock_board_reset` sets the power-up lock of the core PLL, and
`relock_clocks_late` both power-up locks and the first locks of its relock.

The figures the windows rest on are those of the clock and reset section
(monitor return within 24.6 us, PLL reset 1 us) and of the receive section
(delay training, alignment within two images, rejoin up to two images after a
core reset). The testbench runs the PLL model with a 2 us lock time and the
design with `LOCK_HOLDOFF_CYCLES` = 500 (4 us) instead of 1 ms.

An unchecked run keeps the stored arrivals as they were before the loss
(clocks and resets, relock phase). In `relock_unchecked_split` lanes 0 and 16
are the first lanes back on their sides. The scenario is meant for placements
in which their position-0 SOIs reach the core in one core cycle on the
power-up phases, so that the alignment after the correcting relock, which takes
the lowest lane of a cycle, aligns on lane 0, while in the unchecked run, with
the core phase one reference cycle (4 ns) off, a core edge falls between them.
An arrival written in that run would then put lane 0 one cycle late in the
table and the epoch after the correction one cycle early. The scenario does
not yet show that case. With the power-up lock of the core PLL on reference
edges 0 to 4 it also passes on RTL that writes arrivals in the unchecked run
(`150e470`, variant N), because that run ends within about one image of the
first side mark, and an arrival taken in the image that aligns the epoch comes
from a lane at least three cycles behind the aligning lane, which aligns again
after the correction.

A board reset keeps the stored arrivals, and the epoch realigns on them (image
timing, core epoch, step 3). In `board_reset_stored` lanes 0 and 16 train first
after the reset and have stored arrivals 5 to 7 cycles before epoch cycle 0,
more than the three cycles in which the shell decides an alignment and loads
the epoch (shell core path). The epoch therefore starts in the period before
their first position-0 SOI after alignment, and that image is released. The lanes align on the SOI of their first frame, or one
image later after a divider slip, and the generator places the reset so that
their first frame is at position 2, which leaves the same position-0 image for
either. Every image from that one on must have its frame. The generator puts
both PLLs on their power-up phases after the reset, so the relock makes no
restarts and the core runs again before the first lanes have trained. A
collection in place of the realignment releases five images later, at the
latency of lane 0 or 16, and fails both checks.

## Epoch moves

A lane of `epoch_lanes` that joins after the collection and arrives later than
the collected lanes moves the epoch onto itself at the next pass from position
4 to 0 after its first position-0 SOI (image timing, core epoch, step 4).
Until the move it may be dead at the positions whose release it misses, up to
nine images after it is aligned, so `late_lane` allows a joining lane to be
dead from its first frame to the ninth image after it. Such a lane has missed
the collection by a fault, here a first training that found no eye. An
ordinary start-up makes no move, because no collection opens while a side is
in its first training pass, so `startup_skew`, `startup_training` and
`startup_race` name no range of moves.

A scenario names a reference image (`latency_reference`) and ranges of images
in which the epoch may still move (`latency_moves`). The reference latency is
that of the reference image's frame, which follows an `epoch_clear` collection
with every lane live. Every frame outside the ranges must have that latency
within the drift swing. A frame inside a range may be lower by the moves still
to come. The move shifts the output by a core cycles taken to whole transmit
cycles (6.4 a bits in words of 4 bits), so the frame must be lower by a whole
number of transmit cycles, at most 13 (8 core cycles and the crossing), and its
latency never falls from one frame of the range to the next. These checks are
made at the end of the run, since the reference comes last.

The move restarts the transmit pattern, which cuts one idle word between two
frames, and the far end aligns again on the commas of the idle words before
the next frame (output link). Link errors in the gap after a frame of a move
range, at most two on each pair and none inside a frame, are therefore held
until the next frame, and they are allowed only when its latency exceeds that
of the frame before by a whole number of transmit cycles, 1 to 13. Otherwise
they fail as link errors. The first pattern start also cuts a word. In the
`startup_` scenarios its time is known only within the bounds
of the first frame, so link errors are allowed there until the SOI of the
first frame (`quiet_first_frame`) and fail from it on.

## Training dwell

Each side's training engine trains its sixteen lanes one after another. At the
design's dwell of 512 cycles a tap, the last lane of a side has its delay 7.4 ms
after a receive reset, so `run.sh` builds the design with `TRAINING_DWELL` = 32
(`TRAINING_DWELL` in the environment overrides it) and passes the same figure to
the generator (`--training-dwell`), which writes it into the scenario file. The
testbench stops when the two differ.

A lane trains in at most 8 + 128 x (dwell + 21) - 4 + 552 receive cycles, 7,340
cycles or 48.9 us at a dwell of 32. The generator allows 16 such lanes plus 2 us
from the release of a side's receive reset (one lane after a lost lane's
garbage), and three more images to alignment.

A tap passes only when its measurement sees a comma lock a boundary and one more
idle word decoded, and a lane in Hunt gives up at its second hunt tick, which
comes every 2^ceil(log2 dwell) cycles. Idle words come once an image period
(195 cycles at most) on a running link, so a dwell under 390 cycles (two such
periods) cannot be relied on there. Below that figure the generator therefore
sends only idle words to the lanes that train, from the image after their reset,
clock stop or garbage until their training window has passed: to every lane from
the stream start, and to the affected lanes in `lost_lane`, `rx_resets`,
`fwd_clock_stop` and `board_reset`. Such a lane sends no frame, so it is dead in
those images, but its place on the word grid still times them, so the latency is
measured from the same slowest lane as when it sends frames. On idle
words a comma comes every 5 cycles, and a dwell of 32 holds the lock and several
decoded idle words. A lane and its forwarded clock share their drift and have no
jitter between them, so a tap can fail only when its sampling edge meets a data
edge exactly, and the widest run of passing taps is far longer than 8 taps. The
trained tap itself is not checked here.

A dark lane sends zeros, so its training finds no eye and it goes back behind
the other lanes of its side, and it trains again when it sends idle words. Like
an idle lane it is dead but still times the latency from its place on the grid.

In the `startup_` scenarios, `relock_clocks_lost` and `relock_clocks_late` each
lane sends idle words only until its own training has ended, so the lanes of a
side join one after another. After a receive reset the engine takes the lanes
in lane order, and lane k of a side has its delay at most k + 1 lane trainings
plus the 2 us margin after the side starts, which is at most 24.9 us (monitor
return and edge clock start) after the board reset ends or the side's forwarded
clock returns. The lane sends frames from the next image on, aligns on the SOI
of its first frame, and may be dead in that image and the two after it, which
is the settling that the receive section gives (alignment within two images).
From the third image after its first frame it must be live in every image.

The `startup_` scenarios check that the first image after configuration waits
for the first training pass of both sides and that no lane then moves the
epoch. The generator stops unless the two passes overlap by the figures of the
receive section, since a gap between them would let a collection open. A side's
pass starts at most 24.9 us after its forwarded clock runs, and it lasts at
least 16 lane trainings of 8 + 128 x (dwell + 21) - 4 + 29 receive cycles (45.4
us at a dwell of 32), 727 us in all. In `startup_training` the right pass
therefore starts by 124.9 us, long before the left one can end. In
`startup_skew` and `startup_training` the late lanes train early in their
sides' passes and are live at the collection, so the first frame has the
reference latency. `startup_race` makes the latest lane the last one trained,
and its training ends just after a position-0 SOI, which then reaches the epoch
control after the last training. The lane aligns only on the SOI of the next
image, so a pass that ended with the last training would collect without it.
The pass lasts three image periods more, and the collection waits for the next
position-0 SOI. The generator takes the end of that training from the pass end
that the testbench reports at a dwell of 32, less 577 receive cycles, and stops
when the SOI leaves the window between 41 ns before it and the lane's
alignment. The join images are upper bounds (a lane trains in about 47.2 us
here), so the last lane of a side can still send idle words when the collection
opens. It joins later, and the generator stops unless such a lane is no later
than a live lane of its own side, whose words it cannot overtake in the
crossing, or a core cycle earlier than every live lane, so that it moves
nothing. Frames may be missing only before the first frame, and every image
from the position-0 image five images after the first position-0 image of the
last join on must have its frame.

The 577 cycles are the wait of three image periods (576 receive cycles) that
the receive section gives after the last training, and the register of
`first_pass`. The 41 ns (`RACE_LEAD_PS`, 41.333 ns) is the SOI word and 8
receive cycles to the buffer, less the 2 receive cycles by which the old pass
followed the last training and the 3 core cycles of `first_training`. The pass
end is a measured figure, so a change of the training engine, the clock
monitor, the PLL seed or the skews can move the training end away from the SOI,
and the scenario would then pass without testing its case. The generator
therefore writes the window of the right side's pass end that keeps the race
(`race_pass_end 1 <low> <high>`, in ps). It runs from the SOI time plus 577
receive cycles, exclusive, to that time plus 41.333 ns, inclusive (775.196667
to 775.238000 us at present). The testbench fails the run at its end when the
right side's first pass ends outside the window, or when the left side's ends
after its high bound, since the collection then waits for the left side. The
measured pass end (775.237 us) is about 1 ns inside the high bound, so a pass
that ends one receive cycle later fails.

The testbench takes the end of each side's first training pass (T, the later of
the two) from `first_pass` of the training engines. `first_training` falls at
most 3 core cycles (32 ns) after T, and the collection opens at the next
position-0 SOI of a live lane of the set that reaches the epoch control. That
SOI leaves the pins less than 5 images after T plus those cycles, and no
earlier than T less the time from the pins to the epoch control (the word, 8
receive cycles to the buffer, up to 4 core cycles of crossing and two
registers, about 150 ns, taken as 300 ns). The images are released from the
position-0 image five images after it, and the slowest CRC word of an image
comes 35 words (1.167 us) after its SOI plus the skew spread. The slowest CRC
word of the first frame's image must therefore come between T + 7.267 us and T
+ 13.999 us plus the skew spread and the drift swing (14.079 us in
`startup_skew`, 14.031 us in `startup_training`).

The top level therefore never trains a lane on a running link. That case, at the
full dwell and with jitter, is checked by the receive unit testbench. A dwell of
390 or more keeps the frames running while lanes train, at 5.7 ms (dwell 390) to
7.4 ms (dwell 512) of simulated time for each training of a side.
The register access time is taken as at most 160 ns for the warm-up length
(128 ns was measured).

## Resets

A domain reset alone is made by forcing that domain's hold register in
`clock_reset`, since the top level ties `reset_request` to zero and no pin
resets one domain only. The eth domain's reset is the board reset
(`board_reset_n`), which resets every domain. An event takes the host from
10 us before it.

For the core and transmit domains a request of 64 reads of `identity` or
`tx_word_offset` reaches the bus just after the hold is set. For a receive side
the hold is set at the event's start, and 8 reads of `lane_status`, alternating
between the two sides, reach the bus at its end. The hold is then released so
that the domain reset ends in the eth cycle before one of the reads is taken.
The read after a `bus_done` comes a fixed number of cycles later, the hold
clears at the next eth edge, and the reset ends on the second edge of the domain
clock after that, whose edges the testbench follows. A reset can so last up to
about 1 us longer than planned (a receive reset more, since its reads can wait
for the host behind another event), and the generator allows 2 us (8 us for a
receive side). Reads taken while the core or transmit domain is held must answer
status 1. The read in the first eth cycle after the reset must answer status 0
with the right data, or status 1 for the core and transmit domains, whose
bridges see the release two cycles late, and every later read status 0. After a
receive reset the lanes of that side must read not aligned. The other side's
reads are not judged on their data, since that side may still be training after
an earlier reset. The event fails unless a read came in the first cycle.

For the rgmii_rx domain the reset is set while a request frame (a write and a
read) is on the wire, and the same frame is sent again in the first receive
cycle after the reset ends. It must be answered once, with status 0 and the
expected number after it, and each access must reach the bus once.

For the eth domain a request of 64 reads is running when the board reset is
set, and no response may come. The same request is sent in the first receive
cycle after the rgmii_rx reset ends, which is the first cycle in which the
board can receive at the pins, since the rgmii_rx domain stays in reset until
its monitor sees the PHY clock again. It must get a session error carrying the
expected number that the abandoned request did not use up, and the host then
resynchronizes. A register access in the first eth cycle after the eth reset
cannot be made from the pins.

## Protocol replay

Each case of `tests/cases/protocol` is read with the parser of the Ethernet
unit generator (`make_frames.py`) and played by the host. The top level differs
from the unit testbench in four points, and the replay adapts each:

- The board is not at configuration when a case starts. Sequence numbers are
  taken relative to the board's expected number at the case start, and
  `prime TAG N` is made with a resynchronize and one register request with that
  tag, which leave the session, the expected number and the stored response as
  N-1 requests would.
- The board has no scratch register. `readout_threshold`, which nothing reads
  yet, takes the writes, and it is written back to 5000 after the replay. Each
  label's write value is unique in the run.
- An eth-domain reset is a board reset. The rgmii_rx domain stays in reset
  after it until its monitor sees the PHY clock, so every event after
  `reset off` is delayed by that time, and a frame due in the cycle of
  `reset off` is sent in the first receive cycle after the rgmii_rx reset ends.
  The host waits for the core before the next case.
- Gaps of more than 2,500 eth cycles between the events of a case are
  shortened to 2,500 cycles, because the board is idle through them.

The cases with a reset run first, and the lanes train after the last of them.
A `tx-busy` frame is an ICMP echo request whose reply starts at the given time,
as in the unit testbench.

## Checker self-test

`run.sh E selftest` replaces the design by an ideal output stream written by
the generator (`--playback`). The clean stream must pass, and a stream with one
record bit flipped and one frame dropped (`--corrupt`) must fail with exactly
those two findings.

## Hooks into the design

`l1calo_top` must have a `LOCK_HOLDOFF_CYCLES` parameter passed to its clock
network and a `TRAINING_DWELL` parameter passed through `l1calo_shell` to both
training engines. `run.sh` finds the instance paths of `register_master` and of
`clock_reset` from the RTL, and the PLLs on the reference must be the instances
`u_core_pll` and `u_tx_ref_pll` of `clock_network`. The register bus at `register_master` is observed,
never driven, to time the releases and to count the accesses that a request
executes. A scenario whose parts are missing (shell, core of the variant,
output formatter, transmit link, the parameter or the instances) fails as not
built.

`l1calo_shell` must have the two-bit `first_pass` of its training engines, one
bit a side, which the testbench watches (`TB_SHELL`) to time the first frame.

`+corrupt_fcs=N` spoils the FCS of the Nth frame that the PHY sends to the
board, and `+corrupt_response=N` that of the Nth frame from the board, so that
the checks of both directions can be seen to fail.
