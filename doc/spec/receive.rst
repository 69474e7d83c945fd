Receive lanes and transmit link
===============================

Each lane has an IO wrapper ``rx_lane_io`` and a lane ``rx_lane_core``. The
wrapper delays the pad input in a DELAYF and deserializes it in an IDDRX2F, which
gives four bits a receive cycle, ``rx_bits[0]`` the earliest. The training engine
of the side, ``rx_training_shared``, sets each lane's delay on idle words, one lane
at a time. The lane finds the word boundary from the K28.5 comma, decodes the 8b/10b
symbols, checks each frame and writes its 34 data words into an elastic buffer.
The core releases the buffers of all lanes in lockstep, and each release returns
one slot of one image, or a dead slot.

The output formatter writes the header, the eight records and the trailer of each
image into a frame buffer, and the transmit link sends them on pairs A and B on
the word grid of the output link.

Lane states
-----------

.. list-table:: Lane states (receive domain)
   :header-rows: 1

   * - State
     - Work
     - Next state
   * - Wait
     - requests the training engine and holds its delay
     - Train when granted
   * - Train
     - the engine sweeps the delay over every tap, measures each one, and steps it
       to the middle of the widest run of passing taps
     - Hunt when that run has at least 8 taps, else Wait
   * - Hunt
     - waits for a comma at any bit offset
     - Search on a comma when the side's divider edge is checked, Hold when it is
       not, Wait at the second hunt tick without one
   * - Hold
     - keeps its word lock and decodes words, but frames nothing, until the side's
       divider edge is checked
     - Search when the side is checked, Hunt after a slip of the side's divider
   * - Search
     - decodes words on the locked boundary and waits for a start of image (SOI)
     - Aligned on a valid SOI, Wait after 4 code errors within one window of 39 words
   * - Aligned
     - checks frames and writes data words into the buffer
     - on a loss of alignment, Hunt when a retry is allowed, else Wait

A receive reset puts every lane of the side into Wait. Only the Aligned state drives
``aligned`` high, and code errors are counted only in it. No lane leaves Hold
before its side is checked (see divider edge check), so a lane gives no SOI, no
image mark and no data word while its side's divider may be on the wrong edge.

Delay training
--------------

The DELAYF is used with ``DEL_VALUE`` 0. ``delay_load`` loads it (LOADN is its
inverse), and a pulse on ``delay_move`` steps it one tap, on the falling edge of
MOVE. Only upward steps are used, so ``delay_direction`` is always 0. The design
takes the typical tap of 25 ps from the data sheet, so the 128 taps span 3.2 ns,
about 1.9 bit periods, and always contain one whole eye.

The engine serves the lanes of its side in turn. It grants the next lane in
round-robin order that is in Wait, and only the granted lane's delay is loaded or
moved, so every other lane keeps its delay and its images. A lane whose sweep found
no eye wide enough returns to Wait behind the others.

For every tap from 0 upwards the engine moves the delay (4 cycles), waits 17 cycles,
unlocking the word boundary after 8 of them, and then measures for 512 cycles,
which hold at least two idle gaps of a running link. A tap passes when a comma
locked a boundary, another idle word was decoded on it, and no decoded word had a
code error. The lane reports these three conditions while it is in Train, and the
engine registers them for one cycle. The sweep ends after tap 127, or earlier when
the granted lane's ``delay_limit`` (CFLAG) rises. The engine keeps the longest run
of passing taps and its start, and sets the delay to start + floor(length / 2) by a
reload and upward steps.

A sweep takes 8 + 128 x 533 - 4 = 68,228 cycles, and the grant, choosing, centring
and the hand-back 29 to 552 cycles more, so the delay of a lane that finds the
engine free is set 455 us to 459 us after a reset or a loss at 150 MHz. A lane that
finds the engine busy waits for the lanes ahead of it. After a receive reset the
sixteen lanes of a side are trained one after another, so the last one has its
delay after at most 16 x 459 us = 7.4 ms. Alignment follows at the next idle word
and the next SOI, within two more image periods.

The engine reports the side's first training pass (``first_pass``) from the end
of the receive reset until every lane of the side has finished one training,
passed or failed, and three image periods (576 receive cycles) more. A lane
that passed aligns within two of them, so the last lane trained is aligned
before the pass ends. A side held in reset does not report it. The late rule
of the divider edge check counts its hold ticks from the end of the pass, and
no epoch collection opens while either side reports it (image timing, core
epoch).

