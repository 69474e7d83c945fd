Image timing
============

The reference is 250 MHz and the core runs at 93.75 MHz, three-eighths of it.
An image period of 1.28 us is 320 reference cycles, 120 core cycles, 192 cycles
at 150 MHz and 38.4 lane words. Five periods (600 core cycles, 192 words) make
one repeat of the pattern of the lane link.

Core epoch
----------

The core keeps an epoch: a cycle count from 0 to 119, a pattern position from 0
to 4 that advances when the count wraps, and a 16-bit image number that
advances with it. Every schedule in the core is a fixed epoch cycle, and none
depends on the pattern position.

The epoch is aligned only on an image at pattern position 0. The lane monitor
keeps, for each lane, its arrival: the epoch cycle at which that lane's
position-0 SOI word reaches the core. Alignment then runs as follows.

1. After a core reset, a relock or a board reset the epoch is stopped and
   every lane is dead.
2. When no live lane of the ``epoch_lanes`` set has a stored arrival (the first
   alignment after configuration or after ``epoch_clear``), the core collects.
   It waits for a position-0 SOI from every live lane of the set within 8 core
   cycles of the first one, and starts the epoch so that the latest of them
   arrives at epoch cycle 0. At least one lane of the set must be live. No
   collection opens while a side is in its first training pass after its
   receive reset (receive lanes, training), because the lanes of a side train
   one after another and a later lane of the set would otherwise move the
   epoch. After configuration the first image is therefore released only when
   both sides have trained every lane once, and every frame from it on has the
   latency of a collection with every trained lane live. A side held in reset
   (its forwarded clock missing) does not hold the collection, so its lanes join
   by step 4 when it returns. The lanes of the set must arrive within
   8 core cycles (85 ns, 2.6 words) of each other. A set with more skew never
   collects, and the lanes outside the limit must be left out of
   ``epoch_lanes``. The set is kept through a core reset and a relock, and only
   the board reset restores it to every lane. A collection clears every stored
   arrival, so the table agrees with the new epoch.
3. When a live lane of the set has a stored arrival, the first position-0 SOI
   from such a lane starts the epoch so that this lane arrives at its stored
   epoch cycle. This is the alignment after a relock, a core reset and a board
   reset, so the first image released after a board reset already has the
   latency of before it. The slowest lane need not be live, so a lane that is
   down during a relock or still trains after a board reset neither blocks the
   core nor moves the epoch, and it rejoins at its stored cycle. When every lane with a
   stored arrival is down, step 2 runs among the live lanes of the set instead.
   Nothing then relates the new lanes to the old epoch, so the latency after
   such a collection bears no relation to the latency before it.
4. A lane of the set that was not live at the collection by a fault (its first
   training failed, its side was held in reset, or it lost alignment in the
   image that the collection used) joins
   later with no stored arrival. When its first position-0 SOI arrives at epoch
   cycle a, with 1 <= a <= e + 8, the epoch moves a cycles later, once, so that
   this lane arrives at epoch cycle 0 as a collection with it live would have
   put it. Here e is the earliest stored arrival of the set, read as a signed
   cycle (-60 to 59). The lanes of the set then span a - e <= 8 cycles, the
   limit of step 2, and the earliest lane comes no earlier than cycle -8. A
   joining lane at epoch cycle 0 or earlier needs no move. A lane that the
   collection saw is not a joining lane, also before its first arrival is
   stored, so a cycle of crossing jitter on the collection's latest lane moves
   nothing. No move is decided while the run is unchecked (clocks and resets,
   relock phase). One later than
   e + 8 is outside the set's limit and moves nothing, and it is dead at the
   pattern positions whose release it misses. When several lanes join in one
   image, the epoch moves by the largest a among them.
5. The stored arrivals are written at every aligned position-0 image from the
   lanes that are live, and a lane whose arrival moves by more than
   ``arrival_tolerance`` core cycles is counted as an arrival error. A lane
   with a stored arrival never moves the epoch, so a lane that drifts or
   comes back later cannot pull the latency. During an unchecked run the core
   phase can be wrong, so no arrival is written, while the arrival check still
   compares every arrival with the stored one and counts its errors. The
   stored arrivals depend on the cables and not on the board, so they have no
   reset. They are empty at configuration, a core reset, a relock and a board
   reset keep them, and only ``epoch_clear`` and a collection clear them.

A move is made at the next pass from pattern position 4 to position 0. The
count holds at position 4, cycle 119 for a cycles more, so that period is
120 + a cycles long and its image number advances once. The image sequences
count their own cycles, so the sequence in flight runs on through the hold, and
the next image is launched a cycles later at its usual epoch cycle. With a
release point of 0 to 2 the launch point (cycle 117 to 119 of position 4) comes
at or before the first held cycle, so the position-0 image after the move is
still launched on the old timing and the joining lane is dead in it, and the
image after it is launched on the moved timing. No image is dropped, and the
transmit pattern follows the move (see output pattern).
Between the joining lane's SOI and the move, that lane is still dead at the
pattern positions whose release it misses, which can be up to nine images
after it is aligned.

The stored arrivals move with the epoch. The table keeps every arrival on a
count that runs through the hold, and a move adds its a cycles to the offset
between that count and the epoch, so every stored arrival reads a cycles
earlier while none is rewritten. The arrival check compares arrivals on that
count, so the move is no arrival error. A move that is decided and not yet made
is kept with the stored arrivals through a relock, a core reset or a board
reset, and it is made at the first pass from position 4 to 0 after the
realignment. Only ``epoch_clear`` and a collection drop it. The earliest stored arrival e
is taken from one round of the lane scan (32 cycles) and moves with the hold.
Until a lane of the set has a stored arrival after a collection, e is the
arrival of the collection's first lane (-8 to 0).

