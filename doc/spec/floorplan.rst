Floorplan
=========

The die is divided into regions that together cover every logic tile. The
cluster core of each variant takes a rectangle in the middle of the die, in
which its 36 columns form a closed ring around the sort. Each side's receive
lanes, with their elastic buffers and channel maps, take a region beside their
bank, one band per lane. The output link and the shell's own control logic take
the upper left corner next to the output pins, and the Ethernet block with the
clock and reset controller the upper right corner next to the RGMII pins. The
shell is placed once, with variant E, and its placement is locked for variant
N, so that only the core is placed again. With nextpnr 0.11.1 the regions lead
the placer through anchors and bound block RAMs and multipliers by default,
rather than holding every cell (Limits).

Coordinates are those of the nextpnr grid of the LFE5U-85F, with X from 0 (left
I/O) to 126 (right I/O) and Y from 0 (top I/O) to 95 (bottom I/O). Rectangles
are inclusive.

Device grid
-----------

.. list-table:: LFE5U-85F resources by position
   :header-rows: 1

   * - Resource
     - Position
     - Count
   * - Logic tile (8 LUT4, 8 flip-flops, 1 distributed RAM write port)
     - X 2 to 124, Y 2 to 93, except the rows of multipliers and block RAM
     - 123 by 85, 10,455 tiles
   * - MULT18X18D
     - rows Y 10, 34 and 58
     - 52 per row
   * - DP16KD
     - rows Y 22, 46, 70 and 82
     - 52 per row

The multipliers and block RAMs of this device lie in rows across the whole
width, not in columns, and none lies in the centre columns X 65 to 68. A region
therefore gets its multipliers and block RAMs from the rows it spans, in
proportion to its width.

The pins set the corners. The left receive lanes enter at X 0 and the right
ones at X 126, lane i of a side in row 47 + 3i. The output link leaves at X 0 in
rows 26 to 32, the RGMII pins are on the top edge at X 71 to 96, and the board
oscillator enters at X 65 on the top edge.

Sizing
------

The regions are sized from the synthesized netlist of variant E, not from the
unit estimates of the requirements. The whole design packs into 64,351 of the
83,640 logic cells (77 %) and 55,790 flip-flops (67 %), so the regions must
cover nearly the whole die at a similar fill, and none may exceed the fill limit
of 85 % that ``pre_place.py`` enforces. Each region is given about
TRELLIS_COMB / (8 x 0.8) logic tiles, so that the core, the sort, the receive
sides and the shell's own region lie between 74 and 80 % on the current
netlist and keep some room for the pipelining that is still to come.

.. list-table:: Measured size per unit (``make area VARIANT=E`` at a01257f, hierarchy kept)
   :header-rows: 1

   * - Unit
     - LUT4
     - Flip-flops
     - DPR16X4
     - DP16KD
     - MULT18X18D
     - Estimate (LUT4)
   * - receive lanes and training
     - 14,774
     - 12,188
     - 160
     - 0
     - 0
     - 13,440
   * - channel map and gain
     - 2,998
     - 5,542
     - 0
     - 32
     - 32
     - 5,760
   * - column stores and write switch
     - 2,232
     - 1,116
     - 144
     - 72
     - 0
     - 2,160
   * - cluster processors
     - 30,354
     - 29,144
     - 0
     - 0
     - 0
     - 21,600
   * - cluster sort
     - 5,428
     - 4,149
     - 90
     - 1
     - 9
     - 3,900 with the link
   * - output formatter and link
     - 1,157
     - 456
     - 0
     - 2
     - 0
     -
   * - Ethernet MAC and register engine
     - 3,789
     - 2,736
     - 27
     - 3
     - 0
     - 4,500
   * - lane monitoring
     - 818
     - 598
     - 0
     - 3
     - 0
     - 1,800
   * - rest of the shell
     - 2,324
     - 3,036
     - 8
     - 0
     - 0
     -
   * - clocks, resets and top level
     - 538
     - 290
     - 0
     - 0
     - 0
     -