The engine also keeps the side's timebase, a 16-bit count of receive cycles. It
gives a hunt tick every 512 cycles and a hold tick every 65,536 cycles (437 us). A
lane in Hunt goes to Wait at its second hunt tick, 513 to 1,024 cycles after it
entered Hunt.

Retry of word lock
------------------

A full training costs about 456 us, or 355 images. A lane that loses alignment
therefore first tries to lock again at its present delay, when a retry is allowed:
it unlocks the gearbox and goes to Hunt instead of Wait, and it is aligned again at
the next idle word and the next SOI, one or two images later. A retry that meets no
comma before the second hunt tick, or that meets 4 code errors in Search, ends in
Wait.

A retry is allowed after a training that found an eye, and after the lane has been
aligned at two hold ticks in a row. Every loss of alignment and every failure in
Search uses it up. A lane that loses alignment again before it has been aligned for
437 us to 874 us is therefore trained again, which moves a drifting eye back to the
middle.

.. list-table:: Measured by the receive testbench (default seed, Verilator and Icarus) from ``aligned`` falling to ``aligned`` rising
   :header-rows: 1

   * - Case
     - Core cycles
   * - retry after a missing SOI
     - 118 to 119 (1.3 us)
   * - retry after three CRC errors in a row
     - 8 to 12
   * - training, engine free
     - 42,709 to 42,881 (455 us to 457 us)
   * - training after a retry that met seven silent images
     - 43,200 to 43,319 (460 us to 462 us)
   * - training behind the other lane of the testbench
     - 82,185 to 86,041 (876 us to 917 us)

Divider edge check
------------------

Every edge clock start restarts the side's CLKDIVF (see *Clocks and resets*,
Edge clocks and the bridge), after a board reset and after a stop of the
forwarded clock, and the divider can start on either edge-clock edge. On the
other edge the four-bit groups of the IDDRX2F begin two bits later in the bit
stream, so the lanes' words reach the receive domain half a receive cycle
(10/3 ns) earlier or later, and an arrival near a core edge is taken one core
cycle off. The training engine of each side therefore checks the divider edge
after every receive reset against the word offsets of its lanes, and slips the
divider back onto the edge of the earlier run.

The word offset is the bit offset (0 to 3) of the word start in the gearbox's
four-bit window, taken at the comma that sets the lock. The engine keeps a table
of each lane's offset with a stored bit. The table has no reset, so it is kept
through receive and board resets, and its flops take their empty initial value
at configuration. A lane in Search or Aligned writes its offset into the table
when its side was checked by one of the first three rows below, and a side
checked by the late rule writes nothing. For a lane at a fixed cable skew,
a divider that restarts on the same edge gives the same offset, and one on the
other edge gives the offset two bits away (modulo 4).

After a receive reset the side is unchecked, and a lane that locks waits in
Hold. The lanes in Hold decide as below.

.. list-table:: Divider edge decision (unchecked side)
   :header-rows: 1

   * - Lanes in Hold
     - Result
   * - one with a stored offset equal to its present offset
     - the side is checked
   * - otherwise one whose stored offset lies two bits away
     - the divider is slipped by one edge-clock cycle, then the side is checked
   * - none with a stored offset, and no stored offset on the side
     - the side is checked, and the offsets are stored from then on
   * - any other lane, two hold ticks after the end of the side's first training
       pass
     - the side is checked on its present edge (the late rule)

The rows are taken in order, so a lane whose stored offset decides always
decides, and the late rule checks a side only while no lane in Hold decides.
Two lanes that decide in the same cycle and disagree, one equal and one two
bits away, check the side without a slip. Every decided run writes its offsets
on the edge that it decided, so the two can disagree only when the skew of one
of them has moved by two bits since it was stored, and neither shows which one.
The present edge is kept because it needs no slip and unlocks no lane. The
side then counts as decided, and the new offset of the lane that was two bits
away is stored.

An offset one or three bits away from the stored one decides nothing. It comes
from a training that set the delay one bit period from the earlier one, which
gives the same offset difference on one edge as the opposite delay step on the
other edge, so the lane cannot tell the edge. It stays in Hold until another lane
decides, which also stores its new offset, or until the late rule checks the
side. Because the lanes of a side train one after another, the first lane to
lock normally decides within one image of its training.

