Shell core path
===============

The shell module ``l1calo_shell`` holds the 32 receive lanes, ``shell_core``,
the Ethernet interface with the register bus master, the output formatter and
the transmit link. ``shell_core`` does everything else on the lane data in the
core domain: the side registers, the epoch and the release, 32 channel maps with their gain
multipliers, the write switch and 36 column stores, the row reader, the lane
monitor, the core registers and the register bridges to the core and transmit
domains. ``l1calo_shell`` carries the
``keep_hierarchy`` attribute so that its cells keep their names in both variant
builds. The attribute takes effect only when ``read_slang`` keeps the hierarchy
(``--keep-hierarchy`` or ``--best-effort-hierarchy``), because it flattens by
default. The variant enters as the input ``variant``, never as a parameter, so
the shell netlist is the same for both variants.

The register bus of the shell is driven by the Ethernet register engine through
``register_master`` (instance ``u_register_master``), which passes the engine's
requests on. A testbench can drive the bus without Ethernet frames by forcing
the four outputs ``bus_request``, ``bus_write``, ``bus_address`` and
``bus_write_data`` of that instance.

Image sequence
--------------

Every image is handled by one sequence of 120 core cycles that starts with the
release of its slot 0. In the tables below, k counts core cycles from that
release (k = 0). The cycle before it, k = -1, is the image boundary. It is also
the last cycle, k = 119, of the previous sequence when the release point does
not change.

.. list-table:: Fixed cycles of the image sequence
   :header-rows: 1

   * - k
     - Event
   * - -1
     - image boundary: map bank swap, register values latched; the columns exchange their written-mask copies one cycle later
   * - c(j) - 1
     - ``release_strobe`` of both sides at the lanes for slot j (0 to 33), with ``release_slot0`` at j = 0
   * - c(j) = 3j + ceil(j / 8)
     - release of slot j at the channel maps
   * - c(j) + 1
     - lane word of slot j (``slot_valid``) and its map entry, read ahead
   * - c(j) + 3 + p
     - write of lane l on the bus of its target column and into the store, p = (l mod 16) mod 3 (slot 0 one cycle later)
   * - 1
     - ``image_start``
   * - c(s(e)) + 6
     - read of row e (0 to 29) from the processor copies
   * - c(s(e)) + 7
     - ``row_valid`` for row e, and the readout copy write of that row
   * - 112 to 116
     - ``row_valid`` for the flush rows 30 to 34
   * - 107
     - ``header_valid``, not for an aborted image
   * - 119
     - ``crc_valid``, not for an aborted image

The read of each image row follows from s(e), the last slot that writes row e
with the standard map.

.. list-table:: Row schedule
   :header-rows: 1

   * - Row e
     - s(e)
     - c(s(e))
     - ``row_valid`` at k
   * - 0, 1, 2, 3
     - 1, 3, 5, 7
     - 4, 10, 16, 22
     - 11, 17, 23, 29
   * - 4 to 12
     - e + 4
     - 25, 29, 32, 35, 38, 41, 44, 47, 50
     - 32, 36, 39, 42, 45, 48, 51, 54, 57
   * - 13 to 20
     - e + 4
     - 54, 57, 60, 63, 66, 69, 72, 75
     - 61, 64, 67, 70, 73, 76, 79, 82
   * - 21 to 29
     - e + 4
     - 79, 82, 85, 88, 91, 94, 97, 100, 104
     - 86, 89, 92, 95, 98, 101, 104, 107, 111

With the standard map s(e) = min(2e + 1, e + 4). The image timing section gives
the maximum of the two terms, which would place row 29 at slot 59. The minimum
is what the standard map generator checks, and it is the form used here.

The write of slot j ends at c(j) + 5 at the latest (c(0) + 6 for slot 0, still
before any row is read), and the read of a row whose last slot is j comes at
c(j) + 6, so no write of the standard map, and no write of any map to a slot at
or before s(e), is late. From the release of slot 33 to row 29 is 7 core
cycles.

The sequence starts at epoch cycle R of each period, where R is the release
point. A new sequence may start in the last cycle of the previous one, which is
what happens when R is unchanged. A lower R would start a sequence while the
previous one still runs, so after any decrease of R that start is dropped and
one image is not released. Its lanes are then dead for it and possibly for the
next image. The epoch control passes the dropped image's number and pattern
position to the output formatter (``image_dropped``) at the boundary the image
would have had, when it differs from the number of the running sequence. The
formatter keeps them until the frame ahead is written and then writes the frame
of the dropped image: the header with a dead-lane mask of all ones, eight zero
records, and a trailer with no records, no clusters, a zero pair count and a zero
CRC-error mask. The frame takes its own place on the transmit grid, so the image
numbers of the frames stay continuous and ``tx_underrun`` does not pulse. The
cluster core sees no image and the readout builder gets no header for it. After
an increase of R the launch point falls a second time inside the sequence just
launched, and nothing is dropped. The release point can only be set from 0 to
119; a larger write is held at 119.