The synthesis that is placed flattens the core and shares logic between units,
so it has fewer cells (61,775 LUT4 before packing) than the sum of the table.
The packer turns every DPR16X4 into six logic cells and a write port. The fill
of each region is therefore taken from the packed cells that ``pre_place.py``
counts region by region before placement.

.. list-table:: Regions of the partition (packed cells at a01257f)
   :header-rows: 1

   * - Region
     - Rectangle
     - Logic tiles
     - TRELLIS_COMB
     - TRELLIS_FF
     - Fill
     - DP16KD, MULT18X18D used of available
   * - ``core``
     - X 28 to 98, Y 2 to 93
     - 6,035
     - 38,506
     - 32,061
     - 79.8 %
     - 73 of 124, 9 of 90
   * - ``rx_left``
     - X 2 to 27, Y 30 to 93
     - 1,534
     - 9,142
     - 8,979
     - 74.5 %
     - 16 of 33, 16 of 24
   * - ``rx_right``
     - X 99 to 124, Y 30 to 93
     - 1,534
     - 9,056
     - 8,970
     - 73.8 %
     - 16 of 30, 16 of 20
   * - ``shell``
     - X 2 to 27, Y 2 to 22
     - 494
     - 3,065
     - 2,465
     - 77.6 %
     - 3 of 11, none
   * - ``tx``
     - X 2 to 27, Y 22 to 29
     - 182
     - 829
     - 539
     - 56.9 %
     - 2 of 11 (row 22, shared with ``shell``), none
   * - ``eth``
     - X 99 to 124, Y 2 to 29
     - 676
     - 3,753
     - 2,776
     - 69.4 %
     - 3 of 10, none

The core rectangle of the earlier plan (X 14 to 112, Y 15 to 69, 5,049 tiles)
was sized from the estimate of 25,500 LUT4 for the processors, the sort and the
output link. The measured core with its column stores needs 38,506 logic cells,
which would fill that rectangle to 95 %, so the rectangle now spans the full
height of the die and the lanes take its former margins. The output link's
region is larger than its logic because its pins and block RAMs fix its place,
and the Ethernet region has the slack of the partition because the clock
controller and the register path may grow.

Core and ring
-------------

The sort takes a hole of X 49 to 77, Y 30 to 65 (957 tiles, 5,999 logic cells,
78 %) in the middle of the core rectangle, with its merge and divider in the
centre (X 58 to 68, Y 42 to 53). The rest of the rectangle, the ring band of
5,078 tiles, is cut into 36 column regions of equal size in order of angle
around the centre of the rectangle. Column 0 lies just left of the top centre,
the columns run down the left side to column 17 just left of the bottom centre,
and columns 18 to 35 return up the right side, so column 35 meets column 0 at
the top. Every hop of the ring, the seam from column 35 to column 0 included, is
between two touching regions whose centres are 5.8 to 8.5 tiles apart. The left
lanes write columns 0 to 17, which lie in the left half of the ring, and the
right lanes columns 18 to 35 in the right half.

The ring follows the structure of the core.

.. list-table:: Ring regions
   :header-rows: 1

   * - Region
     - Area
     - Cells
   * - ``column0`` to ``column35``
     - one share of the ring band, 141 or 142 logic tiles
     - the seed finder's cells and the row registers of that column, and the logic of its column store
   * - ``builder0`` to ``builder17``
     - the regions of columns 2b and 2b + 1, widened by 2 tiles within the ring band
     - the claim arbiter and accumulator of ``g_builder[b]``
   * - ``group0`` to ``group8``
     - the regions of columns 4g to 4g + 3, widened by 2 tiles within the ring band
     - the cluster builder of ``g_group[g]`` with its kept span copies, and the group's copies of the seed threshold and flush flag
   * - ``list0`` to ``list4``
     - a share of the sort hole in the direction of the list's builders
     - ``u_sort.g_list[k]``
   * - ``merge``
     - centre of the sort hole
     - the merge, the divider and the rest of ``u_sort``
   * - ``sort``
     - the sort hole
     - the sort's multipliers and reciprocal table
   * - ``core``
     - the core rectangle
     - every other core cell (token and flush control, the merge flag)