For a slip the engine raises ``slip_request``, a level that the side's edge clock
control takes through a two-flop synchronizer in the eth domain. While the side
runs, the control raises ``ALIGNWD`` of the CLKDIVF for one step (``STEP_CYCLES``
eth cycles), the divider slips once on its rising edge, and the control then
raises ``slip_done``, which it holds until the request falls. The engine takes
``slip_done`` through a two-flop synchronizer, drops the request, checks the side
and pulses ``side_slipped``. The receive domain stays out of reset through the
slip, and the slipped receive cycle is one edge-clock cycle longer. The round trip
takes about 12 eth cycles and 3 receive cycles (120 ns). Since the words of every
lane have then moved by two bits, every lane in Hold or Hunt unlocks its gearbox
and hunts again at its present delay, and is aligned at the next idle word and
the next SOI, as after a retry. A lane that is being swept settles and measures
its present tap again. A new request is raised only once ``slip_done`` of the last
one has been seen low.

The epoch, the stored arrivals and the side grids of the lock phase check
therefore see every lane on the edge of the first run after configuration.

The check has these limits.

- A side whose lanes in Hold all lack a stored offset, or all lie one or three
  bits away, while other lanes of the side have stored offsets, waits for those
  lanes. Without one it is checked on its present edge two hold ticks after its
  first training pass, up to 7.4 ms plus 874 us after the receive reset, and
  the latency can then move by one core cycle as without the check. Such a side
  stores no offset, so its next restart is checked against the offsets of the
  earlier decided runs.
- When two lanes disagree in one cycle and the equal one is the lane whose skew
  has moved, the side stays on the other edge, and the offsets that it stores
  move the table onto that edge.
- A lane whose training moved its delay by one bit period can move its own
  arrival by one bit (1.67 ns), which no slip corrects.

Word alignment and decoding
---------------------------

The lane looks for K28.5 in either disparity at every bit offset. The comma sets
the word boundary, since K28.5 is only sent as the first symbol of an idle word,
and its disparity gives the running disparity, since an idle word keeps it. The
idle word that sets the lock is not decoded.

The decoder follows the tables of IEEE 802.3 clause 36. A symbol is a code error
when it is an invalid code group, when a sub-block comes from the other disparity
column, or when it is a control symbol other than K28.5 and K27.7. After an invalid
group the running disparity takes the sign of the group's own disparity and is kept
when the group is balanced, as in the reference model, so one injected neutral
group costs exactly one word.

Framing
-------

A word counts at most one code error. A word also counts one when the frame
position does not allow it, as below.

.. list-table:: Words of an aligned lane, counted from the SOI of position q
   :header-rows: 1

   * - Word
     - Expected
     - Otherwise
   * - 0
     - SOI: K27.7, then position q (0 to 4) and image number i
     -
   * - 1 to 34
     - data word, slots 0 to 33
     - code error, and the slot is written with its error flag
   * - 35
     - CRC word
     - code error, and the frame fails its CRC
   * - 36 up to the next SOI
     - idle word
     - code error
   * - 39 for q = 0 and 2, 38 for q = 1, 3 and 4
     - SOI with position (q + 1) mod 5 and image (i + 1) mod 32
     - loss of alignment

A frame fails its CRC when its CRC word differs from the CRC of the received SOI
data byte and data words, or when any of its words from the SOI to the CRC word
had a code error. ``crc_done`` pulses for every CRC word of an aligned lane, with
``crc_error`` set when the frame failed.

The framer registers each decoded word, and whether it enters the CRC, before
the CRC register uses it. The first byte of a word goes into the CRC one cycle
after the word and the second byte one cycle later. Words come at most every
fifth receive cycle, so the CRC of the last data word is complete before the CRC
word arrives, and ``crc_done`` comes in the same cycle as it would with the CRC
updated in the word's own cycle. The register keeps the loss checks of the
decoded word out of the paths into the CRC flops.

Loss of alignment
-----------------

.. list-table:: Loss rules (Aligned state)
   :header-rows: 1

   * - Rule
     - Number
   * - code errors counted since the last SOI
     - 4 or more
   * - SOI missing at its word, or with a wrong position or image number
     - 1
   * - K27.7 as the first symbol of any other word
     - 1
   * - frames in a row that failed their CRC
     - 3

