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

What is not yet constant is the phase of the core and transmit clocks after a
relock. The core clock can lock at any of eight phases against the image grid,
and the transmit clock at any of ten (five PLL phases, and either edge-clock edge
for the divider), so two relocks can differ by up to one core cycle plus one
transmit cycle (about 17 ns). The clock and reset section states
what the design does about it.

Budget
------

The derivation runs from the start of the slowest lane's CRC word, which is
also the end of its last data word (slot 33). Cycle counts of the RTL stages
are those of the microarchitecture sections, and the figure that counts is the
one the top-level testbench measures for every image.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cycles
     - ns
   * - Deserializer, gearbox, comma alignment, 8b/10b decode, buffer write
     - 6 receive
     - 40
   * - Gray pointer crossing into the core, release rounding, pattern lateness (2.5 core cycles) and drift margin
     - 8 core
     - 85
   * - Map RAM read, gain multiply, write switch, store write, row read
     - 7 core
     - 75
   * - Five flush rows after row 29
     - 5 core
     - 53
   * - Decision, grants, builder sums and division, sort merge to the first record
     - 15 core
     - 160
   * - Formatter, frame buffer crossing into the transmit domain, next word boundary, encoder and serializer
     - about 12 transmit plus up to one word
     - 115
   * - Total
     -
     - 528

The margin to 700 ns in this budget is about 170 ns. The flush rows are the cost of the
decision row of the cluster rules (a cluster at row e needs row e + 5). Without
the eta ordering of the lanes (row e complete at slot e + 4 or earlier) the 30
rows would add about 320 ns.

Measured
--------

The top-level testbench measures 684.8 ns in scenario ``images`` (681.7 to
684.8 ns across the scenarios, whose lane skews differ), so the built design
spends about 157 ns more than the budget. The stages known to exceed it are
the receive lane (7 receive cycles to the buffer write, not 6), the release
point (``release_point`` 16 is set with margin), the path from the slot-33
release to row 29 (9 core cycles, not 7), and the output word offset. The
offset ``tx_word_offset`` is 45 words because the header, whose dead-lane mask
is complete only at the end of the image's release (epoch cycle R + 107), must
be in the frame buffer before output word 1; with 40 words the header arrived
late. The first record is ready a few cycles before it is needed, so the
header, not the cluster core, sets the latency of the built design.
