Latency
=======

The latency is measured from the first bit of the CRC word, the last word of
the lane frame, on the slowest lane at the input pins, to the first bit of
output word 3, the first cluster word, at the output pins. The requirement is
at most 700 ns and the same for every image.

Why it is constant
------------------

The lanes and the output link share one word grid, so image n starts on word
ceil(38.4 n) at both ends. Every core schedule is a fixed epoch cycle, the
epoch is aligned only at pattern position 0, and the transmit pattern starts
from that epoch. The time from an image's input words to its output words
therefore repeats exactly from image to image, whatever its pattern position.
The release and the output word offset are set for the latest pattern
position, which costs at most 0.8 word against a schedule that follows the
pattern.

The epoch follows the latest lane of ``epoch_lanes`` that has arrived since the
last collection (image timing, core epoch). A lane of the set that joins after
the collection and arrives later than every collected lane moves the epoch onto
itself, and the transmit pattern moves with it, so from the move on the latency
from that lane, now the slowest, is the one that a collection with it live
gives. A collection happens only in the first alignment after configuration or
after ``epoch_clear``, and it waits for the first training pass of both sides,
so in an ordinary start-up every lane of the set is live at the collection and
no move follows. A move then comes only from a lane that missed the collection
by a fault (image timing, core epoch). A board reset realigns on the stored
arrivals and makes no move. The wait holds the first image after configuration
for the whole training of a side (up to 7.4 ms at the design's dwell). A fixed
release for a lane not yet trained, 8 cycles behind the earliest one, would
instead add 85 ns to every board and put one without skew at about 736 ns,
above the requirement.

This holds only while the core and transmit clocks keep their phase against
the image grid. Each lock of a PLL on the reference can land on any of eight
core phases or five transmit phases, and the transmit divider can start on
either edge-clock edge, so two relocks could differ by up to one core cycle
plus one transmit cycle (17.3 ns). The lock phase check of the clocks and
resets (relock phase) restarts a PLL until it locks at the phase that it took in
the first run after configuration, and slips the transmit divider onto a fixed
edge. It measures the phases against an image grid that any live lane of either
side keeps in place, so the loss of lanes or of a whole side does not move it. With both phases fixed, every clock edge lies at the same place in every
image period (320 reference, 120 core and 192 transmit cycles), so the count of
cycles from the input pins to the output pins, and with it the latency, is the
same after every relock and every board reset. A relock takes 9.7 tries of the
PLL lock on average (clocks and resets, relock phase), and the latency can
differ between two configurations by up to 17.3 ns.

Budget
------

The derivation runs from the start of the slowest lane's CRC word, which is
also the end of its last data word (slot 33). Cycle counts of the RTL stages
are those of the tables below, and the figure that counts is the one the
top-level testbench measures for every image.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cycles
     - ns
   * - Deserializer, gearbox, comma alignment, 8b/10b decode, buffer write
     - 6 receive
     - 40
   * - Gray pointer crossing into the core (3 to 4 core cycles), and the wait of the slowest lane's slot-33 word for its release (about 11 core cycles, set by the release point)
     - 14.5 core
     - 155
   * - Lane word, gain multiply, write switch, store write, row read
     - 7 core
     - 75
   * - Five flush rows after row 29
     - 5 core
     - 53
   * - Decision, grants, builder sums and division, sort merge to the first record
     - 24 core
     - 256
   * - Frame buffer write, progress crossing, readiness, symbols, encoder, serializer and ODDRX2F
     - 7 transmit and one bit, plus up to one word for the offset
     - 82
   * - Total
     -
     - 661

The budget is an upper bound. The top-level testbench measures 651.3 ns in
scenario ``images``, about 10 ns less, because the transmit row allows a whole
word for the rounding of the output word offset and the offset of 44 words
uses less of it.

The flush rows are the cost of the decision row of the cluster rules (a cluster
at row e needs row e + 5). Without the eta ordering of the lanes (row e complete
at slot e + 4 or earlier) the 30 rows would add about 320 ns.

Slot 33 to row 29
-----------------

Every lane releases slot 33 in sequence cycle c(33) = 104. The map entry of
each slot is read ahead of its release, so the gain multiplier starts from
flops in the cycle of the lane word. Lane 14 of each side writes row 29 in slot
33 and has the largest write phase (p = 2), so its write is the last one that
row 29 waits for.

.. list-table:: Sequence cycles from the slot-33 release to row 29
   :header-rows: 1

   * - k
     - Stage
   * - 104
     - ``release_strobe`` for slot 33, entry of slot 33 taken from its read-ahead flop
   * - 105
     - lane word and map entry in flops, 13 x 10 bit product
   * - 106, 107
     - write phase delay of lane 14 (p = 2)
   * - 108
     - rounding and saturation onto the column bus
   * - 109
     - column store write
   * - 110
     - read of row 29 from the processor copies
   * - 111
     - ``row_valid`` for row 29

Row 29 is therefore presented at epoch cycle R + 111, row 34 at R + 116, and
the first record of the variant E core comes 24 cycles after row 34, in epoch
cycle R + 140, where R is the release point. An image without clusters has no
record 0. The core then gives ``results_done`` a cycle earlier, in R + 139, and
the formatter writes the zero entry 1 in the cycle after, R + 140, so both
writes of entry 1 fall in the same cycle.

Transmit path
-------------

A record is written into the frame buffer at the end of the core cycle in which
``record_valid`` is high, and the published progress count moves on at the same
edge. The transmit link checks an entry once, at the end of cycle 1 of the word
before the frame word that carries it, and it prepares every word during the
word before it. The count of the transmit stages for output word 3 (the first
word of record 0) is as follows, with e the transmit edge at which the first
synchronizer flop must take the new count.

.. list-table:: Transmit edges from the progress count to the first bit of word 3
   :header-rows: 1

   * - Edge
     - Stage
   * - e
     - first flop of the progress synchronizer (cycle 4 of the word two words before word 3)
   * - e + 1
     - second flop; the frame buffer is read in this cycle and the next
   * - e + 2
     - readiness of the entry, from the synchronized Gray count
   * - e + 3
     - symbols of word 3
   * - e + 4
     - first symbol of each pair encoded
   * - e + 5
     - second symbol encoded, word loaded into the serializer
   * - e + 6
     - ODDRX2F takes the first four bits
   * - e + 6 and one bit
     - first bit of word 3 at the pin

The write must come before e, so the record path costs between 6 transmit
cycles and one bit, and 7 transmit cycles and one bit, according to where the
write falls between two transmit edges. The transmit testbench writes record 0
of nine images at core cycles on both sides of e and checks that each record is
sent exactly when its write edge comes before e.

Output word offset
------------------

The frame of an image is sent ``tx_word_offset`` (W) words after the image's
place on the grid. W must be large enough that entry 1 (record 0, or the zero
entry of an image without clusters) is written before the edge e of word 3. Its smallest safe value follows from the stage counts, with
T the transmit cycle, Tc = 1.6 T the core cycle and a word of 5 T.

Let t0 be the start of the core cycle in which ``pattern_start`` is high. Its
toggle changes at t0 + Tc, the first transmit edge after that takes it (t0 + Tc
+ f, where f lies between the crossing's routed delay and one transmit cycle
more), and two more flops
(the second synchronizer flop and the delayed start pulse) start the link at A
= t0 + Tc + f + 3T. Pattern word p then takes the transmit cycles 5p to 5p + 4
after A. Frame word 0 of the image at grid place g is decided in cycle 4 of
pattern word g + W, and the readiness of frame word 3 is sampled by the first
synchronizer flop at e = A + (5 (g + W) + 20) T.

The image at pattern position q has its place at t0 + 120 q Tc + 5 L T, where L
is its lateness (0, 0.6, 0.2, 0.8 or 0.4 word), and its entry 1 is written at
the end of epoch cycle R + 112 + X of its period at the latest, where X is the
number of core cycles from row 29 to ``results_done`` of an image without
clusters (29 for the present variant E core) and the extra cycle is the formatter's
write of the zero entry. Record 0 of an image with clusters comes X + 1 cycles
after row 29 and is written in the same cycle. The margin is then

   e - write = f + (23 + 5 W + 5 L - 1.6 (R + 112 + X)) T

and it is smallest at pattern position 0 (L = 0). The two crossings each take
their value at the first transmit edge after their source edge plus a routed
delay of less than one transmit cycle, so one transmit cycle of margin (the
bracket at least 1) covers every phase of the transmit clock against the core
clock. A relock moves the core clock against the image grid, which moves the
epoch, the record and the link start together, so the core-cycle part of the
relock phase does not enter W. The smallest safe offset is therefore

   W = ceil((8 (R + 112 + X) - 110) / 25)

which gives 44 for the reset values (R = 10, X = 29), the reset value of
``tx_word_offset``. The bracket is then 1.4, so the margin is f + 1.4 T. A core
that takes d cycles more needs W to grow by 1.6 d / 5 words, rounded up. Both
registers are kept through a core or transmit reset, so a relock leaves R and W
as written and the latency as it was.

The header does not set W. It is written in sequence cycle 107 and shown by the
count from cycle 114, 18 cycles before entry 1, and word 0 needs it only three
words (9.4 core cycles) before word 3 needs entry 1.

Measured
--------

The top-level testbench measures the latency of every image. With the reset
values (X = 28, R = 10, W = 44) the short scenarios give the figures below at
PLL seed 1. They differ between scenarios because each gives the lanes other
skews and its power-up lock lands on other phases, and the spread within a
scenario is the drift of its input clocks. ``ref_loss`` and ``board_reset``
were also run with PLL seeds 2 and 3. Every relock and every lock after the
board reset restarted its PLLs until they took the phases of power-up, and the
latency after each one equals that before it.

.. list-table:: Measured latency, reset values
   :header-rows: 1

   * - Scenario
     - PLL seed
     - Latency over the run
   * - ``images``
     - 1
     - 645.96 to 646.14 ns
   * - ``lost_lane``
     - 1
     - 653.06 to 653.26 ns
   * - ``rx_resets``
     - 1
     - 656.46 to 656.68 ns
   * - ``fwd_clock_stop``
     - 1
     - 651.79 to 651.97 ns
   * - ``board_reset``
     - 1, 2, 3
     - 650.59 to 650.71 ns, 641.26 to 641.38 ns, 650.59 to 650.71 ns, the same before and after the board reset
   * - ``ref_loss``
     - 1, 2, 3
     - 647.97 ns, 651.97 ns, 647.97 ns, the same after each of the five relocks

Seeds 1 and 2 of ``ref_loss`` differ by 4 ns because their power-up locks took
other phases. That is the difference between two configurations that the
relock phase section allows.

These figures were measured with a core whose record 0 and empty result both
came 29 cycles after row 29. Scenario ``images`` was run again with the present
core (record 0 after 30 cycles, the empty result after 29) and gave the same
651.3 to 651.5 ns, images without records included. The other scenarios were
not run again.

The derivation was checked on earlier versions of the design, with variant E
cores of X = 20 and X = 34 and release point 16. With the reset value of
``tx_word_offset`` then (45), it gave 678.0 to 678.1 ns in scenario ``images``
and 675.1 to 677.3 ns in ``lost_lane``, ``rx_resets`` and ``fwd_clock_stop``.
A copy of that design whose offset is taken from a simulation
argument was run with scenario ``images``, whose first frames are of images
without clusters. The margin of record 0 of an image with clusters was measured
in the same runs, and it is 1.6 T larger than that of the zero entry.

.. list-table:: Offset against the derivation (R = 16)
   :header-rows: 1

   * - Core, W
     - Derived margin of entry 1 at pattern position 0
     - Measured margin of record 0
     - Result
   * - X = 20, 45
     - f + 11.2 T
     - 13.7 T
     - passes, 678.0 to 678.1 ns
   * - X = 20, 43
     - f + 1.2 T
     - 3.7 T
     - passes, 611.3 to 611.5 ns
   * - X = 20, 42
     - f - 3.8 T
     -
     - entry 1 of the first frame not written in time
   * - X = 34, 48
     - f + 3.8 T
     - 6.3 T
     - no underrun, 778.0 to 778.1 ns, above the requirement
   * - X = 34, 47
     - f - 1.2 T
     -
     - entry 1 of the first frame not written in time

The simulation's clocks give f = 0.9 T, so every measured margin is the derived
one to the picosecond, and the margins of the other pattern positions are larger
by 5 L T. Each word less of offset moves every output frame 33.3 ns earlier and
leaves the input side unchanged.