On a loss the lane writes nothing more, drops ``aligned``, pulses
``realign_event`` and retries word lock or trains again. The word that completes a
loss is not written.

Elastic buffer
--------------

The buffer has 16 entries of 18 bits in LUT RAM: bit 17 is the word-0 mark, bit
16 the error flag and bits 15:0 the payload. The receive side writes the data
words of a frame only when the frame's SOI found the buffer ready, that is with no
flush in progress, so after a flush the first entry written is always a marked
word 0. Both pointers are 5 bits and cross in Gray code.

A word that finds the buffer full, 16 entries by the receive side's own view of
the read pointer, is dropped and sets the overflow flag, which makes the core side
dead and flushes the buffer. Slot j of an image is released at c(j) = R +
ceil(25 j / 8), and the word of slot j arrives every 3.125 core cycles, so the
occupancy stays at the lead of the lane's word 0 over its slot-0 release, which
must stay below 15 words.

Release, dead slots and rejoin
------------------------------

Every ``release_strobe`` gives ``slot_valid`` on the next core cycle. A live slot
carries its payload, or zero with ``slot_error`` for a word with a code error. A
dead slot has ``slot_dead`` set, ``slot_word`` zero and ``slot_error`` clear. No
release is accepted while ``core_reset`` is asserted.

.. list-table:: Core-side states of a lane
   :header-rows: 1

   * - State
     - A release
     - Leaves
   * - Flush
     - dead
     - to Flush end when the acknowledge is seen
   * - Flush end
     - dead
     - to Dead when the acknowledge has fallen
   * - Dead
     - dead, except a slot-0 release that finds a marked word 0 at the head of a
       non-empty buffer while ``aligned`` is high, which is taken and makes the lane live
     - to Live on that release, to Flush on a fault or an unmarked head
   * - Live
     - takes the head, which must be marked at slot 0 and unmarked at other slots
     - to Flush on a fault, or on a release that finds the buffer empty or the mark misplaced

A fault is a receive reset not yet flushed, or an overflow. A lane that leaves Live
is dead for the rest of that image, and a lane that is not live at a slot-0 release
is dead for the whole image. A core reset starts in Flush.

A lane that loses alignment writes nothing more. Words already written are still
released, and the first release that finds the buffer empty makes the lane dead
for the rest of the image, so the dead point is the first slot whose word did not
arrive. Because nothing is written while ``aligned`` is low, the slots of a lane
that is not aligned are dead. The dead point depends only on the words received,
never on the phase of the synchronizer that carries ``aligned``, so a model can
predict it exactly.

Reset handshake
---------------

The core side flushes both pointers through a four-phase handshake. It raises
``request`` and holds its read pointer at zero. The receive side sees the request
through two flops, sets its write pointer to zero, clears its fresh and overflow
flags, stops writing and raises ``acknowledge``, which follows the synchronized
request. The core side drops the request when it sees the acknowledge, and enters
Dead when the acknowledge has fallen. The receive side writes again from the next
SOI.

``request`` is set by a core reset, so a core reset is always followed by a flush.
The fresh flag is set by a receive reset and is a fault for the core side, so a
receive reset is always followed by one too. Each side resets its own pointer to
zero, and a pointer crosses through three flops while the flag that announces a
reset of its side (``request`` or fresh) crosses through two. A pointer moved by a
reset therefore never reaches the other side before its flag, and no pointer is
used while the other side is in reset. A side keeps writing or releasing for at
most the two-flop delay after the other side's reset is asserted, and everything
in the buffer then is discarded by the flush.

.. list-table:: A reset of one side alone
   :header-rows: 1

   * - Reset
     - Receive side
     - Core side
   * - ``rx_reset``
     - trains again, writes from the first SOI after alignment and flush
     - dead from the slot at which the fault is seen, flushes, rejoins at the first
       marked word 0 at a slot-0 release
   * - ``core_reset``
     - stays aligned, stops writing at the request, writes again from the next SOI
     - no release accepted in reset, dead until the rejoin, normally two images later

The toggle crossings of the events can give one false pulse after a reset of either
side. The events are delayed one core cycle and dropped while the fresh flag is
seen, which comes no later than such a pulse, and for 8 cycles after a core reset,
so an event in those windows is lost.