List k takes column pairs 3k to 3k + 2, and the six lists share the hole
equally. The shares were measured for the five lists of four pairs that the
sort had first and have not been measured again. Each column store has its processor and readout copies side by
side on the two free block RAM sites of the ring band nearest the centre of its
column, because both copies take the same writes and the processor copy is
read by the column's input register. Block RAM rows lie 24 rows apart, so a
store is at most 20 tiles from the centre of its column.

Groups and builders are larger than their own logic. A group region holds its
four columns and two builders, so its fill counts all of them: groups 0 to 3
and 5 to 8 are at 56 to 67 % and group 4 at 79.5 % (see Limits).

Receive lanes
-------------

The logic tiles of each side region are split into 16 equal shares row by row
from the top, each share is widened to whole rows and by one row up and down,
and lane i of the side takes share i. A band is three or four rows deep and
reaches from the pins to the core, which is the direction in which a lane's
data flow from the gearing to the channel map. The side's training logic, its
stage of the lane-common registers and its read chain take the side region.
Each channel map's block RAM is bound to the free site of the side nearest the
point 6 tiles in from the core edge on its band's centre row, and its multiplier
to the free multiplier site nearest that block RAM. The multipliers lie in rows
34 and 58 only, so the maps of lanes 11 to 15 of each side reach up to 35 rows
for theirs.

Cell assignment
---------------

``flow/floorplan/classify.py`` reads the synthesized netlist and assigns each
logic cell. The core is found as the instance prefix of the ``g_builder``
cells, or as its own level when its module (``cluster_core``) is kept. The shell is found as its own level, or as the
instance prefix of the ``u_shell_core`` cells when it is flattened, and both
give the same assignment. Yosys names each cell after a net it drives or
reads, so the rules are by name.

.. list-table:: Assignment rules, in order
   :header-rows: 1

   * - Cells
     - Region
   * - core ``g_group[g].*``
     - ``group<g>``
   * - core ``g_builder[b].*``
     - ``builder<b>``
   * - core ``u_sort.g_list[k].*``, multipliers and block RAM of ``u_sort`` to ``sort``
     - ``list<k>``
   * - core ``u_sort.*``
     - ``merge``
   * - core flip-flop whose output is a bit of a per-column bus
     - ``column<c>`` of that bit
   * - core flip-flop of ``s1_lowest`` or ``flush_clear``
     - ``group<g>`` of that bit
   * - other core logic
     - the column that most of its loads reach, searched forward to the flip-flops, else ``core``
   * - a core LUT named after a group, builder or list that connects more than twice as often to one other unit of the same kind (nets of up to 64 loads)
     - that unit
   * - shell ``g_lane[l].*``, ``u_shell_core.g_lane[l].*``, and flip-flops of ``map_chain`` and the delay controls of lane l
     - ``lane<l>``
   * - shell ``g_side[s].*``, ``u_shell_core.g_side[s].*``
     - ``rx_left`` (s = 0) or ``rx_right``
   * - shell ``u_shell_core.g_column[c].*``
     - ``column<c>``
   * - shell ``u_eth.*``, ``rgmii_tx_*``
     - ``eth``
   * - shell ``u_tx_link.*``, ``u_formatter.*``, the transmit bridge and registers, ``tx_idle``, ``tx_underrun``, ``pair_a_bits``, ``pair_b_bits``, ``format_error``
     - ``tx``
   * - every other shell cell
     - ``shell``
   * - top ``g_lane[l].*``
     - ``lane<l>``
   * - top reset registers of the core, receive and transmit domains
     - ``core``, ``rx_left``, ``rx_right``, ``tx``
   * - top ``u_clocks.*``, the eth and RGMII receive reset registers, the reference monitor and the LEDs
     - ``eth``
   * - other top-level cells
     - the region most of their connected cells have, else ``eth``
   * - a carry chain, with each flip-flop that one of its outputs alone feeds
     - the region of most of its cells, a LUT counting twice
   * - a LUT with the flip-flop that its output alone feeds
     - the region of the LUT