The release sequencer runs two cycles ahead of the image sequence. It launches
an image at epoch cycle R - 3, and its strobes for slot j leave it at c(j) - 2,
reach the lanes through the side registers at c(j) - 1, and reach the channel
maps at c(j) through the same registers one cycle later. The image boundary,
``sequence_active``, ``sequence_cycle``, ``sequence_abort`` and the image slot
pass a delay of two cycles, so the rest of the shell sees the sequence of the
tables above.

Side registers
--------------

The lanes and their buffers sit at the left and right edges of the device and
the control in the middle. Each side has one ``lane_side_stage`` that registers
the release strobes, the channel maps' release and slot index on their way out,
and every lane output on its way in. With the register at the lane and the one
in the centre, no core-clock path from a lane to the control or back crosses
half the device in one cycle. The stage only adds registers, apart from one LUT
a lane that forms the position-0 SOI pulse.

Because the lanes' words come back through the stage, the lanes are released
one cycle before the channel maps. The SOI pulses pass the same stage, so the
epoch sits one cycle later against the lanes than without it, and every lane is
released at the same point against its own words for a given R. The image
sequence, the rows and the output are one core cycle (10.7 ns) later against
the lane inputs.

Epoch and alignment
-------------------

``epoch_control`` keeps the epoch cycle (0 to 119), the pattern position and
the 16-bit image number. The SOI inputs of the lanes are registered twice, in
the side register and in the epoch control. A lane's arrival is the epoch cycle
of the cycle in which its registered position-0 SOI is seen, so a lane that
arrives at epoch cycle 0 has its SOI pulse two cycles earlier. A lane counts as
live for the alignment while its ``aligned`` output is high.

When no live lane of ``epoch_lanes`` has a stored arrival (after configuration,
after ``epoch_clear``, or after a relock in which every lane with one is down),
the first position-0 SOI of a live lane of the set opens a collection, unless
``first_training`` of either side is high. That level is the side's
``first_pass`` through a ``sync_level`` with reset value 1 in the shell core, so
it reads as training until two core cycles after the core reset. The
collection takes SOIs at offsets 0 to 8 from the first. The collection is found complete one cycle after
its last SOI, from the registered set of lanes seen, so the decision can come
up to offset 9. The epoch is then aligned with the latest of them at epoch
cycle 0. When the window closes first, the collection is dropped and the next
position-0 image is tried. A collection's decision clears the set of stored
arrivals. When a live lane of the set has a stored arrival, the first
position-0 SOI of such a lane aligns the epoch so that this lane is at its
stored cycle. An alignment is decided in
one cycle, the stored arrival is read from the table in the next, and the epoch
registers are loaded in the third with the values of the cycle after it. An
arrival at epoch cycle 60 or later belongs to the period before position 0, so
the epoch starts at position 4 with the image number one below the SOI's.

Only a running epoch records arrivals. The image on which a collection aligns
stores none, so after a collection the first stored arrivals are those of the
next position-0 image, 600 cycles later. A new arrival waits beside the arrival
table until the lane scan visits its lane. The scan, shared with the lane
monitor, visits one lane a cycle in a fixed order, every lane once in 32
cycles. A lane keeps only the scan position at its arrival (5 bits). At the
visit the distance from that position to the visited lane is the arrival's age,
1 to 32 cycles, and the arrival is the present table cycle less the age. A stop
drops the arrivals not yet taken, so the epoch has run through that age. In the
next cycle the arrival is written to the table and its difference to the stored
value is formed, and in the cycle after that the difference is compared. A
lane whose arrival moves by more than ``arrival_tolerance`` cycles, counted
modulo 120, raises one arrival error. The table sits in distributed RAM with
two read ports, one for the scan and one for the alignment.

The table holds arrivals on the table cycle, a count that runs with the epoch
and on through an epoch hold, so it leads the epoch by ``arrival_shift``
cycles. The shift has no reset and is cleared with the stored set. An
arrival is stored and compared on the table cycle, and it is read as an epoch
cycle (the alignment's read port, and ``lane_status``) less the shift. At an
alignment the table cycle is loaded with the epoch's start cycle plus the
shift.

An epoch move is decided at the SOI of a joining lane: a live lane of the set
without a stored arrival and outside the lanes of the last collection
(``collected``, loaded from the collection's seen set at its decision and
cleared by ``epoch_clear`` and the core reset), whose registered position-0 SOI
comes while the epoch is at position 0, cycle a, with a at least 1 and a - e at
most 8, and while ``unchecked_run`` is low.
``move_cycles`` takes the largest such a. The earliest stored arrival e is
gathered by the scan, one lane a cycle over the stored lanes of the set, with
each arrival read as a signed cycle, and is taken at the end of each round
whose shift did not change. A collection's decision sets e to minus the
offset of its latest SOI, which is where it puts its first lane. While
``move_cycles`` is not zero and the epoch is at position 4, cycle 119, the
epoch holds (``epoch_hold``), and each held cycle counts ``move_cycles`` down
and ``arrival_shift`` and the table cycle up, and moves e one cycle earlier.
The launch match is taken only in the first cycle of a held epoch cycle, so a
release point of 2, whose launch point is cycle 119, still launches once. The
move count has no reset either, so a relock or a board reset between the
decision and the hold makes the move after the realignment.

The table, the set of stored arrivals, ``arrival_shift``, ``move_cycles`` and e
have no reset. They take their declared values at configuration (an empty set
and no shift), in the simulators as in the device, and only ``epoch_clear`` and
a collection clear them. A core reset and a board reset therefore keep them,
whatever held the core (a reference loss, an unlocked core PLL, the board reset
or ``reset_request``). A relock or a board reset with the slowest lane down
then aligns on another lane at that lane's stored cycle, and the slowest lane
rejoins at its own.

``unchecked_run`` is high while the supervisor's run is unchecked (clocks and
resets, relock phase). The top level takes it from the eth domain through a
``sync_level`` on the core clock that resets high. While it is high the table
and the stored set are not written and no move is decided. The arrival check
still compares each arrival with the stored one and counts arrival errors.