Transmit link
-------------

The formatter keeps four frames of 16 entries of 64 bits in block RAM, the frame
of image n in frame n mod 4. Entry 0 is the header, entries 1 to 8 the records and
entry 9 the trailer, as in the output frame of the output link. The header and the
trailer are built from the formatter's inputs and its ``VARIANT`` parameter.

A frame is written in order: ``header_valid``, then the records with
``record_valid`` and increasing ``record_index``, then ``results_done`` on a later
cycle. The formatter then writes zero records up to record 7 and the trailer, one
entry a cycle. ``crc_mask_valid`` must come between the header and the trailer.
Inputs out of this order, a header for an image other than the next, or a missing
CRC mask pulse ``format_error``.

The formatter publishes its progress as an 8-bit Gray count: the image number's low
four bits times 16 plus the entries written. The count moves one step a cycle
towards that value and passes entries 10 to 15 of each frame on the way, so it
changes one bit at a time. A write that moves the count on is published at the
edge that writes it. It starts at the first ``pattern_start`` after
``epoch_running`` rises, and a stopped epoch abandons the frame in progress.

The core pulses ``pattern_start`` whenever the epoch passes pattern position 0,
cycle 0, with ``pattern_image`` holding the image number's low four bits. The
transmit link starts at the first pulse it sees while stopped, latches
``tx_word_offset`` as W, and from then on runs free, 192 words of 5 cycles a
pattern. It ignores a later pulse that comes 600 core cycles after the one
before. A pulse that does not, which follows an epoch move, restarts the pattern
at the word where the first start put it, with W as latched, and leaves the
frames and the image count as they are. The core side of the link counts the
cycles between pulses and sends the result as a mark held with the image number.
It stops when the synchronized ``epoch_running`` falls, and after a transmit reset it
ignores pulses for 8 cycles and starts at the next one, at most one pattern later.

The frame of an image starts on pattern word (g + W) mod 192, g being the image's
place on the word grid (0, 39, 77, 116, 154). A frame word's entry is sent only
when the progress count shows it written. A header that is not written in time
makes the image send no frame, a later entry that is not written is sent as zeros,
and each case pulses ``tx_underrun`` once. ``tx_underrun`` never pulses in normal
operation, which includes a decrease of ``release_point``, because the output
formatter writes the frame of the dropped image itself, and the RTL reports it as a simulation error when ``CHECK_UNDERRUN`` is
set. While ``tx_idle`` is high, or while the link is stopped, only idle words are
sent, and a frame in progress is cut off. The link takes ``tx_idle`` into a flop
of its own, which resets to 1, so a change reaches the frame word decision one
transmit cycle after it arrives. Each pair keeps its own running
disparity, and both start negative after a transmit reset.

The next word is prepared during the present one: its frame word in cycle 4 of the
word before, the buffer read in cycles 0 and 1, its readiness from the
synchronized count in cycle 1, the symbols in cycle 2 and the two symbols in
cycles 3 and 4, after which the word enters the serializer. The first bit of a
frame's SOI leaves the ODDRX2F model 3.2 words (107 ns) after the image's place on
the core epoch's word grid plus W words in the transmit testbench, and the latency
section counts the stages. An epoch start at another phase of
the core clock against the transmit clock can move this by one transmit cycle. When the link starts or restarts, the word on the line is cut short.
It is always an idle word, because no frame is sent before a start, and a
restart falls between frames for the offsets that the image timing section
gives.

The clock pair sends 1010 at 600 Mb/s from its own ODDRX2F, so its edges line up
with the data bit boundaries.

Clock crossings
---------------

.. list-table::
   :header-rows: 1

   * - Signal
     - From, to
     - Kind
   * - lane write pointer (5 bits)
     - receive, core
     - Gray code, two flops and one more
   * - lane read pointer (5 bits)
     - core, receive
     - Gray code, two flops and one more
   * - buffer entries
     - receive, core
     - LUT RAM read only behind the synchronized write pointer
   * - ``request``
     - core, receive
     - two-flop level
   * - ``acknowledge``, fresh, overflow
     - receive, core
     - two-flop level
   * - ``aligned``
     - receive, core
     - two-flop level
   * - SOI event with position and image
     - receive, core
     - toggle, with data held in the receive domain until the next SOI
   * - CRC event with the CRC result
     - receive, core
     - toggle, with data held until the next CRC word
   * - code error event, loss event
     - receive, core
     - toggle, events at least 5 receive cycles apart
   * - ``epoch_running``
     - core, transmit
     - two-flop level
   * - ``pattern_start`` with ``pattern_image`` and the moved mark
     - core, transmit
     - toggle, with the image and the mark held in the core domain until the next start
   * - formatter progress (8 bits)
     - core, transmit
     - Gray code, two flops
   * - frame buffer entries
     - core, transmit
     - block RAM read only behind the synchronized progress
   * - ``reference_lost``
     - eth, core
     - two-flop level at the top level, reset low by the core reset

