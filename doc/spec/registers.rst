Registers
=========

Registers are 32 bits wide at 16-bit word addresses. The register bus runs in
the eth domain, and each clock domain has one bridge that carries an access
across and back. Unused bits read as zero and are ignored on write. An address
that no register decodes completes with status 3.

Register bus
------------

.. list-table:: Bus signals (eth domain)
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``bus_request``
     - 1
     - one-cycle strobe that starts an access
   * - ``bus_write``
     - 1
     - write when set, read when clear
   * - ``bus_address``
     - 16
     - word address
   * - ``bus_write_data``
     - 32
     - write data
   * - ``bus_done``
     - 1
     - one-cycle strobe that ends the access
   * - ``bus_read_data``
     - 32
     - read data, valid with ``bus_done``
   * - ``bus_status``
     - 2
     - 0 done, 1 target domain in reset, 2 bridge time-out, 3 no such address

One access is outstanding at a time. A bridge whose target domain is in reset
completes at once with status 1 and does not forward the access. A bridge that
has no answer within 256 eth cycles completes with status 2. An access that is
forwarded when the target domain enters reset may complete with status 1 or 2,
never with status 0.

Register map
------------

.. list-table:: Core domain
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Meaning
   * - 0x0000
     - ``identity``
     - R
     - 0x4C310000 + variant
     - bit 0 is the variant (0 for E, 1 for N)
   * - 0x0001
     - ``control``
     - W
     - 0
     - bit 0 ``epoch_clear``: forget the stored lane arrivals and realign; bit 1 ``map_swap``: swap the map banks at the next image boundary
   * - 0x0002
     - ``core_status``
     - R
     - 0
     - bit 0 epoch aligned, bit 1 map swap pending, bits 4:2 pattern position, bits 31:16 image number
   * - 0x0010
     - ``seed_threshold``
     - RW
     - 200
     - bits 12:0
   * - 0x0011
     - ``time_window``
     - RW
     - 1
     - bits 2:0
   * - 0x0012
     - ``strip_limit``
     - RW
     - 4
     - bits 2:0
   * - 0x0013
     - ``pair_threshold``
     - RW
     - 1000
     - bits 15:0
   * - 0x0014
     - ``readout_threshold``
     - RW
     - 5000
     - bits 15:0
   * - 0x0015
     - ``release_point``
     - RW
     - 10
     - bits 6:0, R of the release (0 to 119)
   * - 0x0016
     - ``epoch_lanes``
     - RW
     - 0xFFFFFFFF
     - lanes that may align the epoch
   * - 0x0017
     - ``arrival_tolerance``
     - RW
     - 2
     - bits 3:0, core cycles
   * - 0x0018
     - ``readout_control``
     - RW
     - 0
     - bit 0 readout enable
   * - 0x0019
     - ``readout_mac_high``
     - RW
     - 0x0000FFFF
     - bits 15:0, first two bytes of the readout destination MAC address
   * - 0x001A
     - ``readout_mac_low``
     - RW
     - 0xFFFFFFFF
     - last four bytes of the readout destination MAC address
   * - 0x001B
     - ``readout_ip``
     - RW
     - 0xFFFFFFFF
     - readout destination IPv4 address
   * - 0x001C
     - ``readout_port``
     - RW
     - 50002
     - bits 15:0, readout destination UDP port
   * - 0x0020
     - ``late_writes``
     - R
     - 0
     - writes that reached a column store after their row was presented
   * - 0x0021
     - ``arrival_errors``
     - R
     - 0
     - lane arrivals that moved by more than ``arrival_tolerance``
   * - 0x0022
     - ``readout_dropped``
     - R
     - 0 at configuration
     - selected images dropped by the readout builder, 32 bits, wrapping, kept through every reset and not cleared by a read
   * - 0x0100 + l
     - ``lane_status``
     - R
     - 0
     - lane l: bit 0 aligned, bit 1 dead in the last image, bits 14:8 stored arrival (epoch cycle), bit 15 arrival stored
   * - 0x0140 + l
     - ``lane_code_errors``
     - R
     - 0
     - lane l: code and disparity errors, saturating
   * - 0x0180 + l
     - ``lane_crc_errors``
     - R
     - 0
     - lane l: frames that failed their CRC, saturating
   * - 0x01C0 + l
     - ``lane_realigns``
     - R
     - 0
     - lane l: times the lane lost alignment, saturating. A receive reset is not counted.
   * - 0x1000 + 64 l + j
     - ``map_entry``
     - RW
     - 0 at configuration
     - lane l, slot j (0 to 63) of the idle bank, bits 17:0 as in the map entry. A reset leaves the entries as written.