``reference_lost`` stops the epoch like ``epoch_clear`` but keeps the stored
arrivals, so the epoch realigns from them when the input falls. The top level
drives it while the core clock has no reference, from the supervisor on the eth
clock through a two-flop synchronizer on the core clock. A stop aborts the sequence in
flight, and a stop in the two cycles between a launch and its boundary aborts
the new image, whose slot 0 is already on its way to the lanes. Its remaining releases are not made, its remaining rows are presented
as zero rows on their schedule so that the cluster core still sees a whole
image, and it gets neither ``header_valid`` nor ``crc_valid``. The output
formatter drops its results because the epoch has stopped. No alignment is made
for 240 cycles after a stop, so those results have left the core before the
formatter starts again.

``pattern_start`` is asserted in every cycle in which the running epoch is at
position 0, cycle 0, and ``epoch_image`` holds the image number for the whole
period after it. The transmit link starts on the first pulse, ignores the
later ones that come 600 cycles after the one before, and restarts its
pattern on one that does not, which follows an epoch move. Images are released only from the first pattern start after an
alignment on, so the first header after it is for the image that the output
formatter expects first. After a step-2 alignment the pattern start falls two
cycles after the slowest lane's position-0 SOI pulse.

Because the epoch is loaded three cycles after the decision, it passes position
0, cycle 0 of the aligned image only when the aligning lane's arrival is epoch
cycle 60 to 117. This happens in a step-3 alignment from a lane that arrives
well before the slowest one. After any other alignment, and so after every
step-2 alignment, the first pattern start is that of the next position-0
image. The five images from the aligned one on are then not released and send
no frame, and the first frame is for the aligned image plus five, with the
aligned image's five number bits plus five as its image number.

Channel map and gain
--------------------

Each lane's map is one DP16KD, of which 128 entries are used at address
{bank, slot}. The idle bank is read and written by the register port. The live
port reads each entry ahead of its release, because a block RAM output is too
slow to feed the multiplier in the same cycle. In the cycle after the release of
slot j it reads slot j + 1 of the live bank, and the entry waits in a flop for
the release of slot j + 1, at least three cycles later. Slot 0 follows the bank
swap at the image boundary, so it is read in the cycle of its own release, and
its lane word waits one cycle in a flop for it. Slot 0 therefore reaches the
column stores one cycle after the other slots, which every row read allows.
Neither port ever reads an address in the cycle that the other writes it, so
the RAMs are inferred with ``no_rw_check`` and need no bypass logic.

A register read of a map entry reaches the core registers through two
registered read chains, one from lane 0 up to lane 15 and one from lane 31 down
to lane 16. Each lane ORs its register-port output into its chain stage when
the lane is the one addressed, and the core registers take the OR of the two
chain ends one cycle later. The chains follow the maps across the die, so no
read bus spans it. The register port reads the idle bank in the cycle after the
slot is set, so the entry is the idle bank's entry at that time. When the core
registers see the request (``access_request``) in cycle 0, they answer
(``access_done``) in cycle 20.

.. list-table:: Channel map pipeline (lane word of slot j in cycle c(j) + 1)
   :header-rows: 1

   * - Stage, registered at the end of
     - Work
   * - c(j)
     - map entry of slot j in its flop, read ahead (slot 0: at c(0) + 1, with its lane word held)
   * - c(j) + 1
     - 13 x 10 bit product (one MULT18X18D) of the lane word and the entry, error and dead flags, target check (slot 0: c(0) + 2)
   * - c(j) + 1 + p
     - delay of p cycles, p = (side lane mod 3)
   * - c(j) + 2 + p
     - rounding, saturation, dead entry, and the write on the bus of the target column

An entry writes nowhere when it is not valid, when its eta is above 29, when
its window column is 3, or when the column lies beyond the side (only lane 15
of a side, whose window starts at column 17). A word with an error and every
slot of a dead lane are written as the dead entry, energy 0, time 0, dead flag
set and saturation flag clear.

Write switch and column stores
------------------------------

The lanes whose windows reach a column are two or three consecutive lanes of one
side, so their phases p differ and their writes reach the column on different
cycles. A lane drives one bus per window column from flops, held at zero unless
it writes that column, and a column store merges its lanes' buses with an OR and
writes the result in the same cycle. Writes that meet at one column in one slot,
which only a wrong map can cause, are therefore serialized by the phases, and
the last of them lands at c(j) + 5 (c(0) + 6). A column that sees two of its lanes write in
one cycle stops a simulation with an error.