.. list-table:: Per-column buses (bit i belongs to the column given)
   :header-rows: 1

   * - Bus
     - Column of bit i
   * - ``s1_row``, ``h1_row``, ``h1_last``, ``h2_row``, ``h2_last``, ``h3_row``, ``h3_last``
     - i / 18
   * - ``h4_row``, ``h5_row``, ``h5_last``, ``h6_row``
     - i / 14
   * - ``s1_energy``, ``u_finder.last_energy``
     - i / 13
   * - ``u_finder.down_greater``, ``down_less``
     - i / 3
   * - ``s1_seed_ok``, ``s2_survivors``, ``s3_seeds``, ``u_finder.last_seed_ok``, ``side_greater``, ``side_less``, ``last_side_greater``, ``last_side_less``, ``new_side_greater``, ``new_side_less``, ``candidate``, ``survivor``, ``seed_row``
     - i
   * - ``u_finder.last_up_greater``, ``cand``, ``new_down_greater``, ``new_down_less``, ``row_greater``, ``row_less``, ``col_greater``, ``col_less``
     - i mod 36

The packer places a carry chain as one piece together with the flip-flops its
outputs feed, and those flip-flops are often named after another net, so a
piece split between two regions could never be placed. The chain and pairing
rules prevent that.

Every rule must find cells. The classification fails when any group, builder,
list, the merge, any column, lane or side, the Ethernet block, the output link,
the shell's own logic, a domain reset register or the clock controller receives
no cell, and when either copy of a column store or the block RAM or multiplier
of a channel map is missing, so a renamed instance or bus is seen at once. An
index beyond the floorplan (a tenth builder group) is refused as well. Before
placement, ``pre_place.py`` binds the store and map block RAMs and multipliers
to their sites, checks every region against a fill limit of 85 % of its free
LUT and flip-flop sites (90 % of its distributed RAM sites, 100 % of its
multipliers and block RAMs), counting in each region the cells of the regions
nested in it, and stops the run when a region is over its limit.

Shell lock
----------

The shell is the ``l1calo_shell`` level. Its cell names are the same in every
build only when synthesis keeps it as its own level, which needs
``read_slang --best-effort-hierarchy``. Without that option read_slang flattens
the design, the ``keep_hierarchy`` attribute of the module is lost, and Yosys
names many shell cells after nets of the top level.

After packing, a cell keeps its netlist name, or adds a suffix to it (a CCU2C
becomes ``<name>$CCU2_COMB0`` and ``<name>$CCU2_COMB1``). The carry cells that
nextpnr adds at the ends of a chain are numbered across the whole design, so
the lock names each of them after the nearest named cell of its chain and the
number of steps to it (``<name>~-1`` is one step before that cell).

The lock is written by ``make shell-lock``. It places and routes variant E on
the committed seed with the shell placed freely, and writes the bel of every
shell cell to ``constraints/shell_placement.csv`` only when that run meets every
clock, hold and crossings included. The file is generated and says so in its
first lines.
When the file exists, every release run of either variant binds each shell cell
to its bel before placement, and variant N is never placed without it. The run
stops before placement when:

* a cell of the lock is not in the netlist,
* a shell cell of the netlist is not in the lock,
* a cell has another type than in the lock, or
* a bel of the lock is taken or holds another cell.

After routing, ``post_route.py`` stops the run when a locked cell is not on its
bel or a constrained cell is outside its region. A change of the shell
therefore needs a new ``make shell-lock`` before the release runs. The column
stores are shell cells placed in the ring's column regions, so variant N finds
the store RAMs and their write logic locked inside the core rectangle, and its
own core in the rest of it. The ring rules are those of variant E's core, and
variant N's core has not been classified yet.

Release runs
------------

``make release-pnr VARIANT=E`` (or ``N``) places and routes the variant on the
committed seed 1 and on seeds 2, 3 and 4, four nextpnr processes side by side,
each with one thread, the static placer with timing weights and router2 with
its alternative weights, as ``make pnr`` routes. A run that has not finished
after ``PNR_HOURS`` (4 by default) is stopped and fails. No allow-fail or
allow-unconstrained option is given, so nextpnr itself fails a run whose clock
misses its constraint. nextpnr computes no hold slack, so ``hold.py`` reads the
delays that nextpnr writes (``--sdf``) and finds, for every register input, the
smallest arrival over paths launched on the same clock net, against the
register's hold time. It names the clocks from the clock nets that the run
writes (``clock_nets.csv``) and fails when a timed clock of
``constraints/clocks.csv`` has no result, because no register path of that
clock was then checked. The setup slack of a clock is the constraint period
minus the achieved period.