The Gray-coded buses and the held data need a routed delay of at most one period of
the receiving clock between their bits. The LPF cannot carry this bound, so the
flow checks it on the routed delays (*Clocks and resets*, Routed delay of the
crossings). The toggle crossings need their source pulses at least three target
cycles apart. The closest are the code error events, one word (3.125 core cycles)
apart.

Latency of the lane
-------------------

Counted from the RTL, the last bit of a word reaches the buffer 7 receive cycles
after it leaves the IDDRX2F, which adds one more: IDDRX2F, word register, symbol,
table look-up, disparity column of the second symbol, frame check, buffer write.
The core side sees the word after the write pointer's three flops, 3 to 4 core
cycles. ``soi_seen`` comes about 2 core cycles before the SOI's word 0 can be
released. The pulse passes two registers (the side register and the epoch
control) before it counts as the lane's arrival, and the lanes are released one
cycle before the release point, so a release point set from the latest lane's
position-0 arrival needs at least 2 cycles more than that arrival, plus the
pattern lateness of 2.5 cycles.

Ports
-----

.. list-table:: ``rx_lane_core``
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Domain
     - Meaning
   * - ``rx_clk``, ``rx_reset``
     - in
     - 1
     - receive
     - side's 150 MHz clock and its reset
   * - ``rx_bits``
     - in
     - 4
     - receive
     - from the IDDRX2F, bit 0 the earliest
   * - ``train_request``
     - out
     - 1
     - receive
     - the lane is in Wait
   * - ``train_grant``
     - in
     - 1
     - receive
     - the engine serves this lane
   * - ``train_unlock``, ``train_done``, ``train_passed``
     - in
     - 1
     - receive
     - from the engine to every lane of the side, used only by the lane in Train
   * - ``measure_locked``, ``measure_idle``, ``measure_error``
     - out
     - 1
     - receive
     - in Train: gearbox locked, an idle word decoded, a word with a code error
   * - ``hunt_tick``, ``hold_tick``
     - in
     - 1
     - receive
     - side timebase
   * - ``core_clk``, ``core_reset``
     - in
     - 1
     - core
     - core clock and its reset
   * - ``release_strobe``
     - in
     - 1
     - core
     - release one slot, all lanes in lockstep
   * - ``release_slot0``
     - in
     - 1
     - core
     - with ``release_strobe``: this is slot 0 of an image
   * - ``slot_valid``
     - out
     - 1
     - core
     - one cycle after each accepted release
   * - ``slot_word``
     - out
     - 16
     - core
     - payload, zero for a dead slot or a code error
   * - ``slot_error``, ``slot_dead``
     - out
     - 1
     - core
     - with ``slot_valid``
   * - ``soi_seen``
     - out
     - 1
     - core
     - pulse for each SOI of an aligned lane
   * - ``soi_position``, ``soi_image``
     - out
     - 3, 5
     - core
     - fields of that SOI, valid with the pulse and held
   * - ``image_mark``
     - out
     - 1
     - rx
     - pulse in the receive domain for each SOI of position 0, the image grid mark of the clocks' lock phase check
   * - ``word_offset``
     - out
     - 2
     - receive
     - bit offset of the word start in the gearbox window, valid while the lane holds a word lock
   * - ``word_waiting``, ``word_locked``
     - out
     - 1
     - receive
     - the lane is in Hold, the lane is in Search or Aligned
   * - ``side_checked``, ``side_slipped``
     - in
     - 1
     - receive
     - from the engine: the side's divider edge is checked, and a pulse after its divider has slipped
   * - ``crc_done``, ``crc_error``
     - out
     - 1
     - core
     - pulse at each CRC word of an aligned lane, and its result
   * - ``aligned``
     - out
     - 1
     - core
     - synchronized level of the Aligned state
   * - ``code_error_event``, ``realign_event``
     - out
     - 1
     - core
     - pulse per word with a code error, pulse per loss of alignment