Each column store has two RAMs of 1024 x 18 at address {image slot, row}. The
processor copy is written by the switch and read by the row reader. The readout
copy is written by the row reader with each row exactly as it was presented,
and it is read by the readout port. Rows 30 and 31 of every image slot are never
written. They are initialized to zero and to the dead entry, and the readers
select them by address instead of multiplexing data.

The written mask records which rows a column received in the current image.
It is kept twice, in two 32 x 1 distributed RAMs that take turns at the image
boundaries. While one copy collects the writes of an image, the row reader
clears the other, one row a cycle, for the 32 cycles after the boundary and
after a reset. When a row is read, a row without its mask bit is read from row
31, so it arrives as the dead entry whatever the RAM holds from 32 images
before. A write whose row has already been read, or is read in the same cycle,
is late, and it is counted in ``late_writes``. A late write in the cycle that
reads its row is dropped, so the block RAM never reads and writes one address in
one cycle. A write to a row read earlier still lands in the processor copy and
the written mask, where no read of the image looks again: the row has been
presented, and that mask copy is cleared before it collects again. Only the
cheap equality with the row being read is therefore on the write enable. The
processors and the readout see the same entry either way.

The row reader's controls (read strobe and row, rows read, readout write, mask
clear and image boundary) fan out to all 36 columns. The row reader sends them
one cycle early and each column registers them once more, so the fan-out does
not follow the row reader's logic in the same cycle. The cycle numbers above are
those seen in the columns. Synthesis may share these registers among the
columns.

The readout copy holds a whole image once its rows have been presented. A
readout read of the image in progress returns the dead entry for every row that
has not yet been written to the readout copy. The read takes two cycles,
because the address is registered once before it reaches the 36 columns.

Lane monitor
------------

Code errors, CRC errors and realigns are counted per lane in three block RAMs,
one 16-bit count a lane. Events wait in a pending count per lane and kind (4,
1 and 2 bits). The lane scan takes every pending count of the visited lane,
reads the lane's three counts, adds the pending counts with saturation at 65535
one cycle after the read, and writes the sums back. A lane comes round again 32
cycles later, long after its write. A word counts at most one code error and
the words of a lane are 3.125 core cycles apart, so at most 11 code errors wait
between two visits, whatever the lane's state. On a link that keeps its word
grid the most is 8: errors on words 34 to 37 end the alignment, a retry aligns
on the SOI at word 39, and errors on words 40 to 43 end it again, the last 28
cycles after the first. A frame fails its CRC at most once in 32 cycles, and a
lane loses alignment at most twice, because its second loss in a row trains again.
A simulation stops with an error when a pending count would overflow. The first
round after a reset takes the RAMs as zero.

A counter read or a ``lane_status`` read waits for the visit of its lane, at
most 32 cycles. A counter read returns the sum and writes zero, so an event in
the cycle of the read is either in the sum or left pending, never lost. A
``lane_status`` read takes the lane's ``aligned``, its dead flag of the last
header and its stored arrival at the visit. ``late_writes`` and
``arrival_errors`` are flip-flop counters. The first adds the number of late
writes of each cycle, and the second counts the arrival errors of the scan, at
most one a cycle.

Registers and bridges
---------------------

The router of the register bus sends addresses 0x0000 to 0x1FFF to the core
bridge and 0x2000 to 0x3FFF to the transmit bridge. Any other address completes
in the next cycle with status 3. Within its range, the target answers status 3
for an address that no register decodes and for a map write refused while a
swap is pending.

A bridge holds the request fields in the eth domain without reset and raises a
forward level. The target synchronizes the level, takes the fields on its
rising edge, makes the access, holds the answer without reset, and raises an
acknowledge level while the forward level is still high. The eth side takes the
answer when the synchronized acknowledge rises, and both levels return to low.
A new access is forwarded only when the acknowledge is seen low.

Each target domain has a ready flip-flop, cleared by its reset and set in the
first clock after it. The eth side looks at its synchronized copy five cycles
after the request, when it shows the target's state at the time of the request,
and completes at once with status 1 when the target is in reset. An access in
the first eth cycle after a target reset ends therefore completes normally.
While an access is forwarded, a target reset also completes it with status 1.
The target's forward synchronizer and its edge detector reset high, so a
forward level still raised when the target leaves reset is never taken as a new
access. With no answer 256 eth cycles after the request, the access completes
with status 2. A target whose clock stops without a reset of its domain can
still take a withdrawn request when the clock returns. The clock and reset plan
must hold a domain in reset while its clock is not running.

.. list-table:: Clock crossings of the shell core path
   :header-rows: 1

   * - Signal
     - From, to
     - Kind
   * - forward level
     - eth to core, eth to transmit
     - two-flop level synchronizer, reset high
   * - request fields (write, address, data)
     - eth to core, eth to transmit
     - held stable from before the forward level rises until the answer
   * - acknowledge level
     - core to eth, transmit to eth
     - two-flop level synchronizer, reset high
   * - answer (read data, status)
     - core to eth, transmit to eth
     - held stable from before the acknowledge rises until the next access
   * - target ready
     - core to eth, transmit to eth
     - two-flop level synchronizer, reset low
   * - ``eth_reset`` to the settings
     - eth to core, eth to transmit
     - ``reset_sync``: asserted at once, released on the target clock
   * - ``first_pass`` of each side
     - receive to core
     - ``sync_level`` with reset value 1; a level that only holds a collection back, so a change taken one core cycle late moves the collection by at most one pattern (five images), with every lane of the set aligned either way