nextpnr reports only the single worst path of each clock, so ``make pnr`` also
runs ``setup.py`` on the same delays. It takes the largest arrival at every
register input over paths launched on the same clock net, using the maximum of
every delay, and adds the input's setup time. Each capturing cell is an
endpoint with the delay of its worst input, and belongs to the unit named by
the first two levels of its instance path (``--depth``). The run folder keeps
``setup_units.csv``, with one row per clock and unit that gives the unit's
worst path, its startpoint and endpoint, and how many of its endpoints lie
within 10 % of the clock's worst path. ``utilization.txt`` receives the units
within 15 % of each clock's worst path and the five worst endpoints.
``setup.py --compare A.csv B.csv`` lists the units of every clock by their loss
from run A to run B, and marks a unit found in only one run, so that a run
record can name the units behind a change in a clock's figure.

The stage fails when the worst path of a clock differs from nextpnr's critical
path of that clock by more than 1 ps, or when nextpnr reports a clock that
has no path in the delays. Both come from the same whole-picosecond delays.
Every clock-to-output, routing, logic and setup step of nextpnr's critical
paths was found in the delay file with the same value on the probe design and
on six routed runs of variant N (seeds 1 to 4 at ``dad8c03``, seeds 3 and 4 at
``9e69175``), and the totals agreed to within 0.001 ps.
The nets from the clock buffers to the register clock pins carry no delay in
the file, as in nextpnr's analysis, so neither figure contains clock skew. A
register that captures on the falling edge stops the check, because the file
does not give the launch edge of a path, and a combinational loop stops it
with the pins of the loop.

The release condition holds when every timed clock of
``constraints/clocks.csv`` is reported, met, and has a hold result free of
violations, and every clock crossing is within its bound (*Clocks and resets*,
Routed delay of the crossings), on the committed seed and on at least one other
seed. The target writes
``runs/pnr/<variant>-summary.md`` with all four seeds, and
``runs/pnr/<variant>-placement.png`` from the committed seed, and fails when
the condition does not hold or a run does not finish. A variant that does not
synthesize, or whose netlist lacks its core, fails as not built, and a netlist
whose shell is not its own level cannot be floorplanned.

.. list-table:: Commands
   :header-rows: 1

   * - Command
     - Result
   * - ``make floorplan VARIANT=E``
     - region table, and the cells of the current netlist per region
   * - ``make floorplan-test``
     - unit tests of the geometry, the assignment, the hold check, the setup report, the lock file and the summary
   * - ``make shell-lock``
     - ``constraints/shell_placement.csv`` from variant E on the committed seed
   * - ``make release-pnr VARIANT=E``
     - the four seeds, ``runs/pnr/E-summary.md`` and ``runs/pnr/E-placement.png``
   * - ``make shell-match FIRST=a.json SECOND=b.json``
     - the share of shell cells with the same name, type and connections in two netlists

``SEEDS``, ``JOBS`` and ``THREADS`` change the seeds, the number of runs side by
side and the placer threads, and ``FLOORPLAN_LEVEL`` the level of the
floorplan (Limits). ``NETLIST`` places another netlist of the same top
in place of the synthesized one, and ``SHELL_PLACEMENT`` names another lock
file, which the trials in the place-and-route record use. With
``FLOORPLAN_REPORT_ONLY=1`` each run stops after ``pre_place.py`` has written
its region report (``floorplan.txt``), which takes about two minutes.

Limits
------

