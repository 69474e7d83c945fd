=============
Design review
=============

The architecture plan was reviewed against the requirements before design
work, by working concrete cases through it. A second review of the plan added
five more cases (R2-1 to R2-5). The move of the output link to the left side
(DR-11) changed the architecture after both reviews and has not been reviewed
independently. Each row gives the failing case, its severity,
the fix or the reason for none, and the test or run that covers it.
Whether each test or run passes is in the known issues of the README.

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
     - Cases ``dr1_e_a``, ``dr1_e_b``, ``dr1_n_a``, ``dr1_n_b`` (model hand answers, model unit tests, core unit testbench, top-level testbench).
   * - DR-2
     - An epoch aligned at an arbitrary position of the five-image pattern makes the latency alternate by 33 ns and can release slots before their words arrive.
     - serious
     - The SOI word carries the pattern position, the epoch aligns only at position 0, the release is a fixed epoch schedule set for the latest position, and the output runs on the same word grid.
     - Top-level scenario ``epoch_positions`` (core resets at each pattern position, equal latency over ten images); shell unit test of the release schedule.
   * - DR-3
     - The elastic buffer has no word-0 mark, so a reset of one side or a lane lost mid-image shifts every later slot with the lane still reported aligned.
     - serious
     - An 18-bit entry with a word-0 mark checked at the slot-0 release; a missing mark, an empty pop or a reset of either side makes the lane dead and flushes both pointers until a marked word 0 is at the head at a slot-0 release.
     - Receive-lane unit testbench (reset of each side alone mid-image, loss at word 23); top-level scenario ``lost_lane``.
   * - DR-4
     - A stopped forwarded clock leaves its lanes reported aligned with frozen buffers, and a register read of them hangs the bus.
     - serious
     - Clock monitors in the eth domain hold a domain whose clock stops in reset, so its lanes are dead; every bridge times out with status 2 and a domain in reset answers with status 1 at once.
     - Clock and reset unit testbench; shell unit test of the bridge time-out; top-level scenario ``stopped_clock``.
   * - DR-5
     - Column stores replay stale energies when a map entry is cleared: a hot crystal repeats the last 32 images.
     - serious
     - A written mask per column and image slot; unwritten rows read as zero with the dead flag at both ports; map banks swap at an image boundary.
     - Shell unit test ``hot_crystal_cleared``.
   * - DR-6
     - A restarted host or an eth-domain reset locks the host out, and a duplicate arriving while its original waits behind a readout frame executes twice.
     - serious
     - Error responses carry the expected sequence number, a resynchronize request is accepted in any state, and decode holds while a request is between decode and completion.
     - ``make model`` (both Murphi models); the protocol cases in ``tests/cases/protocol``.
   * - DR-7
     - Variant E does not fit with a full builder per column (about 110 % of the device).
     - serious
     - One seed finder per column and one cluster builder per column pair; nine sort lists of eight.
     - Out-of-context runs of the seed finder with its builder and of the sort; the full place-and-route record of variant E (utilization).
   * - DR-8
     - With a strict local maximum the merge rule never fires.
     - serious
     - A seed is at least as high as each neighbor; linked candidates merge under a total order on (energy, eta, phi).
     - Case ``dr8_plateau`` and the plateau cases.
   * - DR-9
     - The latency budget was optimistic by 80 to 220 ns.
     - serious
     - Budget recounted stage by stage; latency measured for every image.
     - Top-level testbench: latency of every image, every scenario.
   * - DR-10
     - A single-cycle 18-way pop of the sort lists does not close at 93.75 MHz.
     - minor
     - A pipelined merge; only the first pop is on the latency path.
     - Out-of-context run of the sort at 125 MHz.
   * - DR-11
     - The right side has one edge clock bridge, and the three clock inputs are on C/D pairs.
     - minor
     - The early pin-plan build showed the planned fix unbuildable: nextpnr gives each bank the first free edge clock, so the right lanes cannot take edge clock 1 of bank 3 while the bridge holds edge clock 0. The output link and the reference moved to the left side (bank 7, the left bridge on edge clock 1; reference on LLC_GPLL0), and the oscillator to PCLKT0_0. The C/D clock inputs take LVDS with 100 ohm termination.
     - Pin-plan build (``make pinplan``, record in runs/pinplan).
   * - DR-12
     - A saturated input loses its flag at a gain below one.
     - minor
     - A raw energy of 8191 sets the saturation flag at any gain.
     - Model unit test of the gain; shell unit test of the channel map.
   * - R2-1
     - The low bits of the image number do not give the pattern position after a wrap (image 256 has low bits 0 and position 1), so three images in five get 33 ns more latency.
     - serious
     - The SOI word carries the pattern position in its own 3-bit field.
     - Model unit tests of the SOI word; receive-lane unit testbench across an image-number wrap.
   * - R2-2
     - A cluster decided at row e + 3 can depend on later rows (a seed at row e + 4 changes which seeds survive and who owns a shared crystal).
     - serious
     - The decision row is derived under the final rules: row e + 5. Five zero rows follow row 29; the merged cluster keeps the survivor's own window, which bounds the decision row.
     - Case ``late_row_merge``; the model's decision-row property test; core unit testbench.
   * - R2-3
     - A lane that is down during a relock either blocks the epoch or moves it early by its skew, and then never rejoins.
     - serious
     - Stored arrivals per lane; after a relock any live lane of the set aligns the epoch at its stored arrival.
     - Shell unit test of the relock with the slowest lane dead; top-level scenario ``relock_dead_slowest``.
   * - R2-4
     - A seed absorbed by another cluster's strips still gives a cluster with zero energy or a false low-energy photon.
     - serious
     - A seed whose own crystal is granted to another seed is dropped, and the crystals granted to it are counted nowhere.
     - Case ``strip_swallows_seed``.
   * - R2-5
     - After each relock the core clock can take any of eight phases and the transmit clock any of five against the image grid, so the latency can change by up to about 17 ns from one relock to the next.
     - serious
     - Open. See the known issues.
     - Top-level scenario ``relock_phase`` with a PLL model that locks at a chosen phase.