The register ``tx_word_offset`` lives in the transmit domain behind its bridge
and leaves the shell as ``tx_word_offset``. The register values that the core
uses are latched by the row reader at the image boundary. ``readout_threshold``
and the other readout registers go to the readout builder as written, and the
builder returns ``readout_dropped`` for reading.

The settings (the cluster registers, ``release_point``, ``epoch_lanes``,
``arrival_tolerance``, ``tx_word_offset``, the live map bank and a pending map
swap) are reset only by the board reset. ``eth_reset`` reaches the core clock
and the transmit clock through one ``reset_sync`` each. The access logic, the readout registers and
everything else in the two register files take the domain reset. A settings
write takes one cycle in its domain, and the bridge forwards no access while the
domain is in reset. The domain resets are released no earlier than the
settings reset, since the hold registers of the clock and reset controller clear
only after ``eth_reset``, so no access reaches a setting still in reset.

The values latched by the row reader return to their reset values at a core
reset and are loaded from the kept settings at the first image boundary after
it. That boundary comes before the first image that the core processes, so
every image after a core reset or a relock uses the written settings. A swap
still pending at the core reset is made at the same boundary.

Header and CRC fields
---------------------

The dead-lane mask is the lanes' ``slot_dead`` at slot 33. A lane that dies
stays dead to the end of its image, so this is the OR of ``slot_dead`` over the
34 slots. The CRC-error mask is the OR of the lanes' failed CRC results between
two image boundaries, read with ``crc_valid`` at k = 119, when it holds the
results up to k = 118. A frame's CRC word arrives one word after
its slot 33, which must be in the buffer at c(33) = 104, and after the lane's
position-0 SOI by 35 words, so its result falls inside the sequence of its own
image for every release point below 99. The buffer depth keeps the release
point far lower. A CRC result of a lane that missed its slot 33 can land in the
next image's mask, and that lane is then marked dead in its own image.

Readout builder
---------------

``readout_builder`` sends the 7x7 crystal arrays of selected clusters as the
readout datagrams of *Register access and readout over Ethernet* (readout
packets). It is part of ``l1calo_shell``. Its selection and assembly run in the
core domain on the cluster core's records and the readout copies of the column
stores, and it hands finished datagrams to the second UDP source of
``eth_tx`` through a buffer with one write port in the core domain and one read
port in the eth domain. It never holds up the trigger path. The records are
only observed, and the readout copies have their own read port, which no other
reader uses.

Selection
~~~~~~~~~

The builder follows the output formatter. The records of an image are those
between its ``header_valid`` and its ``results_done``, taken only while the
epoch runs. ``readout_threshold`` and the enable bit of ``readout_control`` are
taken in the cycle of the image's ``header_valid`` (k = 107) and apply to its
records.

A cluster is selected when its energy (record bits 63:48) is at least
``readout_threshold``. An image is selected when readout is enabled and it has
at least one selected cluster, or when readout is enabled and
``readout_threshold`` is 0. With a threshold of 0 every cluster and every image
is selected, and an image without clusters gives a datagram with no arrays
(n = 0). The arrays are those of the selected clusters in record order, so the
cluster index field of an array is its ``record_index``, and n is the number of
selected clusters.

Datagram
~~~~~~~~

The datagram fields are filled as follows.

.. list-table:: Readout datagram fields
   :header-rows: 1

   * - Field
     - Value
   * - Variant
     - 0x45 when ``variant`` is 0, 0x4E when it is 1
   * - Array count
     - n, 0 to 8
   * - Image number
     - the 16-bit image number of the image's output frame header (``image_number`` with ``header_valid``) in bytes 6 and 7, with bytes 4 and 5 zero
   * - Images dropped
     - ``readout_dropped`` as it stands when the image is accepted, so it counts the images dropped before this one
   * - Seed eta row, seed phi column
     - record bits 28:24 and 23:18 of the cluster
   * - Crystal word at (e, p)
     - for e = eta - 3 to eta + 3 and p = (phi + d) mod 36, d = -3 to 3, row-major: zero when e lies outside 0 to 29, and otherwise the readout copy entry of the image at row e, column p, as {energy, time} = {entry bits 12:0, entry bits 15:13}, or zero when the entry's dead flag (bit 16) is set

The readout copy holds each row exactly as it was presented to the cluster
core, so a crystal that was not written in the image reads as the dead entry
and is sent as zero. The saturation flag is not sent. Arrays of touching
clusters overlap and each carries the shared crystals.

Buffer and acceptance
~~~~~~~~~~~~~~~~~~~~~