.. list-table:: Transmit domain
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Meaning
   * - 0x2000
     - ``tx_word_offset``
     - RW
     - 44
     - bits 5:0, W of the output word grid, applied when the pattern starts

Counters are 16 bits wide, saturate at 65535 and clear when read, except
``readout_dropped``. The readout destination defaults to broadcast, and readout
is disabled until ``readout_control`` bit 0 is set.

Resets
------

The Reset column gives the value after the board reset. The settings, which
software writes once and the trigger path needs in every image, have only the
board reset, so a core or transmit reset alone keeps them. A reference loss
resets both domains and must leave the board as it was after the relock, with
the same latency and the same live lanes.

.. list-table:: Registers at a reset
   :header-rows: 1

   * - Registers
     - Core or transmit reset alone
     - Board reset
   * - ``seed_threshold``, ``time_window``, ``strip_limit``, ``pair_threshold``, ``release_point``, ``epoch_lanes``, ``arrival_tolerance``, ``tx_word_offset``
     - kept
     - reset value
   * - live map bank and a pending ``map_swap``
     - kept; a pending swap is made at the first image boundary after the reset
     - bank 0 live, no swap pending
   * - ``map_entry``
     - kept
     - kept (the map RAMs have no reset)
   * - ``readout_threshold``, ``readout_control``, ``readout_mac_high``, ``readout_mac_low``, ``readout_ip``, ``readout_port``
     - reset value at a core reset, so readout is disabled
     - reset value
   * - ``late_writes``, ``arrival_errors``, ``lane_code_errors``, ``lane_crc_errors``, ``lane_realigns``
     - cleared at a core reset
     - cleared
   * - stored arrivals (``lane_status`` bits 15 and 14:8)
     - kept
     - kept (they have no reset and are empty at configuration, and only ``epoch_clear`` and a collection clear them)
   * - ``readout_dropped``
     - kept
     - kept

Where accesses meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A write to a register applied at an image boundary, in the cycle of the boundary
     - The new value takes effect at the following boundary. A write that completes in any earlier cycle of the period takes effect at this boundary.
   * - ``map_swap`` written while a swap is pending
     - No effect. One swap happens.
   * - A map write while a swap is pending
     - Refused with status 3 and not written, so a write can never land in a bank that is about to go live. Software polls ``core_status`` bit 1.
   * - A map read
     - Returns the idle bank.
   * - A write to a read-only register, or a read of the write-only ``control``
     - The write is ignored and the read returns 0. Both complete with status 0.
   * - A write to ``readout_threshold`` or ``readout_control`` in the cycle of an image's ``header_valid``, or to a readout destination register in the cycle that an image is accepted
     - The image takes the value from before the write.
   * - A counter read in the cycle of an increment
     - The order is free. The increment is either in the value read or kept for the next read, never lost.
   * - A write of ``epoch_clear`` while aligned
     - The epoch stops at once, every lane is dead until the next alignment, and the image in flight is not sent.
   * - A core reset while a map swap is pending
     - The swap stays pending and is made at the first image boundary after the reset, so the first image after the realignment is mapped by the new bank. Map writes are refused until then.
   * - A setting written while its domain is in reset
     - The access completes with status 1 and the setting is not written. A write forwarded as the reset begins completes with status 1 or 2 and may or may not have been made, so software writes it again.