Until a lane that missed the collection by a fault has moved the epoch, the
latency measured from the slowest lane of the set is lower than its final
value by that move, at most 8 core cycles (85 ns). A board reset realigns on
the stored arrivals, so it makes no move and its first image has the final
latency.

The wait for the first training pass holds every collection, also one after
``epoch_clear`` or after a relock in which every lane with a stored arrival is
down, while a side trains after its receive reset (up to 7.4 ms at the design's
dwell). No image is released and no map swap is made meanwhile, since both
need the running epoch. A side whose receive reset comes again before its pass
ends starts the pass again, so receive resets repeated faster than a training
pass hold the collection for as long as they last.

The image number is loaded with the SOI's image number bits in its low five
bits at alignment and zero above them, and it advances by one each period.
Images are released from the first time the running epoch passes pattern
position 0, cycle 0. That is the aligned image only when the epoch starts in the
period before it. Otherwise, and always after a collection in step 2, it is the
next position-0 image, five images later (see the shell core path).

Release
-------

The elastic buffers release the data words of all lanes in lockstep. Slot j
(0 to 33) of the image at pattern position q is released at epoch cycle

   c(j) = R + ceil(25 j / 8)

counted from the start of epoch period q, where R is the ``release_point``
register (0 to 119, applied at an image boundary). After a decrease of R one
image start falls inside the sequence of the image before it and is dropped.
That image still gets its frame on its own place of the output grid, with its
image number, every lane flagged dead and no clusters (see the shell core path). A release may run into the
next period, since c(33) = R + 104. The release does not follow the five-image
pattern: the slowest lane's words at pattern position 3 are 2.5 core cycles
later than at position 0, and R is set past the latest of them. The output link
runs on the same word grid as the lanes, so the latency stays the same for
every image, and the cost is at most 0.8 word (26.7 ns) against a release that
follows the pattern. This departs from the architecture plan, because a fixed
schedule leaves no position-dependent release for a reset to misalign.

The release strobes pass a register near each side on their way to the lanes,
and the lanes' words and SOI pulses pass another on their way back. The lanes'
buffers therefore release slot j at c(j) - 1, and the channel maps see it at
c(j) + 1. The SOI pulses, and with them the epoch, are one cycle later against
the lanes by the same register, so a lane is released at the same point against
its own words as without these registers, and the figures for R below hold. The
image sequence, the rows and the output are one core cycle (10.7 ns) later
against the lane inputs.

The reset value of R is 10. A lane's SOI is seen (its arrival) about 2 cycles
before the lane's slot 0 can be released, the pattern lateness adds up to 2.5
cycles, and an arrival may move by ``arrival_tolerance`` (2 cycles) before it
is counted as an error. Because arrivals are whole cycles, R must be at least
8, and the reset value keeps two cycles more for drift that is not yet flagged.
The top-level scenarios pass with R of 9, 10 and 12.

The earliest lane of the set arrives no earlier than epoch cycle -8, after a
collection and after a move alike, and -10 with the tolerated drift. Its word 0
can be released about 2 cycles after its arrival, so it waits at most R + 8
core cycles for its release, 18 cycles or 5.8 words at the reset value. The
elastic buffer holds the lead of word 0 over its release, which must stay below
15 words (receive section), so the margin is 9.2 words, and R can be raised to
38 before the earliest lane's buffer fills.

At the slot-0 release of each image the core checks every lane's word-0 mark,
and the rules of the receive section decide which lanes are dead for the image.

Row schedule
------------

With the standard channel map, row e is complete at slot s(e) = min(2e + 1,
e + 4), and row 29 at slot 33. Each row is presented to the cluster processors
once its last crystal has been written to the column stores, at a fixed epoch
cycle after c(s(e)). Five zero rows, 30 to 34, follow row 29 on the next five
cycles, because a cluster at row e is decided only when row e + 5 has been
presented (see cluster processing). A write that reaches a column store after
its row has been presented is a late write: it is counted and flagged, and the
image is processed without it.

Output pattern
--------------

The transmit domain starts its own pattern counter (192 cycles per image, 960
per pattern) when the core epoch passes pattern position 0, cycle 0, and from
then on runs free. The output frame of each image starts on a fixed word of
that pattern, ``tx_word_offset`` words after the image's place on the word
grid, so every output frame keeps the lanes' 39, 38, 39, 38, 38 word rhythm.

After an epoch move the pattern start comes a core cycles late, 600 + a cycles
after the one before. The transmit link restarts its pattern on that start
through the same crossing as a first start, so the output moves with the epoch
and the latency after the move is that of a collection with the joining lane
live. The frames already sent and the image count carry on, and the idle word
on the line is cut short, as at a first start.

The restart must fall between two frames. When the moved start reaches the
link, the old pattern has run 1.6 a transmit cycles and up to one more for the
crossing, at most 14 cycles for a = 8, so it is at most two words past its
restart word. The link restarts at pattern word 192 - W, the place of the
word it then prepares, and a frame on grid place g occupies the link from word
g + 1, where it prepares frame word 0, to word g + 23, where frame word 21 is on
the line. The restart word and the two after it are therefore clear of every
frame when W lies between 41 and 52 words (in the gap after the frame of place
116) or between 3 and 14 words (after place 154). The reset value of 44 and the
offsets that the latency section derives for release points from 0 to 35 with
the present core (X = 29) lie in the first range, and R = 36 gives 53. With any other W a move can cut a frame on the line.