The buffer is one DP16KD of 512 words of 32 bits, in two datagram slots of
256 words at addresses 256s. A datagram takes 3 + 25.5n words, at most 207 for
the 828 bytes of n = 8. The datagrams are written and sent in acceptance order.

A datagram is held from its acceptance until the transmitter has read it. A
selected image is accepted in the cycle of its ``results_done`` when fewer than
two datagrams are held. Otherwise it is dropped whole and ``readout_dropped``
advances by one. Images that are not selected are neither sent nor counted.
``readout_dropped`` is 32 bits wide, wraps, has no reset and is zero only after
configuration, so it is unlike the 16-bit counters of the register map.

When the transmitter takes a readout frame, the datagram is read from its slot.
The slot is released when the transmitter leaves that frame, which is when
``readout_reading`` falls or the transmitter takes the next readout frame in
the last gap cycle. The release reaches the core side through a Gray-coded
count two to three core cycles later, and only then is a new image accepted
into that slot.

Assembly
~~~~~~~~

Accepted images are assembled one at a time in acceptance order. The builder
writes the 12-byte header and then, for each array, one cycle to load the
record, two half-words of array header and 49 crystal words, one 16-bit word a
cycle, packed in pairs into the buffer. An image with n arrays takes 11 + 52n
core cycles from the start to the commit, which includes the two selection
stages and the packer, at most 427 cycles (4.6 us) for n = 8. The datagram is then committed, and the eth side sees it through a
Gray-coded count two to three eth cycles later.

Each array reads seven rows of the image's slot in the readout copy, one row
every seven cycles, 56 reads for eight arrays. A row outside 0 to 29 is read at
row 30 of the slot, which reads as zero. The columns of the row are selected by
a 36-to-1 multiplexer in two registered stages (a group of six columns, then
one of them) that steps from phi - 3 to phi + 3 modulo 36. The read address is
presented two cycles before the row enters the first stage, as the readout
port requires.

The reads of an image must end before its slot in the readout copy is written
again. The copy holds 32 image slots, so on a running epoch the slot of image m
is next written by image m + 32 at its first row, k = 11 + 32 x 120 = 3,851
cycles after image m's release. Image m's ``results_done`` comes at k = 155 at
the latest (record 7 at k = 154), it waits behind at most one other accepted
image, and its own assembly takes at most 427 cycles, so its last read is at
k = 155 + 2 x 427 = 1,009 at the latest, 2,842 cycles early. A stop of the
epoch, after which a new alignment can number images afresh and reuse any slot,
abandons every accepted image that is not yet committed, and those images are
counted in ``readout_dropped``. A committed datagram no longer needs the
readout copy and is sent.

Rate
~~~~

The transmitter sends one datagram at a time behind any ARP reply, register
response or echo reply, and a readout frame takes 78 + 102n byte times with its
preamble, headers, FCS and gap (84 for n = 0, because of the padding). While
every image is selected, the buffer is full and the transmitter busy, so the
next image is accepted at the first ``results_done`` after the transmitter takes
a frame and releases the slot of the frame before. Its datagram is ready
11 + 52n core cycles later, plus about 0.04 us for the crossings and the grant,
and follows the frame in progress back to back only when it is ready before
that frame ends.

With one array a frame takes 1.44 us and a datagram 0.71 us, so the image must
be accepted within 0.73 us of the frame's start. A frame that follows an idle
gap starts 0.71 us after its image was accepted, so the next image is accepted
0.57 us into it. Each back-to-back frame starts 1.44 - 1.28 = 0.16 us later on
the image grid than the one before, so the next three images are accepted 0.41,
0.25 and 0.09 us into their frames. The image after them meets no free slot,
because its ``results_done`` comes 0.07 us before the release, and is dropped.
The one after that, accepted 1.21 us into the frame in progress, leaves the
transmitter idle for 0.48 us. Five datagrams are sent in every six image
periods, four of them back to back. Two arrays give five in nine by the same steps. From four arrays
up, a datagram is ready more than one image period before the frame in progress
ends, the transmitter is never idle, and the share is 1.28 us over the frame
time. The rest are dropped and counted.

.. list-table:: Readout rate with every image selected and no other Ethernet traffic
   :header-rows: 1

   * - Arrays n
     - Frame time
     - Images sent
   * - 0
     - 0.67 us
     - every image
   * - 1
     - 1.44 us
     - about 83 %, five images in six
   * - 2
     - 2.26 us
     - about 56 %, five images in nine
   * - 4
     - 3.89 us
     - about 33 %
   * - 8
     - 7.15 us
     - about 18 %, one image in 5.6

With the reset value of ``readout_threshold`` (5000 counts, 10 GeV) only images
with an energetic cluster are selected, and the buffer of two datagrams takes a
burst of two such images at any spacing.

Destination and registers
~~~~~~~~~~~~~~~~~~~~~~~~~

The destination MAC address, IPv4 address and UDP port come from the core
registers ``readout_mac_high``, ``readout_mac_low``, ``readout_ip`` and
``readout_port`` (see *Registers*). They are copied into the datagram's slot
when the image is accepted. Each of the four registers applies from the next
accepted image on its own, so a datagram accepted between two of the writes has
the new value of one and the old value of the other. Software therefore clears
``readout_control`` bit 0 and waits one image period (1.28 us) before it
changes more than one of them, because an image whose header came before the
clear can still be accepted up to 48 core cycles later. Readout is
disabled after a core reset, so a board sends no readout until software has set
the destination and the enable bit. The source port is 50002.

