Cluster core, variant E
=======================

``cluster_core_e`` applies the cluster rules to the row stream of the shell and
sends the sorted records of each image a fixed 15 cycles after row 34. Every
presented row is a token that moves through a fixed pipeline, one stage a
cycle. Each stage keeps the rows and the per-row results it needs in its own
registers, shifted when its token passes, so a stage never sees a later row
whatever the spacing of the rows. With row r presented, the seeds of row r - 3
are decided, crystal row r - 4 is granted and the clusters of seed row r - 5 are
complete, which is the decision row of the cluster rules.

The ring has 36 seed finders, one a column, and 18 cluster builders, one a
column pair (columns 2b and 2b + 1). Each builder has a claim arbiter and an
accumulator. Nine insertion lists, one a builder pair, each with its own
position divider, feed the merge that drives the result stream. Column 35
neighbours column 0 in every stage: the finders compare across the seam, and
the spans of the builders next to it wrap modulo 36.

.. list-table:: Modules
   :header-rows: 1

   * - Module
     - Instances
     - Work
   * - ``seed_finder``
     - 1 (36 columns)
     - neighbour comparisons, candidates, links and survivors
   * - ``cluster_builder``
     - 18
     - seed of its column pair, in-time masks, strips, window, claims, key order
   * - ``claim_arbiter``
     - 18
     - grants of one crystal row, seed slots, masked rows for the sums
   * - ``cluster_accumulator``
     - 18
     - cluster energy and the eta and phi numerators
   * - ``cluster_sort``
     - 1
     - nine lists, nine ``position_divider``, five ``reciprocal_rom``, merge and result stream

Ports
-----

The ports are those of the row and result streams between the shell and the
core. ``clk`` is ``core_clk`` and ``reset`` is ``core_reset``.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Use in the core
   * - ``row_valid``, ``row_index``
     - in
     - 1, 6
     - one token per row; rows 0 to 34 in order, at least one cycle apart, rows 30 to 34 on consecutive cycles
   * - ``row_entries``
     - in
     - 648
     - store entries of the row, column p in bits 18p + 17 to 18p; rows 30 to 34 are all zero
   * - ``image_start``
     - in
     - 1
     - not used, see image registers
   * - ``seed_threshold``, ``time_window``, ``strip_limit``, ``pair_threshold``
     - in
     - 13, 3, 3, 16
     - taken as row 0 of the image passes the stage that uses them
   * - ``result_start``
     - out
     - 1
     - 15 cycles after the row 34 ``row_valid``, with record 0 when there is one
   * - ``record_valid``, ``record_index``, ``record``
     - out
     - 1, 3, 64
     - records 0 to n - 1 in sort order, four cycles apart
   * - ``results_done``
     - out
     - 1
     - the cycle after the last record, or with ``result_start`` when there is none
   * - ``record_count``, ``found_count``, ``pair_count``
     - out
     - 4, 8, 8
     - valid from ``result_start`` on and held until the next image's; ``pair_count`` is 0 in variant E

Pipeline
--------

Cycle t is the cycle of the row r ``row_valid``. Stage k works in cycle t + k.

.. list-table::
   :header-rows: 1

   * - Stage
     - Unit
     - Work
   * - 0
     - core
     - row into the input register, E >= max(``seed_threshold``, 1) per column
   * - 1
     - finder
     - comparisons of row r with row r - 1 and within row r; candidates of row r - 1
   * - 2
     - finder
     - links and survivors of row r - 3
   * - 3
     - builder
     - seed select, in-time bounds, masked energies of rows r - 4 to r - 2
   * - 4
     - builder
     - in-time column sums of the 12 span columns
   * - 5
     - builder
     - strip comparisons and counts, window, claims, dead flag, key order of the new seed
   * - 6
     - arbiter
     - grants of crystal row r - 4, seed slots, masked energies of the two row jobs
   * - 7
     - accumulator
     - group sums of four positions
   * - 8
     - accumulator
     - row energies, the earlier rows of the old seed added; cluster energy complete
   * - 9
     - sort
     - insertion of the even builder's cluster, divider start, eta numerator
   * - 10
     - sort
     - insertion of the odd builder's cluster held in the skid; phi numerator

The finder and the builders use the rows through histories at stages 1, 2, 3, 4
and 5, each loaded from the one before it as its token passes. The seed slots of
the arbiter and the accumulator follow the same rule.

Seed finder
-----------

