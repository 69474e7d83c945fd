Lane link
=========

Each of the 32 receive lanes is one LVDS pair at 600 Mb/s. The link format is the
detector's own and is the same at both ends.

Symbols and words
-----------------

Bytes are 8b/10b coded with running disparity, as in IEEE 802.3 clause 36. A
symbol is sent bit ``a`` first, so the least significant bit of the 10-bit code
group leaves first. Two symbols make one 20-bit word that carries 16 payload
bits, the low byte first. The word period is 33.33 ns.

The running disparity carries over from symbol to symbol and from word to word,
and both ends start in negative disparity.

.. list-table:: Lane words
   :header-rows: 1

   * - Word
     - First symbol
     - Second symbol
   * - Idle
     - K28.5
     - D16.2 (0x50)
   * - Start of image (SOI)
     - K27.7
     - data byte: bits 2:0 pattern position (0 to 4), bits 7:3 image number modulo 32
   * - Data
     - payload bits 7:0
     - payload bits 15:8
   * - CRC
     - CRC bits 7:0
     - CRC bits 15:8

A receiver treats any other control symbol, an invalid code group or a
disparity error as a code error.

Crystal word
------------

Each data word carries one crystal.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 12:0
     - energy in 2 MeV counts (0 to 8191)
   * - 15:13
     - threshold-crossing time in 4 ns steps (0 to 7)

A slot that the channel map leaves empty is sent as 0x0000.

Lane frame
----------

One image is one frame of 36 words: the SOI word, 34 data words (slots 0 to 33)
and the CRC word. Idle words fill the rest of the image period.

The CRC is CRC-16 with polynomial x^16 + x^12 + x^5 + 1 (0x1021), initial value
0xFFFF, no reflection and no final inversion. It covers the SOI's data byte and
then the 34 data words, each word low byte first, 69 bytes in all, fed most
significant bit first. As a check value, the 9 ASCII bytes ``123456789`` give
0x29B1.

Word grid and the five-image pattern
------------------------------------

An image period is 1.28 us, which is 38.4 word periods. Every sender on both
sides keeps one shared word count, with one word phase. Image n starts (its SOI
word is sent) on word ceil(38.4 n), so the periods repeat as 39, 38, 39, 38 and
38 words. The pattern position of image n is n mod 5, and it is sent in its own
field of the SOI word because no power of two is a multiple of five: the low
bits of the image number alone cannot give it after a wrap.

.. list-table:: Five-image pattern
   :header-rows: 1

   * - Pattern position
     - SOI word, from the pattern start
     - Lateness against the 1.28 us grid (words)
     - Lateness in core cycles
   * - 0
     - 0
     - 0
     - 0
   * - 1
     - 39
     - 0.6
     - 1.875
   * - 2
     - 77
     - 0.2
     - 0.625
   * - 3
     - 116
     - 0.8
     - 2.5
   * - 4
     - 154
     - 0.4
     - 1.25

Cable skew is fixed per lane, so the slowest lane is the same lane for every
image.

Output link
===========

The output link has two data pairs, A and B, and a forwarded clock, at 600 Mb/s
on each pair. It uses the same symbols, words and CRC as the lane link, and the
same word grid: the frame of image n starts on output word ceil(38.4 n) + W,
where the offset W is fixed by the transmit pattern start (see the image timing
section). Both pairs send their words in step. The word phase on the line is
set when the transmit pattern starts after an alignment and again when it
restarts after an epoch move. Each time one idle word between frames is cut
short. A move of a core cycles restarts the word grid later by 6.4 a bits,
taken to whole transmit cycles of 4 bits, which is in general not a whole
word. The far end must therefore align again on the commas of the idle words.
After the cut word it gets W - 37 whole idle words before the next frame when
W is 41 to 52 (7 at the reset value of 44), or W + 1 when W is 3 to 14.

The clock pair sends the bit pattern 1010 at 600 Mb/s, a 300 MHz clock whose
edges line up with the data bit boundaries. The far end centres its own
sampling point.

Output frame
------------

A frame is 22 words on each pair. Every 64-bit quantity (the header, each
cluster record and the trailer) is split across the two pairs: bits 63:32 go on
pair A and bits 31:0 on pair B, each as two words with the upper 16 bits first.

.. list-table:: Output frame words
   :header-rows: 1

   * - Word
     - Pair A
     - Pair B
   * - 0
     - SOI (pattern position, image number mod 32)
     - SOI (same)
   * - 1, 2
     - header bits 63:32
     - header bits 31:0
   * - 3 + 2i, 4 + 2i (i = 0 to 7)
     - record i bits 63:32
     - record i bits 31:0
   * - 19, 20
     - trailer bits 63:32
     - trailer bits 31:0
   * - 21
     - CRC of words 1 to 20 of pair A
     - CRC of words 1 to 20 of pair B

The CRC of each pair covers the 20 payload words of that pair, low byte first,
with the lane link's polynomial and initial value. Records 0 to 7 hold the
clusters in sort order, and unused records are all zero. Word 3 is the first
cluster word, and the latency requirement is measured to its first bit.

.. list-table:: Header
   :header-rows: 1

   * - Bits
     - Field
   * - 63:48
     - image number (the core's image count, see image timing)
   * - 47:45
     - pattern position
   * - 44
     - variant (0 for E, 1 for N)
   * - 43:32
     - zero
   * - 31:0
     - dead-lane mask: bit l is set when lane l was dead in any slot of the image

.. list-table:: Cluster record
   :header-rows: 1

   * - Bits
     - Field
   * - 63:48
     - cluster energy in 2 MeV counts, saturated at 65535
   * - 47:39
     - eta position in 1/16 crystal (0 to 464)
   * - 38:29
     - phi position in 1/16 crystal (0 to 575)
   * - 28:24
     - seed eta row
   * - 23:18
     - seed phi column
   * - 17:15
     - seed time
   * - 14
     - saturated: a crystal counted in the cluster has its saturation flag
   * - 13
     - dead: a crystal of the cluster's window has its dead flag
   * - 12:10
     - variant E: strips added on the low-phi side (0 to 4); variant N: isolation bits 12:10
   * - 9:7
     - variant E: strips added on the high-phi side (0 to 4); variant N: isolation bits 9:7
   * - 6:0
     - variant E: zero; variant N: isolation bits 6:0

.. list-table:: Trailer
   :header-rows: 1

   * - Bits
     - Field
   * - 63:60
     - number of records sent (0 to 8)
   * - 59:52
     - variant N: pair count, saturated at 255; variant E: zero
   * - 51:44
     - number of clusters found in the image, saturated at 255
   * - 43:32
     - zero
   * - 31:0
     - CRC-error mask: bit l is set when lane l's frame of this image failed its CRC