Clock crossing
~~~~~~~~~~~~~~

The core side counts committed datagrams and the eth side counts released
ones, each modulo 4 in a 2-bit Gray register, and each count crosses through a
``sync_level``. The eth side offers a datagram (``readout_valid``) while the
committed count is ahead of the released count plus the frame in flight. The
array count and the destination of each slot are core-domain registers that the
eth side reads only while their slot is committed. They and the buffer words
are written before the committed count that covers them moves, and are not
written again until the released count has crossed back. The crossings are
listed in *Clocks and resets*.

Resets
~~~~~~

Both counts are reset only by the eth reset, on the eth side directly and on the
core side through a ``reset_sync``, so the two sides always agree on which
slots hold datagrams. The other control registers of the core side are reset
by either reset. The fields of each slot, the cluster lists and
``readout_dropped`` have no reset.

.. list-table:: Readout builder resets
   :header-rows: 1

   * - Reset
     - Effect
   * - ``core_reset`` alone
     - The image being collected and every accepted image not yet committed are discarded and not counted. Committed datagrams are still sent. The readout registers return to their reset values, so readout is disabled. ``readout_dropped`` keeps its value. No image is accepted while the reset is asserted, and the first image whose ``header_valid`` comes after it is handled normally.
   * - ``eth_reset`` alone
     - The transmitter cuts a readout frame in flight, and every datagram held is discarded without being counted. The core side of the buffer is held in reset from the assertion until the second core clock edge after the release, and during that time no image is accepted or counted. The readout registers keep their values. The eth side offers no datagram while in reset. An image whose header came before the core side's release is lost and not counted, even when its results come after the release, because the collection is part of the reset control. An image whose header comes after the release is handled normally.
   * - both
     - as for each alone

In the full design an eth reset only comes with the board reset, which also
resets the core domain.

Ports
-----

.. list-table:: Ports of ``l1calo_shell``
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Domain
     - Meaning
   * - ``core_clk``, ``core_reset``
     - 1
     - in
     - core
     - core clock and its reset
   * - ``rx_left_clk``, ``rx_left_reset``
     - 1
     - in
     - rx left
     - clock and reset of lanes 0 to 15
   * - ``rx_right_clk``, ``rx_right_reset``
     - 1
     - in
     - rx right
     - clock and reset of lanes 16 to 31
   * - ``tx_clk``, ``tx_reset``
     - 1
     - in
     - transmit
     - transmit link and ``tx_word_offset``
   * - ``eth_clk``, ``eth_reset``
     - 1
     - in
     - eth
     - Ethernet interface and register bus
   * - ``rgmii_rx_clk``, ``rgmii_rx_reset``
     - 1
     - in
     - rgmii rx
     - PHY receive clock and its reset
   * - ``variant``
     - 1
     - in
     - constant
     - 0 for E, 1 for N, read in ``identity`` and sent in the header
   * - ``reference_lost``
     - 1
     - in
     - core
     - level; stops the epoch and keeps the stored arrivals
   * - ``tx_idle``
     - 1
     - in
     - transmit
     - the output link sends only idle words
   * - ``board_number``
     - 6
     - in
     - static
     - board number of the Ethernet addresses
   * - ``rx_bits``
     - 32 x 4
     - in
     - rx
     - lane l bits from its IDDRX2F, bit 0 earliest
   * - ``delay_load``, ``delay_move``, ``delay_direction``
     - 32
     - out
     - rx
     - DELAYF controls of each lane
   * - ``delay_limit``
     - 32
     - in
     - rx
     - DELAYF CFLAG of each lane
   * - ``image_marks``
     - 32
     - out
     - rx
     - ``image_mark`` of each lane, to the clock network's lock phase check
   * - ``image_start``
     - 1
     - out
     - core
     - pulse at k = 1
   * - ``row_valid``, ``row_index``
     - 1, 6
     - out
     - core
     - one row a pulse, rows 0 to 34 on the row schedule
   * - ``row_entries``
     - 648
     - out
     - core
     - column p in bits 18p + 17 to 18p, store entry format
   * - ``seed_threshold``, ``time_window``, ``strip_limit``, ``pair_threshold``
     - 13, 3, 3, 16
     - out
     - core
     - register values latched at the image boundary, changed only there
   * - ``result_start``, ``record_valid``, ``record_index``, ``record``, ``results_done``, ``record_count``, ``found_count``, ``pair_count``
     - 1, 1, 3, 64, 1, 4, 8, 8
     - in
     - core
     - results of the cluster core, to the output formatter
   * - ``pair_a_bits``, ``pair_b_bits``, ``clock_bits``
     - 4
     - out
     - transmit
     - bits of the output link for the ODDRX2F cells
   * - ``tx_underrun``, ``format_error``
     - 1
     - out
     - transmit, core
     - transmit link and output formatter errors
   * - ``rgmii_rx_data``, ``rgmii_rx_ctl``
     - 8, 2
     - in
     - rgmii rx
     - RGMII receive bits of one cycle from the IDDRX1F cells
   * - ``rgmii_tx_data``, ``rgmii_tx_ctl``
     - 8, 2
     - out
     - eth
     - RGMII transmit bits of one cycle for the ODDRX1F cells

