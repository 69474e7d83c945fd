=============
Design review
=============

The architecture plan was reviewed against the requirements before design
work, by working concrete cases through it. A second review of the plan added
five more cases (R2-1 to R2-5). A third review, of the area version of the
cluster core, the shared lane training, the rewritten lane monitoring and the
derived release point and output word offset, added six (R3-1 to R3-6); it did
not get to the training engine under resets. A fourth review, of the variant
N cluster core design alone, added six (R4-1 to R4-6). A fifth review, of the
lock phase check that takes its image grid from every lane, added ten (R5-1 to
R5-10). A sixth review, of the receive divider edge check, the unchecked run and
the epoch move for a lane that joins after the collection, added nine (R6-1 to
R6-9). A seventh review, of the collection's wait for the first training pass,
added eight (R7-1 to R7-8). Three changes came before the
third review and were not reviewed independently: the move of the output link
to the left side (DR-11), the receive lane's retry at its present delay before
a full retrain, and the merged cluster keeping only the surviving seed's window
(R2-2). Each row gives the failing case, its severity,
the fix or the reason for none, and the test or run that covers it.
The last column says whether each test or run passes at the commit of this
table.

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - DR-1
     - A crystal shared by two clusters can belong to a seed beyond the processor's reach: in variant E, seeds at columns 10 and 16 both reach column 13 through strips, and changing column 10 alone changes cluster 16 from 2,000 to 2,200; in variant N, cluster 12 is 540 or 610 depending on column 9, which processor 12 cannot see.
     - serious
     - Claims and grants: every surviving seed claims the in-time crystals of its window, each crystal goes to its highest claimant, claims travel five columns each way.
     - Cases ``dr1_e_a``, ``dr1_e_b``, ``dr1_n_a``, ``dr1_n_b`` (model hand answers and unit tests); the E cases in the core unit testbench and top-level scenario ``images``: pass. The N cases have no RTL to run on.
   * - DR-2
     - An epoch aligned at an arbitrary position of the five-image pattern makes the latency alternate by 33 ns and can release slots before their words arrive.
     - serious
     - The SOI word carries the pattern position, the epoch aligns only at position 0, the release is a fixed epoch schedule set for the latest position, and the output runs on the same word grid.
     - Top-level scenario ``lost_lane`` (a core reset at each of the five pattern positions, each followed by ten images at the same latency): passes. Shell unit tests ``align`` and ``schedule``: pass.
   * - DR-3
     - The elastic buffer has no word-0 mark, so a reset of one side or a lane lost mid-image shifts every later slot with the lane still reported aligned.
     - serious
     - An 18-bit entry with a word-0 mark checked at the slot-0 release; a missing mark, an empty pop or a reset of either side makes the lane dead and flushes both pointers until a marked word 0 is at the head at a slot-0 release.
     - Receive-lane unit testbench (receive and core resets alone in mid-traffic with a release in the first cycle after each, loss at word 23): passes. Top-level scenarios ``lost_lane`` and ``rx_resets``: pass.
   * - DR-4
     - A stopped forwarded clock leaves its lanes reported aligned with frozen buffers, and a register read of them hangs the bus.
     - serious
     - Clock monitors in the eth domain hold a domain whose clock stops in reset, so its lanes are dead; every bridge times out with status 2 and a domain in reset answers with status 1 at once.
     - Clock and reset unit testbench (a stopped forwarded clock): passes. Shell unit test ``timeout``: passes. Top-level scenario ``fwd_clock_stop``: passes.
   * - DR-5
     - Column stores replay stale energies when a map entry is cleared: a hot crystal repeats the last 32 images.
     - serious
     - A written mask per column and image slot; unwritten rows read as zero with the dead flag at both ports; map banks swap at an image boundary.
     - Shell unit test ``hot``: passes.
   * - DR-6
     - A restarted host or an eth-domain reset locks the host out, and a duplicate arriving while its original waits behind a readout frame executes twice.
     - serious
     - Error responses carry the expected sequence number, a resynchronize request is accepted in any state, and decode holds while a request is between decode and completion.
     - ``make model`` (both Murphi models, and nine broken rule sets that must fail): passes. The protocol cases in ``tests/cases/protocol`` replayed by the Ethernet unit testbench: pass.
   * - DR-7
     - Variant E does not fit with a full builder per column (about 110 % of the device).
     - serious
     - One seed finder per column, one cluster builder for every four columns with two cycles a row token, one claim arbiter and accumulator per column pair, six insertion lists of three column pairs and one position divider after the merge; one delay-training engine per side.
     - Out-of-context runs of the seed finder with its builder and of the sort, synthesis and place and route of the whole design: partly met. The design packs to 64,351 logic cells of 83,640 (77 %) and routes on all four seeds, but misses timing on five of six clocks; the cluster processors are 30,354 LUT4 against 21,600 (``runs/ooc/core.md``, ``runs/pnr/variant-e.md``, and Resources in the specification).
   * - DR-8
     - With a strict local maximum the merge rule never fires.
     - serious
     - A seed is at least as high as each neighbor; linked candidates merge under a total order on (energy, eta, phi).
     - Case ``dr8_plateau`` and the plateau cases (model, core unit testbench, top-level scenario ``images``): pass.
   * - DR-9
     - The latency budget was optimistic by 80 to 220 ns.
     - serious
     - Budget recounted stage by stage; latency measured for every image.
     - Top-level testbench: latency of every image in every scenario, 651.3 to 651.5 ns in ``images`` and at most 657.3 ns in the other scenarios: passes, with 42.7 ns of margin.
   * - DR-10
     - A single-cycle 18-way pop of the sort lists does not close at 93.75 MHz.
     - minor
     - A pipelined merge; only the first pop is on the latency path.
     - Out-of-context run of the sort at 125 MHz: passes, 133.3 MHz, and 128.8 MHz in the rerun at ``5060c73`` (``runs/ooc/core.md``).
   * - DR-11
     - The right side has one edge clock bridge, and the three clock inputs are on C/D pairs.
     - minor
     - The early pin-plan build showed the planned fix unbuildable: nextpnr gives each bank the first free edge clock, so the right lanes cannot take edge clock 1 of bank 3 while the bridge holds edge clock 0. The output link and the reference moved to the left side (bank 7, the left bridge on edge clock 1; reference on LLC_GPLL0), and the oscillator to PCLKT0_0. The C/D clock inputs take LVDS with 100 ohm termination.
     - Pin-plan build (``make pinplan``, record in ``runs/pinplan``): passes.
   * - DR-12
     - A saturated input loses its flag at a gain below one.
     - minor
     - A raw energy of 8191 sets the saturation flag at any gain.
     - Model unit test of the gain; shell unit test ``channel_map``: pass.
   * - R2-1
     - The low bits of the image number do not give the pattern position after a wrap (image 256 has low bits 0 and position 1), so three images in five get 33 ns more latency.
     - serious
     - The SOI word carries the pattern position in its own 3-bit field.
     - Model unit tests of the SOI word; receive-lane unit testbench, whose lanes check each SOI's position and image number across many wraps of the five-bit number: pass.
   * - R2-2
     - A cluster decided at row e + 3 can depend on later rows (a seed at row e + 4 changes which seeds survive and who owns a shared crystal).
     - serious
     - The decision row is derived under the final rules: row e + 5. Five zero rows follow row 29; the merged cluster keeps the survivor's own window, which bounds the decision row.
     - Case ``late_row_merge``; the model's decision-row property test; core unit testbench: pass.
   * - R2-3
     - A lane that is down during a relock either blocks the epoch or moves it early by its skew, and then never rejoins.
     - serious
     - Stored arrivals per lane; after a relock any live lane of the set aligns the epoch at its stored arrival.
     - Shell unit test ``relock``: passes. Top-level scenario ``ref_loss``, third relock with the slowest lane idle: realigns on the other lanes' stored arrivals with no missing frame (the scenario fails only on R2-5).
   * - R2-4
     - A seed absorbed by another cluster's strips still gives a cluster with zero energy or a false low-energy photon.
     - serious
     - A seed whose own crystal is granted to another seed is dropped, and the crystals granted to it are counted nowhere.
     - Case ``strip_swallows_seed`` (model, core unit testbench, top-level scenario ``images``): pass.
   * - R2-5
     - After each relock the core clock can take any of eight phases and the transmit clock any of five against the image grid, so the latency can change by up to about 17 ns from one relock to the next.
     - serious
     - Lock phase check: each PLL on the reference drives a marker at its comparison rate, measured on the reference against an image grid taken from the position-0 SOIs of every live lane. A PLL that locks at another phase than in the first run after configuration is restarted alone, and the transmit divider is slipped onto a fixed edge. Two configurations can still differ by up to 17.3 ns (clocks and resets, Relock phase).
     - Top-level ``ref_loss`` (five relocks) and ``board_reset`` at PLL seeds 1, 2 and 3: pass, with the latency after every relock equal to that before it. Clock testbench: relocks after forced wrong locks land on the power-up phases, and with the check hidden it fails.
   * - R3-1
     - A reference loss holds the core in reset, which clears the stored arrivals, so the relock aligns only on the lanes that are up. With the slowest lane down the epoch moves early by its skew (slot 0 released 16 core cycles after lane 0's SOI against 18 before, 13 against 19 with wider skew), no arrival error is raised, and the slowest lane's release point falls below the 8 cycles its words need.
     - serious
     - The stored arrivals have no reset, so every core reset and board reset keeps them, and only ``epoch_clear`` and a collection clear them.
     - Shell unit test ``relock_reset`` (the core held in reset with ``reference_lost``, the slowest lane down): passes; it failed before the fix. Top-level ``ref_loss``, third relock with the slowest lane idle: one latency before and after the lane rejoins; the scenario fails only on R2-5.
   * - R3-2
     - ``reference_lost`` reaches the epoch control from the Ethernet-clock supervisor without a synchronizer and is missing from the list of clock crossings; it rises one Ethernet cycle before the core reset.
     - minor
     - The top level passes it through a two-flop synchronizer on the core clock, reset low by the core reset, and the crossing is listed with those of the receive lanes.
     - Top-level scenario ``ref_loss``: fails only on the latency after the relock, as before (the listed known miss of R2-5). ``board_reset``, ``fwd_clock_stop`` and the clock testbench: pass. Lint of the top level: clean.
   * - R3-3
     - The lane monitor's 3-bit count of pending code errors can wrap: errors on words 34 to 37 of a 39-word period, a retry that aligns on the next SOI, and four more errors give 8 events within one 32-cycle scan visit, so 8 counts are lost.
     - minor
     - The pending count has 4 bits. The shell section bounds it at 11 events between two visits, one a word, and 8 on a link that keeps its word grid.
     - Shell unit test ``error_burst`` (8 code errors on words 34 to 37 and 40 to 43, started at each of the 32 scan phases, read from the lane's counter): passes. With the 3-bit count it stops on the overflow check, and with the check let through, 4 phases read 0.
   * - R3-4
     - The latency budget added to 591 ns against 645.9 to 657.3 ns measured, because the wait of the slowest lane's slot-33 word for its release was counted as 8 core cycles.
     - minor
     - The row was recounted (14.5 core cycles); the budget is 661 ns, an upper bound on the measured figures.
     - Top-level testbench latency of every image: passes, 651.3 ns in ``images``.
   * - R3-5
     - The latency section gave the write of the zero entry of an image without clusters at R + 132, the figure of the earlier core, and the offset derivation used R + 141.
     - minor
     - Corrected to R + 141.
     - Reading of the latency section against the derivation of ``tx_word_offset``: done.
   * - R3-6
     - No limit on the skew between lanes was stated, yet the 8-cycle collection window of the first alignment drops every collection when one lane of ``epoch_lanes`` is 9 core cycles later than the first, so the epoch never starts.
     - minor
     - The limit (8 core cycles, 85 ns) is stated in the image timing section; lanes outside it must be left out of ``epoch_lanes``. A counter of dropped collections is not built.
     - Shell unit test ``align``: a lane 9 cycles late never starts the epoch, the same lane left out of ``epoch_lanes`` aligns, and 8 cycles late it collects; passes. With a 9-cycle collection window its four new checks fail.
   * - R4-1
     - The variant N core section did not say when the pair count clears. Cleared where the threshold is taken (stage 10 of row 0), the count of an image with five pair candidates is zero when it is taken at u + 13, because the next image's row 0 can reach stage 10 at u + 11.
     - minor
     - The count is taken and cleared in the same cycle (u + 13). The next image's first flag cannot come before u + 22.
     - Back-to-back image pairs of the variant N core unit testbench (first image with seeds in rows 27 to 29): pass; with the threshold taken four stages early, 20 images fail in the dense schedule.
   * - R4-2
     - The in-time bounds of pair 1 were placed at stage 3, where the span holds row r - 2, so with time window 0 a seed at (10, 2) of time 2 took its bounds from crystal (11, 2) of time 5. The dead flag was read at stages 5 and 6, where the span rows depend on the token spacing.
     - minor
     - The four bounds are registered at stage 2 and held through stage 4. The dead bits are read at stages 3 and 4 and carried with the claims.
     - Isolated-seed images of the variant N testbench (window 0, dead crystals at every place of the 5x5): pass; a dead flag over three rows instead of five fails 22 images a schedule.
   * - R4-3
     - The tie rule between equal keys at the wrapped comparator was not stated. Seeds of 500 at (10, 35) and (10, 1) both claim column 0, and a relative order gives it to the other seed than the model.
     - minor
     - Keys are unique by position; the higher absolute column wins, so (10, 35) is granted column 0.
     - Case ``seam_tie_n`` and the seam-tie images of the variant N testbench: pass; the tie given to the other seed fails 9 images a schedule.
   * - R4-4
     - The output field of the pair count, and whether a cluster at exactly the pair threshold or beyond the eight records counts, were not stated.
     - minor
     - Trailer bits 59:52. A cluster counts when its output energy is above ``pair_threshold``, because the requirements ask for a count of clusters above the pair threshold, so a threshold of 65535 counts none. Every cluster found counts.
     - Cases ``pair_threshold_n``, ``pair_threshold_limit_n`` and ``pair_threshold_below_limit_n``, model tests of the pair count at the threshold and at the energy limit, and the pair-threshold images of the variant N testbench (threshold at, one below and one above a cluster energy, 0 and 65535): pass; ``>=`` for ``>`` fails 4 cases and 42 random images a schedule.
   * - R4-5
     - A dead crystal in the isolation ring read as zero and left the dead flag clear, so a seed beside a lost lane looked isolated.
     - minor
     - In variant N the dead flag covers the whole 5x5 around the seed (the cluster rules and the model changed with it).
     - Case ``dead_ring_n``; model test of the ring dead flag; isolated-seed images of the variant N testbench: pass.
   * - R4-6
     - The resource figures of the variant N section did not add up (32,054 flip-flops for the units of variant E against 31,231 for the whole core).
     - minor
     - Figures replaced by measured ones (``make area VARIANT=N``); the sort and output link at 7,178 LUT4 against the estimate of 3,900 is recorded.
     - ``make area VARIANT=N`` and the out-of-context record of the variant N core: done.
   * - R5-1
     - A reference loss that stops both forwarded clocks restarts both receive dividers, possibly on the other edge-clock edge. Every mark moves by 3.33 ns, no side is confirmed, and the reference grid is set from a learned side one reference cycle (4 ns) off, so the PLLs are restarted onto the wrong phases.
     - high
     - Divider edge check: each receive side keeps its lanes' word offsets with no reset, holds its lanes out of alignment after every restart until a lane with a stored offset decides the edge, and slips the CLKDIVF with ``ALIGNWD`` when that offset is two bits away, so every mark comes back on the edge of the first run (receive lanes, Divider edge check). A side that no lane decides keeps the limit stated there.
     - Top-level scenario ``relock_clocks_lost`` of ``make sim-relock`` (the reference and both forwarded clocks stop, both receive dividers restart on the other edge, the latency after the relock must equal the first frame's): passes in both variants; it failed at ``855bb9f`` (656.9 to 647.4 ns). Unit check ``rx:divider_check`` of ``make unit-rx``: passes.
   * - R5-2
     - The same receive divider restart moves a stored arrival by one core cycle in about 31 % of placements, so the epoch and the latency move by 10.7 ns after a relock or a board reset.
     - high
     - The divider edge check of R5-1, and stored arrivals kept through the board reset, so the epoch realigns on them.
     - Top-level scenario ``relock_board_reset`` (the power-up core lock put on a reference edge that moves the latency, two board resets with the dividers restarting on the other edge and back): passes in both variants; it failed at ``855bb9f`` (642.7 to 656.0 ns). Scenario ``board_reset_stored`` (the first frame after a board reset comes in the aligning image with the latency of before): passes; it failed at ``855bb9f``.
   * - R5-3
     - A relock made while neither side grid is valid is never corrected. When the lanes return during run the phases are wrong, and PLLs are restarted only in the relock state.
     - high
     - Unchecked run: a relock that ends without both phases measured right on a valid grid starts an unchecked run, in which no stored arrival is written and no epoch move is decided. When the grid returns, both phases right make the run checked, and a wrong one sends the supervisor to the lost state for one more relock (clocks and resets, Lock phase check).
     - Top-level scenario ``relock_clocks_late`` (the forwarded clocks return after the core runs again, with the relock's first locks off the power-up phases): passes in both variants; it failed at ``855bb9f`` (650.1 to 647.4 ns).
   * - R5-4
     - Two restarts of one side grid while the reference is stopped flip its restart toggle twice, so no edge is seen and the side stays confirmed although its divider moved.
     - high
     - None yet. Neither a restart held as a level until the reference domain acknowledges it nor a clear of the confirmed bit through the eth domain is built. Stated as a limit of the lock phase check.
     - No test covers it.
   * - R5-5
     - A side grid setting crosses through its own synchronizer and is not ordered against its first wrap toggle. A side set from offset 191 wraps one receive cycle later.
     - medium
     - No wrap toggles within three receive cycles of a setting.
     - No test sets a side from offset 191. The clock testbench passes with the change.
   * - R5-6
     - A lane with stuck position bits marks images that are not at position 0. Its offset is learned and unlearned in turn, and after a restart it can set the side grid several cycles off.
     - high
     - None yet. The framer gives an SOI event only while the lane is aligned, so gating the marks with the aligned state adds nothing. Learning an offset only after two equal marks is not built, since its first form broke the relocks of the clock testbench. Stated as a limit of the lock phase check.
     - No test covers it.
   * - R5-7
     - A reference pause moves the PLLs, because their input dividers count reference edges. A detected pause that drops neither a lock nor the monitor left the supervisor in run, so a PLL stayed off its wanted phase.
     - high if the locks hold
     - A detected reference pause in switch back or run sends the supervisor to the lost state, as a loss does.
     - Clock testbench, reference pause of 400 ns with both lock inputs forced high: passes. Without the fix the core is not reset and the places are 2 and 3 against 1 and 1.
   * - R5-8
     - ``NEW_ORIGIN_CYCLES`` (2880 receive cycles, 19.2 us) was far below the training of a side (up to 7.4 ms), so a side could take a new origin and unlearn its table while learned lanes were still training.
     - medium
     - ``NEW_ORIGIN_CYCLES`` is 1,152,000 receive cycles (7.68 ms), a ``clock_network`` parameter. The clock testbench keeps 2880.
     - No test runs the design value. The clock testbench passes with its own value.
   * - R5-9
     - A side mark moved by one receive cycle (6.67 ns) moves by one or two reference cycles, so the side check treated a move of two as far and unlearned the side instead of updating it.
     - medium
     - The side check updates and confirms an offset up to two reference cycles off.
     - Clock testbench, left marks moved by one receive cycle during a left pause (the left mark moves by two reference cycles): passes. Without the fix the left side is unlearned once.
   * - R5-10
     - The margin of 2/3 ns at the pattern-start crossing holds only for ideal PLL outputs, and the clock insertion delays differ.
     - medium
     - None yet. The routed delays must show the margin, and nextpnr gives the global clock nets no delay. Stated as a limit of the lock phase check.
     - No test or run covers it.
   * - R6-1
     - With the collection opened at the first trained lane, each later lane of the set that arrives later than every earlier one moves the epoch. In a first alignment after configuration the latency from the slowest lane of the set is then up to 8 core cycles (85 ns) short until the last move, and each move restarts the output word grid.
     - high
     - No collection opens while a side is in its first training pass (image timing, Core epoch), so an ordinary start-up collects with every trained lane live and makes no move. The first image after configuration waits for the training of both sides (up to 7.4 ms at the design's dwell). The move stays for a lane that misses the collection by a fault.
     - Top-level scenarios ``startup_skew`` (lanes 2 and 18 42 and 48 bits late, both sides training from power-up) and ``startup_training`` (right forwarded clock 100 us late) of ``make sim-faults``: no move allowed, every frame at the latency of a later ``epoch_clear`` collection; pass in both variants, and fail at ``dad8c03`` (frames at 575.1 ns against 655.1 ns, and link errors). ``late_lane`` (the move after a failed first training): passes.
   * - R6-2
     - The transmit restart of a move falls between frames only for some output word offsets, and the range of release points stated for it assumed a core 28 cycles from row 29 to the empty result. With the present 29, a release point of 36 gives W = 53, and a move cuts the frame of grid place 116.
     - low
     - Range corrected to release points 0 to 35 (image timing, Output pattern).
     - No test moves the epoch at W = 52 or 53. The reset values (R = 10, W = 44) are run by ``late_lane``: passes.
   * - R6-3
     - With a release point of 0 to 2 the launch point (cycle 117 to 119 of position 4) comes at or before the first held cycle of a move, so the first image after the move is launched on the old timing, against the text.
     - low
     - Text corrected: that image is launched on the old timing and the joining lane is dead in it, and the image after it is on the moved timing. A release point below 8 is outside the derived range anyway.
     - No test runs a move at a release point below 8.
   * - R6-4
     - Every lane of a collection has no stored arrival at its first running position-0 SOI, so a one-cycle crossing jitter of the collection's latest lane counted as a joining lane and moved the epoch by one cycle.
     - low
     - The lanes that the collection saw are not joining lanes.
     - Shell unit test ``collect_latest_late`` (the latest collected lane one cycle late at its next position-0 SOI, no move allowed): passes; it failed before the change (pattern of 601 cycles).
   * - R6-5
     - The divider edge check's late rule (a side with no deciding lane two hold ticks after its first training pass) was tested before a lane whose stored offset lies two bits away, so such a lane checked its side on the wrong edge once the two ticks had passed.
     - high
     - A deciding lane (equal, or two bits away) always decides, and the late rule applies only while no waiting lane decides.
     - Unit check ``rx:divider_check`` of ``make unit-rx``, test ``slip_after_late``: passes; it failed on the first form of the check.
   * - R6-6
     - The reset-less offset table was written on any checked side, so a side checked by the late rule stored the undecided edge, and later restarts were steered onto it.
     - medium
     - The table is written only on a side checked by a decision or on a side whose table was empty. A late-checked side writes nothing.
     - Unit check ``rx:divider_check``, test ``late_rule_stores_nothing``: passes; it failed on the first form of the check.
   * - R6-7
     - During an unchecked run the core phase can be wrong, and the arrivals written then are taken on the wrong core edges, so the correcting relock can realign one core cycle off from rewritten arrivals.
     - medium
     - No stored arrival is written and no epoch move is decided while the run is unchecked. The unchecked flag crosses into the core through a ``sync_level``.
     - Top-level scenario ``relock_unchecked_split`` (two lanes of the set 3 ns apart, the relock's first locks one reference cycle off): passes, but it also passes without the freeze, because at the phases tried no arrival that the correction uses is written in the unchecked run. The fix has no test that fails without it.
   * - R6-8
     - The correction of an unchecked run measures the phases on the first grid that a restarted side gives. Without the divider edge check that grid is one reference cycle off after a divider restart on the other edge, so the correction can put the PLLs one reference cycle off.
     - medium
     - The divider edge check (R5-1) brings the marks back on the edge of the first run before the grid is set. A side that no lane decides keeps its limit (receive lanes, Divider edge check).
     - Top-level scenarios ``relock_clocks_lost`` and ``relock_clocks_late``: pass in both variants.
   * - R6-9
     - The crossing bound of the phase results gave the reason that they are read only after the lock filter, which no longer holds in an unchecked run.
     - low
     - Reason corrected in ``constraints/crossings.csv``, as in the clock crossings table. The bound is unchanged.
     - The crossing check of the place-and-route runs (``runs/pnr``).
   * - R7-1
     - The first training pass ended when the last lane had finished its training, but that lane aligns up to two image periods later. A collection on a position-0 SOI in that gap left it out, and it then moved the epoch at start-up.
     - high
     - The pass ends three image periods (576 receive cycles) after the side's last lane has trained (receive lanes, Training).
     - Top-level scenario ``startup_race`` of ``make sim-faults`` (a position-0 SOI 40 ns before the end of the right side's last training, lane 31 the latest lane of the set and sending frames from the next image): no move, every frame at the reference latency; passes in both variants, and fails at ``088ae5c`` (574.6 ns, then 647.9 ns after a move). The run also fails when the measured pass end leaves the window that puts its SOI in that gap. Receive unit testbench: ``first_pass`` high until 577 receive cycles after the last lane's training and the lane trained last aligned before it falls; passes, and fails with the wait set to 1, 575 or 577 cycles.
   * - R7-2
     - Scenario ``startup_training`` still judged a first frame within ten images of left lane 0's first frame, which the wait forbids.
     - high
     - Re-judged: no move, every frame at the reference latency, the first frame within a bound from the end of the later side's pass.
     - ``startup_training``: passes in both variants; fails at ``dad8c03``.
   * - R7-3
     - No check in ``make test`` failed without the wait, because the short scenarios train every lane together and the shell testbench held ``first_training`` low.
     - medium
     - ``startup_skew`` and ``startup_training`` run in ``make sim-faults``, which ``make test`` runs, and the shell testbench holds each side's pass high in turn.
     - Shell unit test ``collect_waits_training``: passes, and fails at ``dad8c03`` (the epoch ran 1,847 and 1,728 cycles during the passes).
   * - R7-4
     - The README, row R6-1, the testbench description and the image timing text still stated the first release at once and the moves at start-up.
     - medium
     - Texts corrected.
     - Read against the RTL. ``make docs`` does not check content.
   * - R7-5
     - The crossing table said that a change of ``first_training`` taken one core cycle late moves the collection by at most one image. It moves it by one pattern of five images.
     - low
     - Text corrected.
     - None needed.
   * - R7-6
     - A collection after ``epoch_clear``, or after a relock in which every lane with a stored arrival is down, waits while a side is in its first pass after a receive reset, up to 7.4 ms, with any pending map swap, and no text stated it.
     - medium
     - Stated in the interface document and in image timing, Core epoch.
     - Shell unit test ``collect_waits_training`` (``epoch_clear`` with each side's pass held high): passes. The pending swap is run at start-up by ``startup_training``: passes.
   * - R7-7
     - Receive resets repeated faster than a training pass hold every collection for as long as they last.
     - low
     - Stated as a limit (image timing, Core epoch). A side whose resets repeat that fast has no lane to give.
     - No test.
   * - R7-8
     - The synchronizer of ``first_pass`` sat with the side's training engine at the device edge, so its output crossed the device into the collection logic in one core cycle.
     - medium
     - The ``sync_level`` is in the shell core beside the epoch control.
     - Place and route of variant N at ``6bb7057`` on four seeds (``runs/pnr``): no worst path of the core clock runs through it. Variant E did not route.