.. list-table:: ``rx_training_shared`` (parameters ``LANES`` 16, ``TAPS`` 128, ``DWELL`` 512, ``SETTLE`` 16, ``MIN_EYE`` 8)
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``, ``reset``
     - in
     - 1
     - side's receive clock and its reset
   * - ``train_request``
     - in
     - LANES
     - lanes in Wait
   * - ``train_grant``
     - out
     - LANES
     - one-hot, the lane being trained
   * - ``train_unlock``
     - out
     - 1
     - pulse half way through each settling wait
   * - ``train_done``, ``train_passed``
     - out
     - 1
     - pulse at the end of a training, and whether an eye was found
   * - ``measure_locked``, ``measure_idle``, ``measure_error``
     - in
     - LANES
     - from each lane
   * - ``hunt_tick``, ``hold_tick``
     - out
     - 1
     - pulse every 512 and every 65,536 cycles
   * - ``delay_load``, ``delay_move``, ``delay_direction``
     - out
     - LANES
     - to each lane's ``rx_lane_io``. ``delay_load`` is high in reset, the other two low
   * - ``delay_limit``
     - in
     - LANES
     - CFLAG of each lane's DELAYF
   * - ``word_offset``, ``word_waiting``, ``word_locked``
     - in
     - 2 x LANES, LANES, LANES
     - from each lane, for the divider edge check
   * - ``side_checked``, ``side_slipped``
     - out
     - 1
     - to every lane of the side
   * - ``slip_request``
     - out
     - 1
     - level to the side's edge clock control, held until ``slip_done``
   * - ``slip_done``
     - in
     - 1
     - eth-domain level from the edge clock control, synchronized here

``l1calo_shell`` has one engine a side for its 16 lanes. The receive testbench
also runs a single lane on an engine with ``LANES`` 1.

.. list-table:: ``rx_lane_io``
   :header-rows: 1

   * - Port
     - Dir
     - Meaning
   * - ``pad``
     - in
     - lane input from the LVDS buffer
   * - ``rx_eclk``, ``rx_clk``
     - in
     - 300 MHz edge clock and 150 MHz receive clock of the side
   * - ``gear_reset``
     - in
     - RST of the IDDRX2F, from the clock and reset controller's start sequence
   * - ``delay_load``, ``delay_move``, ``delay_direction``
     - in
     - from the side's ``rx_training_shared``
   * - ``delay_limit``
     - out
     - CFLAG
   * - ``rx_bits``
     - out
     - Q0 to Q3 of the IDDRX2F, Q0 the earliest

.. list-table:: ``output_formatter`` (parameter ``VARIANT``, 0 for E and 1 for N)
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``core_clk``, ``core_reset``
     - in
     - 1
     - core clock and reset
   * - ``epoch_running``
     - in
     - 1
     - the epoch is aligned and running
   * - ``pattern_start``, ``pattern_image``
     - in
     - 1, 4
     - epoch passes position 0, cycle 0, and the image number bits 3:0 there
   * - ``header_valid``
     - in
     - 1
     - with ``image_number`` (16), ``pattern_position`` (3), ``dead_lane_mask`` (32)
   * - ``crc_mask_valid``
     - in
     - 1
     - with ``crc_error_mask`` (32)
   * - ``result_start``
     - in
     - 1
     - results of an image begin
   * - ``record_valid``
     - in
     - 1
     - with ``record_index`` (3) and ``record`` (64), in sort order
   * - ``results_done``
     - in
     - 1
     - after the last record, with ``record_count`` (4), ``found_count`` (8), ``pair_count`` (8)
   * - ``format_error``
     - out
     - 1
     - pulse for an input out of order
   * - ``progress_gray``
     - out
     - 8
     - Gray progress count, to ``tx_link``
   * - ``tx_clk``, ``frame_read_address``
     - in
     - 1, 6
     - transmit read port: frame (image mod 4) and entry
   * - ``frame_read_data``
     - out
     - 64
     - entry, two transmit cycles after its address