Each adjacent pair of crystals is compared once, when the later of its rows
arrives: row r - 1 against row r at offsets -1, 0 and +1, and each column of row
r against the next. Both the greater and the less result are kept. A crystal of
row r - 1 is a candidate when no neighbour is greater and its energy is at least
max(``seed_threshold``, 1). The greater results from row -1 are cleared with row
0, so no earlier image can veto a seed of row 0.

The link test needs no energy comparison of its own. Every crystal m between
two candidates a and b neighbours both, so E(m) is at most min(E(a), E(b)), and
the pair is linked exactly when every m equals that minimum. Let Ta mean that
every m ties a (E(m) >= E(a)) and Tb that every m ties b. Then a and b are linked
exactly when Ta or Tb holds, and when they are linked, Ta without Tb means E(b)
> E(a), both mean equal energies, and Tb without Ta means E(a) > E(b). The tie
results are the stored comparisons. Adjacent candidates have equal energies, so
their order is that of their rows and then their absolute columns, and column 0
follows column 35. A candidate of row r - 3 survives when no candidate within
two crystals outranks it through a link.

Cluster builders
----------------

Builder b spans the 12 columns 2b - 5 to 2b + 6 (positions 0 to 11). Two
survivors of one row are never adjacent and two of consecutive rows would be, so
a builder has at most one new seed per token and its seeds are at least two rows
apart. The seed of row r - 3 sits at position 5 + parity.

The in-time test of a crystal is T >= T(s) - w and T <= T(s) + w with both bounds
formed once per builder. Masked energies are registers whose synchronous reset
clears them, so masking costs no LUT. Strip k + 2 of a side is added while its
column sum is below that of strip k + 1 and k is below ``strip_limit``. The
result is a thermometer per side, from which the window and the strip counts
follow without an adder. The claims are the in-time crystals of the window in
rows 0 to 29, and the dead flag is any dead crystal of the window in those rows.

Keys and grants
---------------

The arbiter of builder b grants crystal row r - 4. Its slot a holds the seed of
row r - 4 and slot b that of row r - 5, at most one of them. The new seed (row
r - 3) claims the row as its top row, the old seed (slot a or b) as its middle or
bottom row. Each builder presents, per span position, the higher of its two
claims, and its presented claim wins when it outranks every other presented
claim that covers the same crystal, at most five other builders.

Outranking needs the key order of the seeds involved. At stage 5 each builder
compares its new seed with the new seeds of the five builders above it and with
the old seeds of the eleven builders from b - 5 to b + 5. A new seed is in a
later row than any old seed, so it outranks an old seed of equal energy. The
order of two old seeds is kept from the token where the later of them was new.
The presented claims are one LUT from registers, and every claim travels from
its builder to the arbiters of its neighbours through those registers.

A seed's top row is granted at token y + 3, its middle row at y + 4, where its
own crystal decides whether it is dropped, and its bottom row at y + 5. A dropped
seed keeps its claims and gives no cluster.

Cluster sums
------------

Each token has two row jobs: the new seed's top row and the old seed's row, both
masked copies of crystal row r - 4. The accumulator sums each in groups of four
positions, plain and weighted by position within the group. The old seed's job
adds, as one more term, the top row of a slot a seed or the top and middle rows
of a slot b seed, so the cluster energy Ec is complete two cycles after the
bottom row is granted. The eta numerator is Ec minus the top and middle rows
minus the top row again. The phi numerator is the position-weighted sum minus
(5 + parity) Ec. A cluster of seed row 29 completes with its empty bottom row at
token 34.

Sort and result stream
----------------------

List L takes the clusters of builders 2L and 2L + 1. When both finish in one
cycle, the odd one waits a cycle in the skid, and the next cluster of either
builder is at least two cycles later. Clusters reach a list in crystal index
order, so the list compares only the output energy, min(Ec, 65535), and an
equal energy goes behind. An entry holds the energy and a slot number. The
slot's crystal index and its record fields are in small tables written by slot,
one half for each image in turn. A cluster that is pushed out of a full list
leaves its slot to the one that pushed it, whose later table write overwrites
it.

