Resources
=========

The customer's estimates per unit and the figures measured so far. LUT counts
are Yosys's LUT4 count after ``synth_ecp5 -nowidelut`` with each carry cell
counted as two, unless the run record says otherwise. Out-of-context runs time
one unit alone and are not sign-off.

.. list-table::
   :header-rows: 1

   * - Unit
     - Estimate (LUTs, RAMs, multipliers)
     - Measured
     - Run record
   * - Receive lane, 32
     - 13,440, 0, 0
     - about 18,100 (548 cells a lane with a shared training engine, 302 per 16 lanes); the lanes as built keep a one-lane engine each
     - runs/ooc/links.md
   * - Channel map and gain, 32
     - 5,760, 32, 32
     - 1,672, 32, 32
     - runs/ooc/shell.md
   * - Column store and write switch, 36
     - 2,160, 72, 0
     - 2,040, 72, 0, and 144 distributed RAMs
     - runs/ooc/shell.md
   * - Cluster processors, 36
     - 21,600, 0, 72
     - about 54,000 (seed finders, builders, claim arbiters and accumulators of the variant E core)
     - runs/ooc/core.md
   * - Cluster sort and output link
     - 3,900, 4, 0
     - 11,454 for the sort with nine dividers, 5 block RAMs, 36 multipliers; 726 and 2 block RAMs for the formatter and link
     - runs/ooc/core.md, runs/ooc/links.md
   * - Readout builder, Ethernet MAC, register bus
     - 4,500, 12, 0
     - 3,770 and 3 block RAMs for the MAC and register engine; the readout builder is not built
     - runs/ooc/eth.md
   * - Lane monitoring and control
     - 1,800, 4, 0
     - 3,706, 3, 0
     - runs/ooc/shell.md
   * - Whole variant E design
     - 53,160 of 83,640
     - 99,138 LUT4; 110,766 of 83,640 logic cells after packing, so it does not fit
     - runs/pnr/variant-e.md

Packing overhead
----------------

nextpnr-ecp5 turns each carry cell into two logic cells and adds more to every
carry chain: a feed-in cell (two logic cells) ahead of a chain whose first carry
in is connected, constant or not, and a feed-out cell (two more) after its last
cell when that carry out is connected, whether or not anything reads it. Yosys's
own mapping connects both on every chain, so about 1,700 chains of the design
cost four logic cells each beyond the synthesis count. The flow avoids both.

The hardware carry in of a chain's first cell comes from the cell before it in
the row, so a chain must not depend on it. The flow maps every addition,
subtraction and comparison of more than four bits with its own ``$alu`` map
(``flow/ecp5_alu.v``) in place of Yosys's, after ``maccmap`` has turned sums of
more terms into such cells. Its first half has its C and D inputs high, a zero
LUT there and its generate taken from A, which carries the ``$alu`` carry in, so
the half passes that carry on and ignores the hardware carry in. Each bit then
sits one half higher. A carry out that logic reads, such as the result of a
comparison, is formed in a LUT from the bit's operands and its own sum, because
the bit's propagate is set exactly when its carry in flips the sum. When the
width is even, the spare top half has a zero LUT, and its sum is the last carry
out. No carry out of a cell is then read by logic, so nextpnr adds no feed-out.
``masked_adder`` starts its chains the same way with a zero half of its own.

After synthesis, ``flow/carry_ends.py`` leaves open in the netlist every carry
out that nothing reads, and every constant carry in of a cell whose first half
has a zero LUT for every value its inputs can take and whose first sum nothing
reads. Neither changes any logic. The step stops with an error on a netlist it
cannot read fully, such as a cell without port directions.