The static placer ignores regions while it spreads the cells and applies them
only when it legalizes, searching outwards from where it spread each cell, so a
cell spread far from its region is moved there late and slowly. Before
placement, ``pre_place.py`` therefore places every free block RAM and
multiplier on the site of its region nearest the region's centre, and one
flip-flop of each region on every third logic tile of the region
(``FLOORPLAN_ANCHORS=n`` for every n-th tile, 0 for none), so that the spreading
pulls each region's logic towards it. The anchors stay movable for the
annealing refinement. An anchor must be a flip-flop fed through its M input:
the packer puts a flip-flop fed on DI into the slice of the LUT or carry half
that drives it, and with such anchors the annealing refinement of nextpnr
0.11.1 stopped in its first iteration on a failed assertion (``slot ==
nullptr`` in ``ecp5/arch.h``).

With every cell held to its own column, builder, list or lane region, the
legaliser of nextpnr 0.11.1 did not finish within 22 to 40 minutes on variant
E, and with the cells held to coarser regions it had not finished when it was
stopped after 6 to 16 minutes, while the whole free placement takes 13 minutes
(the place-and-route record of the floorplan). ``FLOORPLAN_LEVEL`` therefore
sets how the regions are applied:

.. list-table:: Floorplan levels
   :header-rows: 1

   * - Level
     - Cells held to a region
   * - ``guide`` (default)
     - none; the anchors and the block RAMs and multipliers of the shell, the sort, the Ethernet block, the lane monitor and the output link are placed in their regions, and the placer is otherwise free
   * - ``group``
     - every cell to its group, the sort or its side, or its region of the partition, widened by 2 tiles (``SLACK``)
   * - ``partition``
     - every cell to the core rectangle, the sort or its region of the partition, widened by 2 tiles

At the ``guide`` level the floorplan holds only through the anchors and the
bound sites, so ``post_route.py`` reports for every region the share of its cells that ended on
its own tiles (``fit.csv``). The fill of every region is checked at every
level.

At the ``group`` and ``partition`` levels the annealing refinement checks the
region of the cell it moves but not of the cell it displaces, so
``pre_route.py`` moves any cell left outside its region back to the nearest
free site inside it before routing, and stops the run when a carry chain is
affected. The HeAP placer of nextpnr 0.11.1 stops on region-constrained cells,
so the floorplan is used with the static placer only, and every logic cell has
a region.

Synthesis merges identical logic of different units and names the shared
cells after one of them, so the rules by name put that logic in one unit's
region, away from the others that read it. Group 4's region receives 855 cells
named after its builder's ``low_count`` against 4 to 248 in the other groups,
builders 5, 8, 13 and 16 about 280 cells named after their arbiter's
``grant_new`` against about 110 elsewhere, and lane 9's band 451 cells named
after its gearbox's ``found_offset`` against about 32 in the other lanes.

The hold check uses nextpnr's delay model, which gives the global clock nets no
delay, so clock skew is not included. The edge clocks and the IDDRX2F and
ODDRX2F gearing are not timed by nextpnr.

Free placement with fixed shell sites
-------------------------------------

``make pnr`` does not use the regions or the lock. Its placer is free, apart
from the 104 block RAMs of the column stores and channel maps and the 32
multipliers of the maps, which ``flow/shell_sites.py`` binds before placement.
The placer weighs timing as well as wire length, unless ``PNR_TMDRIV=0`` is
given.
The column stores take block RAM row 70 for their processor copies, in column
order from left to right, and row 82 for their readout copies under them. The
maps of the even lanes sit between the processor copies and those of the odd
lanes between the readout copies, each beside the columns that its windows
reach, so the left lanes' maps are in the left half. Each map's multiplier is
on the free site of row 58 nearest its map. This arrangement replaces the store
row 46 of the rectangle for ``make pnr`` only. The free placer had put 101 of
these block RAMs into rows 70 and 82 as well, but scattered along them, and the
wire between them was most of the congestion that kept variant E from routing
(the place-and-route record of variant E).

.. list-table:: Shell sites in ``make pnr``
   :header-rows: 1

   * - Cells
     - Row
     - Order
   * - processor copies of the 36 column stores
     - block RAM row 70
     - column order, with the maps of lanes 0, 2, ... 30 between them
   * - readout copies of the 36 column stores
     - block RAM row 82
     - under their processor copies, with the maps of lanes 1, 3, ... 31 between them
   * - multipliers of the 32 channel maps
     - multiplier row 58
     - nearest free site to the map