Each list has a divider. Its five stages are the normalization and the table
address, the table read and the eta numerator, the scaling of both numerators by
a power of two in the multipliers (a numerator is first divided by four when n
>= 12 so that it fits an 18-bit port), the product with R(E'), and rounding with
the positions. The eta position needs no limit because rows outside the image
are zero.

After the last insertion of an image the lists are copied and cleared. The merge
takes the heads of the nine copies, compares every pair of them in one cycle,
selects the highest in the next, and pops it, four cycles a record. The skid's cluster ends its division in the cycle its
record is assembled, and a bypass takes it from the divider.

.. list-table:: Result timing after the row 34 ``row_valid`` (cycle t)
   :header-rows: 1

   * - Cycle
     - Event
   * - t + 9
     - clusters of seed row 29 inserted (even builders)
   * - t + 10
     - insertions from the skids
   * - t + 11
     - heads taken from the lists, which are copied and cleared
   * - t + 12, t + 13
     - every pair of heads compared, winner
   * - t + 14
     - pop, record 0 assembled, divider of the skid's cluster done
   * - t + 15
     - ``result_start`` and record 0
   * - t + 15 + 4k
     - record k
   * - t + 15 + 4(n - 1) + 1
     - ``results_done``

The latency is the same for every image because every stage is a fixed number
of cycles and rows 30 to 34 come on consecutive cycles.

Image registers
---------------

``seed_threshold`` is applied to each row as it enters. ``time_window`` is taken
when row 0 passes stage 3, ``strip_limit`` at stage 5 and ``pair_threshold`` at
stage 10, so the last rows of an image keep its values even when the shell
presents the next image's values at its image boundary. ``image_start`` is
therefore not needed.

Stream assumptions
------------------

The core takes a row on every cycle. The next image may start on the cycle after
row 34, because the lists are copied before the merge and the record tables
alternate between images. Every image must present all 35 rows; an aborted image
is presented with zero rows, as the shell does, and its results are sent.

Resources
---------

Yosys ``synth_ecp5 -nowidelut``, counts of LUT4 with each carry cell counted as
two. A cluster processor in the customer's sense is one seed finder and half of a
builder, arbiter and accumulator.

.. list-table::
   :header-rows: 1

   * - Unit
     - LUT4
     - FF
     - Other
   * - seed finder, 36 columns
     - 4,045
     - 2,174
     -
   * - cluster builder, one pair
     - 1,316
     - 889
     -
   * - claim arbiter, one pair
     - 334
     - 404
     -
   * - cluster accumulator, one pair
     - 1,240
     - 508
     -
   * - cluster sort with nine dividers
     - 11,454
     - 7,826
     - 5 DP16KD, 36 MULT18X18D, 117 DPR16X4
   * - whole core
     - 65,533
     - 44,825
     - 5 DP16KD, 36 MULT18X18D, 99 DPR16X4

A cluster processor comes to about 1,560 LUTs against the estimate of 600, and
the sort to 11,454 against the 3,174 that the output link leaves of the 3,900
estimated for both. The whole core misses the estimate by a factor of about 2.6
and does not fit the device beside the shell's estimate. The cause is the worst
case that the rules allow and that the fixed latency makes the core take at
full rate: a survivor in every other column of a row, each with its own seed
time, so that every builder masks and sums its own 36 crystals for the strips
and 24 for the sums on every token, and every crystal is granted among up to
twelve claims. The logic is mostly adders, and on a LUT4 fabric an adder shared
over two cycles costs about as much in input multiplexers as it saves.

Out of context at 125 MHz, the seed finder with one builder reaches 131 MHz and
the claim arbiter with its accumulator 139 MHz. The sort reaches 94 MHz, limited
by the list insertion (source select, saturation, comparison and the enables of
the eight entries), which is above the 93.75 MHz clock but below the margin
asked for. The whole core has not been placed.

Verification
------------

``tb/unit/core/run.sh`` builds the core and the divider with Verilator. It runs
the variant E case files and 400 random images drawn by
``tb/unit/core/make_vectors.py`` under three row schedules: that of the shell,
one row every cycle with images back to back, and random gaps. It checks every
record, the three counts, the result stream protocol and that the latency is
the same for every image. The divider is run alone on 20,000 divisions against
the model, and one planted wrong record must be reported.

Open issues
-----------

.. list-table::
   :header-rows: 1

   * - Issue
     - Reason
   * - The core is about 2.6 times the LUT estimate and does not fit beside the shell
     - full-rate handling of the densest seed pattern, see resources
   * - The sort reaches 94 MHz out of context, not 125 MHz
     - the list insertion path, see resources
   * - Icarus 13 does not elaborate the core
     - procedural loops index packed arrays in two or more variable dimensions, which Icarus rejects; they must become generate loops or flat part-selects
   * - The whole core has not been placed
     - only its synthesis was run; the seam and the claim links between builders are untimed

