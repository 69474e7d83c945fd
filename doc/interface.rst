===========================
hollyford-l1calo interfaces
===========================

This document gives what is seen at the board's ports and registers: every
top-level port with its pin, bank and I/O standard, the lane and output link
formats, the Ethernet protocol, and the register map. Wherever two requests can
meet on one address or resource, the outcome is stated, or it is stated that the
order is free.

.. include:: spec/pins.rst

.. include:: spec/link.rst

.. include:: spec/registers.rst

.. include:: spec/register_protocol.rst

Where requests meet elsewhere
=============================

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A register write to ``seed_threshold``, ``time_window``, ``strip_limit``, ``pair_threshold`` or ``release_point`` while an image is in flight
     - The image in flight keeps the values it started with. The new value takes effect at the next image boundary, as in the register section.
   * - A map bank swap against the release of slot 0
     - The swap takes effect exactly at a slot-0 release, so every slot of one image is mapped by one bank.
   * - Two valid entries of the live map bank, in one lane or in two, name one crystal
     - Not allowed, because a bank, taken over all lanes, must name each crystal at most once. The crystal then holds one of the two words, and which one is not specified.
   * - A lane that rejoins while another lane is realigning
     - Each lane rejoins on its own at a slot-0 release. The order in which lanes rejoin is free and does not change any other lane's words.
   * - The readout buffer is full when an image is selected for readout
     - The image is not read out and the drop counter advances. The trigger path never stalls.
   * - A readout destination register is written while datagrams are held
     - Each datagram keeps the destination copied when its image was accepted. Each destination register applies from the next accepted image on its own, so a datagram accepted between two writes has a mixed destination. Software therefore clears ``readout_control`` bit 0 and waits one image period (1.28 us) before it changes more than one.
   * - ``readout_threshold`` or ``readout_control`` is written between an image's header and its results
     - The image keeps the values taken with its header (k = 107).
   * - Two register requests overlap
     - As stated by the register protocol: a request is not decoded while an earlier one is between decode and completion.
   * - A register access to a domain in reset
     - Completes at once with status 1, as in the register section.
   * - A reference loss after the settings are written
     - The settings, the live map bank and the stored arrivals are kept through the core and transmit resets (Registers, Resets), so the output resumes after the relock with the latency and the live lanes of before.
   * - A board reset after the lanes have aligned
     - The settings take their reset values, and the stored arrivals are kept, since they have no reset. The epoch realigns from them, so the first frame after the board reset has the latency of before it, and a lane that joins later moves nothing. Only ``epoch_clear`` and a collection clear the stored arrivals.
   * - A lane of ``epoch_lanes`` joins after the collection, later than every collected lane
     - The epoch moves once, by up to 8 core cycles, and the output link restarts its word grid between two frames (Output link). The word boundaries on the line move by a number of bits that is in general not a whole word, so the far end must align again on the commas of the idle words before the next frame. Such a lane missed the collection by a fault (its first training failed, its side was held in reset, or it lost alignment in the collected image), since no collection opens while a side is in its first training pass. Until its move the latency from the slowest lane of the set is lower than its final value by the move still to come (Image timing, Core epoch).
   * - A collection is due (after configuration, ``epoch_clear``, or a relock with every lane that has a stored arrival down) while a side is in its first training pass after a receive reset
     - The collection waits until both sides have ended their first pass (up to 7.4 ms at the design's dwell), so every lane of the set that trains is live at it. No image is released meanwhile, and a ``map_swap`` written before the collection stays pending (status bit 1) until the first image boundary after it (Image timing, Core epoch).