.. list-table:: ``tx_link`` (parameter ``CHECK_UNDERRUN``, simulation only)
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Domain
     - Meaning
   * - ``tx_clk``, ``tx_reset``
     - in
     - 1
     - transmit
     - 150 MHz transmit clock and its reset
   * - ``core_clk``, ``core_reset``
     - in
     - 1
     - core
     - for the start crossing
   * - ``epoch_running``, ``pattern_start``, ``pattern_image``
     - in
     - 1, 1, 4
     - core
     - as at the formatter
   * - ``progress_gray``
     - in
     - 8
     - core
     - from the formatter
   * - ``tx_word_offset``
     - in
     - 6
     - transmit
     - W, taken at the start
   * - ``tx_idle``
     - in
     - 1
     - transmit
     - send idle words only (lost reference), synchronized by the caller
   * - ``frame_read_address``, ``frame_read_data``
     - out, in
     - 6, 64
     - transmit
     - frame buffer read port
   * - ``pair_a_bits``, ``pair_b_bits``, ``clock_bits``
     - out
     - 4
     - transmit
     - to the ODDRX2F, bit 0 first
   * - ``tx_underrun``
     - out
     - 1
     - transmit
     - pulse for a frame or an entry not written in time

.. list-table:: ``tx_link_io``
   :header-rows: 1

   * - Port
     - Dir
     - Meaning
   * - ``tx_clk``, ``tx_eclk``
     - in
     - 150 MHz transmit clock and 300 MHz edge clock
   * - ``gear_reset``
     - in
     - RST of the three ODDRX2F
   * - ``pair_a_bits``, ``pair_b_bits``, ``clock_bits``
     - in
     - from ``tx_link``
   * - ``pair_a_pad``, ``pair_b_pad``, ``clock_pad``
     - out
     - to the LVDS output buffers

Verification
------------

``tb/unit/rx/run.sh`` checks the decoder and encoder against every code group of
the reference model. It then runs two lanes that share one training engine, each
with its IO wrapper and the primitive models, on a jittered stream (plus or minus
150 ps) from an arbitrary phase and bit offset, the second lane 700 ps later. It
checks every released slot of lane 0, the dead rules and the events through code
errors, one CRC error, a missing SOI (retry), a loss at word 23 (training), seven
silent images (a retry that times out, then training), a receive reset and a core
reset in mid-traffic each with a release in the first cycle after it, a release
stopped after slot 29, an overflow and three CRC errors in a row (retry). Every
alignment is checked to come from a retry or a training as the rules above say,
with the trained sampling point within 250 ps of the eye's middle. No two lanes may
drive their delay controls at once, and both lanes must end aligned at the middle of
their own eyes. The same testbench runs once more on one lane alone on its
engine (``LANES`` 1). Its receive clock has no divider, so the engine's slip request
is answered at once and without a slip, and after its receive reset the lanes find
their stored offsets. The slip itself is run only in the top-level testbench.
``tb/unit/tx/run.sh`` decodes both output pairs and checks every
frame, its CRC, its timing and the clock pair through a late record, a missing
header, ``tx_idle``, and a transmit reset and a core reset in mid-frame. It also
writes record 0 of nine images at core cycles on both sides of its deadline and
checks that each is sent exactly when the latency section's stage count says so. Both run
under Verilator and, with ``FOUR_STATE=1``, under Icarus. The DELAYF, IDDRX2F and
ODDRX2F models are behavioural: ALIGNWD of the IDDRX2F is not modelled, and the
DELAYF has no insertion delay.

The top-level testbench sets ``TRAINING_DWELL`` of ``l1calo_top``, which
``l1calo_shell`` passes to both engines as ``DWELL``, to 32 cycles instead of 512,
so a side trains its sixteen lanes within 16 x 7,340 cycles (783 us) instead of
7.4 ms. A tap passes only when its measurement holds a lock on a comma and one more
decoded idle word. On a running link idle words come once an image period (up to
39 words, 195 cycles), and the hunt tick comes every 2^ceil(log2 DWELL) cycles, so
with a dwell below about 200 cycles most taps see no idle word and a hunt can end
before its comma. The testbench therefore sends only idle words to a lane from its
reset or loss until the training window has passed, and a comma then comes every
5 cycles. The dwell must also exceed ``SETTLE``, because the engine's count
is only as wide as the dwell needs. Training on a running link at the full dwell
is checked by the receive testbench alone.