.. list-table:: ``shell_core`` signals to the output formatter, transmit link and readout builder
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``epoch_running``
     - 1
     - the epoch is aligned and running
   * - ``pattern_start``, ``epoch_image``
     - 1, 16
     - pulse at position 0, cycle 0, and the epoch's image number
   * - ``header_valid``
     - 1
     - pulse at k = 107 of every image that is not aborted
   * - ``image_number``, ``pattern_position``, ``dead_lane_mask``
     - 16, 3, 32
     - header fields, valid with ``header_valid``
   * - ``crc_valid``, ``crc_error_mask``
     - 1, 32
     - pulse at k = 119 and the trailer's CRC-error mask, valid with it
   * - ``tx_word_offset``
     - 6
     - register value, in the transmit domain
   * - ``readout_threshold``, ``readout_enable``, ``readout_mac``, ``readout_ip``, ``readout_port``
     - 16, 1, 48, 32, 16
     - register values as written, for the readout builder
   * - ``readout_dropped``
     - 32
     - input from the readout builder, read at 0x0022
   * - ``readout_address``, ``readout_data``
     - 10, 648
     - {image slot, row} from the readout builder, and that row of all 36 readout copies two cycles later

.. list-table:: Receive lane connection (core side, each lane)
   :header-rows: 1

   * - Signal
     - Direction from the lane
     - Use
   * - ``release_strobe``, ``release_slot0``
     - in
     - one pair per side from its side register, shared by the side's 16 lanes
   * - ``slot_valid``, ``slot_word``, ``slot_error``, ``slot_dead``
     - out
     - one cycle after each release, through the side register into the lane's channel map and the dead-lane mask
   * - ``soi_seen``, ``soi_position``, ``soi_image``, ``aligned``
     - out
     - alignment, arrivals and ``lane_status``
   * - ``crc_done``, ``crc_error``
     - out
     - CRC-error mask and CRC error counter
   * - ``code_error_event``, ``realign_event``
     - out
     - counters

Verification
------------

The testbenches in ``tb/unit/shell`` run under Verilator with ``run.sh``. One
drives two channel maps with every raw energy at 64 gains, error and dead words
and invalid entries, and checks each bus output against the gain formula. Its
releases come three or four cycles apart as in the image sequence, with noise on
the lane word outside its cycle, and 400 more images swap the banks at slot 0 of
every other image while slot 0 of the idle bank is written at every distance
from the next slot-0 release, the boundary cycle included.
The other runs ``shell_core`` with 32 behavioural lanes, which model the core
side of a receive lane on a word grid with per-lane skew, and checks every release
cycle, every row against the lanes' words and the map, the flush rows, the
header and CRC fields and random readout reads. Its tests are the schedule and
register decoding, the map swap at a boundary with a write during a pending
swap and writes placed in a boundary cycle, a hot crystal cleared from the map
over 40 images, core resets at each of the five pattern positions with the
release and the pattern start checked against the slowest lane's SOI, a relock
from stored arrivals with the slowest lane down, an ``epoch_clear``, resets of
the core, transmit and eth
domains alone with accesses during them and in the first cycle after them, two
reference losses with every setting written (one with a map swap pending)
followed by a board reset, each with the settings, the live bank, the readout
registers and the first image after it checked, a bridge time-out, a dead lane, CRC and code errors, late and queued writes, a
moved arrival, and bursts of 8 code errors on one lane, one from each of the 32
scan phases, each read back from the lane's counter. The whole
``l1calo_shell`` with the real receive lanes is checked by the top-level
testbench, not here. That testbench builds the design with
``TRAINING_DWELL`` of 32 receive cycles, so both sides train in under a millisecond
of simulated time, and sends idle words to the lanes while they train, because so
short a measurement would miss the idle gaps of a running link.

The readout builder has its own testbenches in ``tb/unit/readout``, run by
``make unit-readout``. The smoke test drives it with a behavioural transmitter
and its own reference. The main testbench drives it with images and records
from ``make_vectors.py`` and sends its datagrams through ``eth_tx``. Every
frame is parsed and its FCS, addresses, lengths and payload are compared with
the reference model's datagram (``l1calo.readout``). The vectors cover 0 to 8
selected clusters, arrays at the image edges and across the seam, dead and
unwritten crystals, variant N, threshold 0, readout disabled, register writes
in and before the cycles that take them, a destination change while datagrams
are held, a full buffer behind a busy transmitter, dense images behind a slow
one, an epoch stop, and core, eth and combined resets in mid-traffic with a
header in the first cycle after each. Whether an image is sent, dropped or lost
is worked out by the generator on a timing model with early and late bounds.
Where the bounds leave it open, the testbench counts the image from the
datagrams it receives. ``make unit-readout-broken`` runs the testbench on
broken copies of the builder and the transmitter and on corrupted vectors, and
fails unless each run fails with its own check.
