Clocks and resets
=================

Every clock of the design comes from one of five pins: the 250 MHz accelerator
reference, the 125 MHz board oscillator, the two 300 MHz forwarded clocks of
the receive sides and the 125 MHz RGMII receive clock of the PHY. Three PLLs
are used and the upper-right PLL is spare. The clock network
(``clock_network``) contains the PLLs, the edge clock cells and the global
buffers, and the clock and reset controller (``clock_reset``), which runs in
the eth domain from the oscillator and owns every reset.

Clock domains
-------------

.. list-table:: Clock domains
   :header-rows: 1

   * - Domain
     - Frequency
     - Source
     - Primitives
     - Placement
   * - ``core_clk``
     - 93.75 MHz
     - reference
     - DCCA, EHXPLLL, DCCA
     - reference through the clock tree into the lower-right PLL
   * - ``rx_left_clk``
     - 150 MHz
     - left forwarded clock
     - ECLKSYNCB, CLKDIVF, DCCA
     - PCLKT6_0, bank 6 edge clock 0, left CLKDIV0
   * - ``rx_right_clk``
     - 150 MHz
     - right forwarded clock
     - ECLKSYNCB, CLKDIVF, DCCA
     - PCLKT3_0, bank 3 edge clock 0, right CLKDIV0
   * - ``tx_clk``
     - 150 MHz
     - reference, or oscillator while the reference is missing
     - two EHXPLLL, ECLKBRIDGECS, ECLKSYNCB, CLKDIVF, DCCA
     - lower-left and upper-left PLLs, left bridge, bank 7 edge clock 1, left CLKDIV1
   * - ``eth_clk``
     - 125 MHz
     - oscillator
     - DCCA
     - PCLKT0_0 into the clock tree
   * - ``rgmii_rx_clk``
     - 125 MHz
     - PHY receive clock
     - DCCA
     - PCLKT1_0 into the clock tree
   * - reference (``u_clocks.ref_global``)
     - 250 MHz
     - reference
     - DCCA
     - general routing from the pin to the DCCA, then the clock tree

The reference domain holds the lock phase check's grid counts and marker
samplers and the reference monitor's counter. It also feeds the core PLL.

The edge clocks ``rx_left_eclk``, ``rx_right_eclk`` and ``tx_eclk`` run at
300 MHz and reach only the I/O registers of their bank and their divider. Each
divided clock is the receive or transmit domain of its side, so a port that
meets an edge clock at the I/O registers always takes that side's divided
clock.

PLLs
----

Each PLL feeds back internally (``FEEDBK_PATH`` is ``INT_OP``), so no general
routing is inside a loop. The output frequency is the input frequency times
``CLKFB_DIV / CLKI_DIV``, and the VCO runs at the output frequency times
``CLKOP_DIV``.

.. list-table:: PLL settings
   :header-rows: 1

   * - PLL
     - Site
     - Input
     - CLKI_DIV
     - CLKFB_DIV
     - CLKOP_DIV
     - VCO
     - Output
   * - core
     - EHXPLL_LR
     - reference, through a DCCA
     - 8
     - 3
     - 8
     - 750 MHz
     - 93.75 MHz
   * - transmit on the reference
     - EHXPLL_LL
     - reference, dedicated input LLC_GPLL0
     - 5
     - 6
     - 2
     - 600 MHz
     - 300 MHz
   * - transmit on the oscillator
     - EHXPLL_UL
     - oscillator, dedicated input from PCLKT0_0
     - 5
     - 12
     - 2
     - 600 MHz
     - 300 MHz

Both PLLs on the reference also drive ``CLKOS2`` as a phase marker for the
lock phase check (see relock phase). The shift of an output is taken as
``CPHASE`` - ``DIV`` + 1 + ``FPHASE`` / 8 VCO cycles, so ``CLKOP_CPHASE`` of
``CLKOP_DIV`` - 1 is no shift.

.. list-table:: Phase markers
   :header-rows: 1

   * - PLL
     - CLKOS2_DIV
     - CLKOS2_CPHASE
     - CLKOS2_FPHASE
     - Marker
     - Shift
   * - core
     - 24
     - 24
     - 4
     - 31.25 MHz, once every 8 reference cycles
     - 1.5 VCO cycles, 2.0 ns
   * - transmit on the reference
     - 12
     - 12
     - 2
     - 50 MHz, once every 5 reference cycles
     - 1.25 VCO cycles, 2.08 ns

The core PLL and the transmit PLL cannot share one VCO, since 93.75 MHz and
300 MHz have no common multiple between 400 and 800 MHz. A reference pin feeds
only one PLL directly, so the core PLL takes the reference from the clock tree
through a DCCA, and the first leg from the pin to that DCCA is general routing.
The two PLLs on the reference are reset by the controller (``PLLRST_ENA`` is
enabled) and the oscillator PLL is never reset.

Edge clocks and the bridge
--------------------------

The output link sits in bank 7 on the left side, next to the left receive
lanes. Only the left PLLs reach the left edge clock selectors, and the left
ECLKBRIDGECS takes its two inputs from the ECLKI1 selectors of banks 7 and 6
and drives edge clock 1 through its own ECLKSYNCB. Bridge input 0 is the
transmit PLL on the reference and input 1 the transmit PLL on the oscillator.
The transmit divider is left CLKDIV1. The left receive side then uses edge
clock 0 of bank 6 and left CLKDIV0, and the right side edge clock 0 of bank 3
and right CLKDIV0.

The architecture plan put the output link in bank 2 with the right bridge. The
right bridge drives edge clock 0 and takes both right ECLKI0 selectors, so the
right forwarded clock would have to use edge clock 1 and CLKDIV1 of bank 3. The
silicon allows that, but nextpnr gives each bank the first free edge clock and
offers no constraint to choose another, so the right lanes took edge clock 0
and packing failed on the shared CLKDIV0. The left-side plan is the mirror
image with the numbering that nextpnr chooses by itself, and the pin-plan build
(``make pinplan``) routes it and packs it into a bitstream. The same build
shows that the three clock inputs on C/D pairs (both forwarded clocks and the
reference) take the LVDS input standard with its termination, which answers
design review finding DR-11 with the left-side plan in place of the right-side
one.

The ECLKSYNCB of an edge clock is stopped whenever its divider is reset or the
bridge select moves, so no runt pulse reaches the I/O registers and the
divided clock always starts on an edge clock edge. The controller runs this
sequence in the eth domain for each edge clock, with each step held for
``STEP_CYCLES`` eth cycles (8, so 64 ns).

.. list-table:: Edge clock start
   :header-rows: 1

   * - Step
     - ECLKSYNCB STOP
     - CLKDIVF and I/O register reset
     - Domain reset
   * - waiting for the source
     - 0, so that the monitor sees the clock return
     - 0
     - held
   * - stop
     - 1
     - 0
     - held
   * - divider reset (the bridge select moves here)
     - 1
     - 1
     - held
   * - divider release
     - 1
     - 0
     - held
   * - start
     - 0
     - 0
     - held
   * - divider check (transmit edge clock on the reference PLL only)
     - 0
     - 0, and ``ALIGNWD`` for one step when the divider started on the wrong edge, then the check again
     - held
   * - run
     - 0
     - 0
     - released on the domain clock
   * - slip (receive edge clocks, entered from run)
     - 0
     - 0, and ``ALIGNWD`` for one step, then run again
     - released

A receive side starts when its forwarded clock is present. The transmit side
starts when the PLL that the supervisor asks for is locked, and a request for
the other PLL while running goes back to the stop step. Every start passes the
divider check step, so it takes 40 eth cycles, and 56 when the transmit divider
slips. A receive side in run slips its divider when the divider edge check of its
lanes asks for it (*Receive lanes and transmit link*, Divider edge check), and its
domain stays out of reset through the slip step.

Resets
------

The board reset (``board_reset_n``, active low) resets the eth domain through
a two-flop synchronizer. The board is assumed to assert it at power-up, and
every flip-flop also takes its reset value at configuration. Each other domain
has one hold register in the eth domain, and a ``reset_sync`` in the domain
asserts the domain reset as soon as the hold register is set, with or without
a clock, and releases it on the second clock edge after the hold register
clears. The hold registers are set by the board reset, so the board reset
resets every domain.

The clock and reset controller, the register router and the eth side of the
register bridges take ``eth_reset`` directly, so the register bus takes an
access in the first eth cycle after the reset. The blocks of the Ethernet
interface each take it through a ``reset_sync`` of their own, which is asserted
with ``eth_reset`` and released two eth cycles after it (*Ethernet interface
RTL*, Resets). This keeps the reset net of each block local to it.

.. list-table:: Domain resets
   :header-rows: 1

   * - Domain reset
     - Held while
     - What a reset of this domain alone does
   * - ``eth_reset``
     - board reset
     - every domain is reset, since every hold register is in the eth domain, and the settings of the core and transmit registers take their reset values; the stored arrivals have no reset and are kept, so the epoch realigns from them
   * - ``core_reset``
     - the reference is not running (supervisor not in run), the core PLL is unlocked, or ``reset_request[0]``
     - the epoch stops and every lane is dead until the epoch is aligned again from the stored arrivals (see image timing); bridges to the core answer with status 1; the settings, the live map bank and the stored arrivals are kept, and the readout registers and counters return to their reset values (see registers)
   * - ``rx_left_reset``, ``rx_right_reset``
     - that side's forwarded clock is missing, its edge clock is starting, or ``reset_request[1]`` or ``[2]``
     - the lanes of that side are dead until each rejoins (see the receive section); the other side and the core keep running
   * - ``tx_reset``
     - the requested transmit PLL is unlocked, the transmit edge clock is starting or switching, or ``reset_request[3]``
     - the output link restarts and waits for the next pattern start from the core; bridges to the transmit domain answer with status 1; ``tx_word_offset`` is kept
   * - ``rgmii_rx_reset``
     - the RGMII receive clock is missing, or ``reset_request[4]``
     - the receive side of the Ethernet MAC restarts; no other domain is touched

``reset_request`` is a level input in the eth domain, one bit per domain, that
holds the domain in reset while it is set. The top level ties it to zero, since
the register map has no reset register.

Clock monitors
--------------

Four monitors in the eth domain watch the reference (after its DCCA), both
divided receive clocks and the RGMII receive clock. In each monitored domain a
4-bit counter runs from a reset that only the board reset asserts, so it
counts again as soon as its clock returns. Its top bit crosses into the eth
domain through a two-flop synchronizer, and its rising edges are counted over
a window of 2^``WINDOW_BITS`` eth cycles (1024, so 8.192 us). A window is good
when its count lies between seven eighths and nine eighths of the expected
count (plus one). A clock is present after two good windows in a row and
missing after one window that is not good.

.. list-table:: Monitor thresholds (``WINDOW_BITS`` = 10)
   :header-rows: 1

   * - Clock
     - Expected count
     - Good counts
     - Good frequencies
   * - reference
     - 128
     - 112 to 145
     - 219 to 283 MHz
   * - ``rx_left_clk``, ``rx_right_clk``
     - 76.8 (taken as 76)
     - 66 to 86
     - 129 to 168 MHz
   * - ``rgmii_rx_clk``
     - 64
     - 56 to 73
     - 109 to 143 MHz

A clock that stops is therefore seen missing within two windows (16.4 us), and
a clock that returns is seen present after two to three windows (16.4 to
24.6 us).

PLL locks
---------

The three LOCK outputs cross into the eth domain through a two-flop
synchronizer. A lock counts after ``LOCK_FILTER_CYCLES`` (64) eth cycles of
continuous high level, and a low level drops it at once.

Stopped forwarded clock
-----------------------

When a forwarded clock stops, its monitor reports it missing within two
windows, and that side's domain reset is asserted without a clock edge. The
edge clock is left running (not stopped) so that its divided clock reaches the
monitor when the forwarded clock returns. After two good windows the edge
clock start runs (40 eth cycles) and the domain reset is released two divided
clock edges later. The other receive side, the core and the output link are
not touched, and the lanes of the stopped side are dead for the core until
they rejoin.

Lost reference
--------------

A supervisor in the eth domain watches the reference monitor and the locks of
both PLLs on the reference. The reference is good when it is present and both
locks count. The supervisor starts in the lost state at power-up, so the
output link starts on the oscillator and sends idle until the reference is
good.

.. list-table:: Lost-reference sequence (``WINDOW_BITS`` = 10, eth cycles of 8 ns)
   :header-rows: 1

   * - State
     - Entered when
     - What happens
     - Time
   * - lost
     - the reference stops being good, a reference pause is detected in switch back or run, a phase is measured wrong in an unchecked run (both in lock phase check), or power-up
     - core reset asserted; transmit idle requested; the transmit edge clock is stopped, switched to the oscillator PLL and restarted, and the transmit domain runs again, sending idle words; the core PLL is held in reset at once and the transmit PLL on the reference once the bridge has switched
     - within two monitor windows of the loss (16.4 us), or sooner if a lock drops; the switch takes 40 eth cycles
   * - PLL reset
     - the reference monitor reports the reference present
     - both reference PLLs stay in reset for ``PLL_RESET_CYCLES``
     - 1 us, after 16.4 to 24.6 us of monitoring
   * - relock
     - the PLL reset ends
     - the reference PLLs lock; a PLL locked on another phase than the wanted one is restarted (see relock phase); the state waits for ``LOCK_HOLDOFF_CYCLES`` of continuous good reference with both phases right; after ``RELOCK_TIMEOUT_CYCLES`` from the last restart without that it goes back to PLL reset
     - 9.7 tries of a PLL lock time and 1.5 us on average (see relock phase), then 1 ms; retry after 20 ms
   * - switch back
     - the hold-off has passed
     - the transmit edge clock is stopped, switched to the reference PLL and restarted
     - 40 eth cycles, 56 with a divider slip
   * - run
     - the transmit domain runs on the reference PLL
     - core reset released; transmit idle released; the core aligns its epoch and starts the transmit pattern again (see image timing)
     - core reset free two core cycles later

The transmit PLL on the reference keeps running without its reference until
the bridge has switched. Its ECLKSYNCB takes STOP on edges of the selected
clock, so a PLL reset at the stop step leaves STOP untaken, and the bridge then
switches under a running edge clock. The clock testbench showed a 1.0 ns pulse
on ``tx_eclk`` from that order.

The transmit domain is out of reset on the oscillator PLL during the whole
loss, so the output link sends idle words at the nominal rate. Between the loss
and its detection (at most 16.4 us plus the switch) the link still runs on the
reference PLL, whose VCO drifts without its reference. ``tx_idle`` crosses into
the transmit domain through a two-flop synchronizer whose reset value is 1, so
the link is idle in its first cycles after every transmit reset. The
relock timeout of 20 ms is set above the PLL lock time, which is assumed here
to be at most 15 ms.

Relock phase
------------

The core PLL compares its feedback with the reference once every 8 reference
cycles (3 core cycles), and its input divider starts on whichever reference
edge follows the release of its reset. Each lock can therefore put the core
clock at any of eight phases against the image grid, 4/3 ns apart modulo the
core period. The transmit PLL compares once every 5 reference cycles, so its
edge clock can take any of five phases, and the transmit divider starts on
either of two edge-clock edges, which gives the transmit clock ten phases
2/3 ns apart. The epoch is aligned to the lane arrivals in whole core cycles
and the transmit pattern starts from the epoch through a two-flop crossing, so
without a check the latency could change from one relock to the next by up to
one core cycle plus one transmit cycle (17.3 ns).

No clocking after the PLLs can hide the transmit phase. The output bits change
on edges of the transmit edge clock, and the five lock phases put those edges
at 0, 1/3, 2/3, 1 and 4/3 ns modulo the bit period of 5/3 ns. No logic moves an
output edge by a fraction of a bit, so the transmit PLL itself must lock at the
same phase every time. The core phase cannot be told from any clock of the lane
side either. The core period (32/3 ns) and the receive period (20/3 ns) have a
greatest common divisor of 4/3 ns, the step between the eight core phases, so
all eight look the same against the receive clock and against the word grid
(100/3 ns). Only a mark of the image grid, a lane's SOI, separates them.

Lock phase check
~~~~~~~~~~~~~~~~

The lock phase check (``lock_phase_check`` in the clock and reset controller)
measures the phase of each PLL on the reference against the image grid, and the
supervisor restarts a PLL that has locked at another phase than the wanted one.
The transmit divider is checked against the transmit PLL and slipped onto the
wanted edge. The image grid is taken from the position-0 SOIs of every lane of
both sides, so it needs only one live lane, and it is kept through the loss of
any lane or of a whole side.

.. list-table:: Lock phase check
   :header-rows: 1

   * - Part
     - Design
   * - markers
     - ``CLKOS2`` of each PLL on the reference (see PLLs); the rising edge lies halfway between two reference edges and marks the edge on which the input divider started
   * - lane marks
     - the ``image_mark`` of each of the 32 lanes, a one-cycle pulse in its side's receive domain at each position-0 SOI (once a pattern, 960 receive cycles); each side registers its 16 marks once before use
   * - grid of a receive side
     - a count of 192 receive cycles (one image) with a valid flag, and a table of 16 lane offsets (the count at the lane's mark) with a learned bit each; the table has no reset, so it is kept through receive and board resets; the count toggles a bit at each wrap while it is valid, except within three receive cycles of a setting, so that the restart reaches the reference domain before the first wrap mark
   * - lane check
     - while the side grid is valid, a lane's mark learns an unlearned offset, leaves an equal one, updates one that is one receive cycle off, and unlearns one that is further off; two such far marks with no equal or near mark between them make the grid invalid (the marks of one cycle count together, and two far marks in one cycle with no good one are two in a row)
   * - side grid set
     - while invalid, the first mark of a lane with a learned offset sets the count from that offset (the lowest lane wins a tie); marks of unlearned lanes alone set a new origin (the mark at count 0) once they have been seen for ``NEW_ORIGIN_CYCLES`` (1,152,000 receive cycles, 7.68 ms, above the 7.4 ms that the training of a side's sixteen lanes can take, see the receive section) without a learned lane marking, or at once when the table holds no learned offset; a new origin unlearns the whole table
   * - side grid clear
     - the side's receive reset and a pause of its divided clock (see pauses), through one ``reset_sync`` into the receive domain
   * - side restarts
     - each setting of a side grid toggles a restart bit, and a new origin also toggles an origin bit; both cross to the reference domain with the wrap toggle, and the valid flag crosses as a level
   * - grid in the reference domain
     - a count of 320 reference cycles (one image), held as a count modulo 64 and a count modulo 5 so that no wide arithmetic is needed, with a valid flag; per side an offset (the count at the side's wrap mark), a learned bit and a confirmed bit; the count, the offsets and the bits have no reset, so the grid keeps its place through a board reset
   * - side check
     - while the grid is valid, a side mark learns an unlearned offset, confirms an equal one, updates and confirms one that is one or two reference cycles off (a side grid set one receive cycle off moves it by 6.67 ns, which is one or two reference cycles, and a receive divider that its side checked on the other edge-clock edge without a deciding lane moves it by half a receive cycle), and unlearns one that is further off; two far marks with no good one between them make the grid invalid
   * - side state
     - a side restart clears its confirmed bit, and a new origin also its learned bit; a side whose grid is not valid counts as neither confirmed nor learned while it stays invalid
   * - reference grid set
     - while invalid, the grid is set from the first mark of a side with a confirmed offset, or if no live side is confirmed, of a side with a learned offset; with no live side learned, the first side mark sets a new origin, and the wanted phases are learned again
   * - reference grid clear
     - the reference monitor seeing the reference present and then missing, or a pause of the reference (see pauses), through a ``reset_sync`` into the reference domain; a board reset does not clear it
   * - pauses
     - in the eth domain each monitor's synchronized counter top bit must change at least once in ``PAUSE_CYCLES`` eth cycles (three of its expected intervals); otherwise the clock counts as paused until the bit changes again, which holds the grid clear of that clock
   * - measurement
     - each marker is sampled on the reference, and the grid count at its rising edge, modulo 8 for the core and modulo 5 for the transmit PLL, is the phase of that PLL
   * - wanted phases
     - the phases measured in the first run of the supervisor with a valid reference grid after configuration, also when the grid becomes valid during a run (the forwarded clocks start after the core); they have no reset, and until they are taken every phase counts as right
   * - restart
     - in the relock state a PLL whose lock counts and whose phase is wrong is reset alone for ``PLL_RESET_CYCLES``; the relock timeout counts from the restart, and the hold-off counts only while both phases are right and neither PLL is in reset; a phase that cannot be measured holds the relock while either side grid is valid, and counts as right while neither is, so the relock never waits for a grid that no live lane gives
   * - unchecked run
     - a relock that ends with the wanted phases learned but not both measured right on a valid grid starts an unchecked run; in switch back or run, both phases measured right make the run checked, and either phase measured wrong sends the supervisor to the lost state; the core sees the run as ``unchecked_run``
   * - transmit divider
     - the 50 MHz marker, sampled on the transmit clock, is high in two of three cycles when the divider started on the wanted edge and in one of three otherwise (margins of at least 1.25 ns); in the divider check step of the edge clock start, a wrong edge is slipped by one edge-clock cycle with ``ALIGNWD`` of the CLKDIVF, held for one step, and checked again before the transmit domain leaves reset
   * - crossings
     - see the table of clock crossings

A side grid that is set from a learned offset lands where it was before its
restart, since each lane's offset was measured on that grid, and the side
marks then reach the reference domain on the same reference cycle. A receive
divider that restarted on the other edge-clock edge has been slipped back before
any lane of its side marks (*Receive lanes and transmit link*, Divider edge
check). The reference grid is set
again from such a side after a loss, so the phases are measured against the
grid of the first run whatever lanes are live. A confirmed side is preferred,
because its offset has been checked against the present grid since the side
last restarted.

A relock can end without a measurement only while neither side grid is valid,
for example when the reference and both forwarded clocks stop together and
the reference returns first. The run that follows is unchecked. The core is
released and the output link sends images as in any run, but the latency can
be off by up to one core cycle plus one transmit cycle until the grid returns.
The supervisor's unchecked flag reaches the core as ``unchecked_run``. While it
is high the core writes no stored arrival and decides no epoch move, because a
lane's SOI can then be taken on a wrong core edge. The arrival check still
compares every arrival with its stored one, so a wrong core phase can raise
arrival errors in this run.
The phases are measured at the first marker edges after the reference grid is
set again, which is within one image of the first side mark. If both are the
wanted ones, the run becomes checked and goes on. If either is wrong, the
supervisor goes to the lost state as it does for a detected reference pause.
The core is held in reset, the output link moves to the oscillator and sends
idle, and both reference PLLs are reset and relock with the restarts of the
relock state. The reference grid is kept through that relock, since the
reference did not go missing, so the phases are checked against it at once,
and the epoch then realigns on the wanted phases from the stored arrivals,
which are those of the last checked run. The
correction costs one relock, with its idle output and lost images.

A checked run does not use the phase results. Its PLLs cannot move while
their locks hold and the reference neither stops nor pauses, and a grid set
again later from a side that moved would give a false result. The power-up run
is never unchecked, because its wanted phases are first learned when the grid
becomes valid in it. A grid that an unchecked run sets from a new origin
unlearns the wanted phases, which are learned again in that run, so the run
becomes checked without a restart. The transmit divider check needs no grid,
since it compares the transmit PLL's own marker with the transmit clock, so
the divider is checked at every switch back whatever the lanes give.

A pause shorter than a monitor window moves the free count of a grid by its
length, so it is detected separately. The monitor's counter top bit changes
every 8 cycles of its clock, and the eth domain sees each change within one
eth cycle. A pause of P stretches one interval to 8 clock cycles plus P.

.. list-table:: Pause detection (eth cycles of 8 ns)
   :header-rows: 1

   * - Clock
     - Interval of the top bit
     - ``PAUSE_CYCLES``
     - Always detected
     - Never detected
   * - reference
     - 32 ns
     - 12
     - 80 ns or longer
     - shorter than 64 ns
   * - ``rx_left_clk``, ``rx_right_clk``
     - 53.3 ns
     - 20
     - 123 ns or longer
     - shorter than 107 ns

A paused clock holds its grid clear until its top bit changes again, so a
clock that stops for good holds it through the whole loss as well. A detected
reference pause in switch back or run also sends the supervisor to the lost
state, as a loss does, because the input dividers of the PLLs count reference
edges and a pause moves their phase even when both locks hold.

Every try lands on the wanted core phase with a probability of 1/8 and on the
wanted transmit phase with 1/5, and the two PLLs restart independently. The
number of tries of a relock is the larger of the two counts, 9.7 on average
(8 + 5 - 1 / (1 - 7/8 x 4/5)). It exceeds 40 with a probability of 0.5 %
(about (7/8)^40 + (4/5)^40). A try costs the PLL reset (1 us), the lock time
and the lock filter (0.51 us). With the lock time of at most 15 ms assumed for
silicon, a relock takes about 145 ms on average and at most 600 ms in 99.5 % of
cases, plus the hold-off of 1 ms. With the testbench's lock time of 2 us a try
takes 3.55 us from one lock to the next, and the top-level testbench allows 40
restarts in each relock. After a reference loss the grid is set at the next
side mark, within one image (1.28 us) of the first lock.

The latency is then the same for every image. With the core phase fixed, every
core edge sits at the same place in every image period (120 core cycles to
320 reference cycles), so each lane's SOI is taken by the same core edge as
before the loss. The stored arrivals are kept through the loss, so the epoch
starts on the same core edge, and every core stage from the release to the
record is a fixed number of core cycles. With the transmit phase and the
divider edge fixed, the transmit edges also sit at the same places (192 to an
image), so the pattern start crosses from the same core edge to the same
transmit edge, and the output bits leave on the same edge-clock edges. On the
wanted divider edge the transmit edges lie 2/3 ns or more from every core edge,
whatever the two phases, so that crossing is never decided by a tie. Each stage
between the pins is then a fixed number of cycles of a clock whose edges lie at
fixed places on the image grid, which is the condition for a constant latency.
The lock after a board reset is checked against the same wanted phases and the
same reference grid, since neither has a reset, so every relock and every board
reset land on the phases of the first run. A relock without a grid gets there
at the correction of its unchecked run. The stored arrivals have no reset
either, so the epoch after a board reset starts on the same core edge as
before it.

The wanted phases are learned rather than fixed in the design. Fixed values
would need a live lane at the first lock after configuration, so the core and
its registers would wait for the receive training (up to 7.4 ms at the
design's dwell). Learned values let the core and its registers start at once.
The first image after configuration still waits for the first training pass of
both sides, because the epoch collects only then (image timing, core epoch).

The check has these limits.

- The wanted phases are those of the first run after configuration, so two
  configurations can differ in latency by up to 17.3 ns. Within one
  configuration the phases are kept.
- A receive divider that restarts on the other edge-clock edge is slipped back
  only when a lane of its side with a stored word offset decides (see the
  receive section's limits of the divider edge check). A side that is checked
  without one keeps the other edge until its next restart. Its lanes' words
  then lie half a receive cycle (10/3 ns) from the earlier run, an arrival
  within 10/3 ns of a core edge is taken one core cycle off (about 31 % of
  placements), so the epoch and the latency can move by one core cycle
  (10.7 ns), and its side marks can lie one reference cycle from the learned
  offset.
- A relock whose grid comes only from a side that has restarted since its last
  check (learned but not confirmed) can land one reference cycle from the
  wanted phase when that side was checked on the other edge as above.
- A lane whose mark has moved by one receive cycle since its offset was last
  checked can set its side's grid one receive cycle off, which that side's
  check in the reference domain then follows as above.
- When the reference grid is set from a new origin (no live side with a
  learned offset), the wanted phases are learned again in that run, so the
  latency can change, since nothing relates the new lanes to the old grid.
- A side grid restart crosses to the reference domain as a toggle. Two
  restarts of one side while the reference is stopped flip it twice, so no
  restart is seen and the side stays confirmed although its divider may have
  moved. The same holds for the origin toggle.
- A lane with stuck position bits marks images that are not at position 0.
  Its offset is learned from its first mark and unlearned at a mark elsewhere,
  and after a side restart it can set the side grid several receive cycles
  off. Marks are not limited to lanes seen right in two patterns.
- A pause of a clock shorter than its entry in the pause detection table can
  pass unseen and moves that clock's grid by its length.
- The markers must stay within 2 ns of their nominal place against the
  reference at the sampling flops, and within 1.25 ns against the transmit
  clock, which the routed delays must show. The receive edges of the side grid
  toggles lie at places against the reference that the board fixes, and they
  must not fall within the synchronizer's setup and hold window. Neither is
  checked yet.
- The margin of 2/3 ns between the transmit edges and the core edges at the
  pattern-start crossing holds for ideal PLL outputs. The insertion delays of
  the two clock trees differ, so the routed delays must show the margin, and
  they are not checked yet.
- The number of tries is not bounded. The relock timeout still catches a PLL
  that does not lock at all.

The PLL model of the testbenches stands in for behaviour that is not known for
the silicon. It assumes that each lock starts the input divider on a reference
edge drawn independently and uniformly from its ``CLKI_DIV`` edges, that every
output divider starts with the feedback divider on that edge and is shifted by
its ``CPHASE`` and ``FPHASE`` as given above, and that the outputs keep running
at their last frequency without a reference until the PLL is reset. The CLKDIVF
model slips its output by one edge-clock cycle at each rising edge of
``ALIGNWD``. These, and the lock time of 15 ms, are assumed figures.

The clock testbench drives the marks of every lane of both sides at their own
skews, with left lane 0 silent throughout, and checks that the wanted phases
are learned. It relocks with the first locks forced onto wrong phases
(``forced_grid_phase`` of the model) and then until the transmit divider has
slipped, and checks that the core and transmit clocks take the places of
power-up after each relock. It then checks that the places of power-up are
kept by the relock after a reference pause of 400 ns, by the relock after the same
pause with both lock inputs forced high through it, by a relock after a left
forwarded clock pause of 500 ns, and by a relock with the left forwarded clock
stopped. Between the last two, a left pause moves every left mark by one
receive cycle, which moves the left side mark by two reference cycles, and the
left offset must be updated rather than unlearned. It also checks that
relocks complete with both forwarded clocks stopped and with both running
while every lane is silent. The pauses are too short for the monitor window of the testbench (1024 eth cycles,
as in the design). Run with the check's results forced right
(``+skip_phase_check``), the relock checks fail, which its script requires.
``make unit-clocks-before`` runs the testbench on the clock network of
``d27b119``, whose check took the marks of left lane 0 alone, and requires the
checks of lost lanes, lost sides and pauses to fail there. The top-level scenarios ``ref_loss`` (five
relocks) and ``board_reset`` were last run with PLL seeds 1, 2 and 3 at
``28512fe``, before the grid was taken from every lane (see the latency section
for the figures).

Clock crossings
---------------

The crossings of the clock network, of the controller and of the readout
builder are listed below. The other crossings of the data path are listed in
their own sections.

.. list-table:: Clock crossings of the clock network
   :header-rows: 1

   * - Signal
     - From
     - To
     - Kind
   * - ``board_reset_n``
     - pin
     - eth
     - ``reset_sync``
   * - PLL LOCK outputs (3)
     - PLLs
     - eth
     - ``sync_level``, then the lock filter
   * - monitor counter top bits (4)
     - reference, ``rx_left_clk``, ``rx_right_clk``, ``rgmii_rx_clk``
     - eth
     - ``sync_level``, then an edge count and the pause detection; the counters are slower than a quarter of the eth clock
   * - ``eth_reset`` to the monitor counters
     - eth
     - each monitored clock
     - ``reset_sync``
   * - domain hold registers (5)
     - eth
     - core, ``rx_left``, ``rx_right``, tx, ``rgmii_rx``
     - ``reset_sync``: asserted at once, released on the domain clock
   * - transmit idle request
     - eth
     - tx
     - ``sync_level`` with reset value 1
   * - ``unchecked_run``
     - eth
     - core
     - ``sync_level`` with reset value 1 in the top level; a level that only blocks the writes of stored arrivals and the epoch moves, so a change taken one core cycle late moves nothing but the first or last blocked write
   * - ECLKSYNCB STOP (3)
     - eth
     - edge clocks
     - the ECLKSYNCB synchronizes STOP itself; STOP is held for 8 eth cycles around every other change
   * - CLKDIVF, IDDRX2F and ODDRX2F resets (3)
     - eth
     - edge and divided clocks
     - asynchronous reset, applied and released only while the edge clock is stopped
   * - bridge select
     - eth
     - transmit edge clock
     - changed only while the transmit ECLKSYNCB is stopped
   * - PLL resets (2)
     - eth
     - reference PLLs
     - asynchronous reset of the PLL
   * - phase markers (2)
     - reference PLLs
     - reference
     - one sampling flop; the rising edge lies 2.0 ns (core) or 2.08 ns (transmit) after a reference edge, so it has about 2 ns on either side
   * - transmit phase marker
     - transmit PLL on the reference
     - tx
     - sampled on the transmit clock with at least 1.25 ns on either side on both divider edges
   * - image marks (32)
     - ``rx_left``, ``rx_right`` (shell)
     - the same side's receive domain
     - none, same domain
   * - grid wrap toggles (2)
     - ``rx_left``, ``rx_right``
     - reference
     - two-flop synchronizer without a reset, then an edge detect; a toggle every 192 receive cycles, and none within three receive cycles after a restart toggle
   * - grid restart and origin toggles (4)
     - ``rx_left``, ``rx_right``
     - reference
     - two-flop synchronizer without a reset, then an edge detect; two settings of a side grid lie at least seven receive cycles apart, the path from a lane mark through a far check to the next setting
   * - side grid valid (2)
     - ``rx_left``, ``rx_right``
     - reference and eth
     - two-flop synchronizer without a reset into the reference, ``sync_level`` into eth; a level that only qualifies the side state and the relock, while the restart toggles carry the events
   * - reference grid clear
     - eth
     - reference
     - ``reset_sync``: asserted at once, released on the reference
   * - side grid clears (2)
     - eth
     - ``rx_left``, ``rx_right``
     - ``reset_sync``: asserted at once, released on the receive clock
   * - learn request
     - eth
     - reference
     - ``sync_level``, reset by the grid clear
   * - phase and divider results (7)
     - reference, tx
     - eth
     - ``sync_level``; read only after a lock has counted for ``LOCK_FILTER_CYCLES``, or after a step of the edge clock start, so each bit is stable when used, except in an unchecked run, where the wrong bits and the measured-right bit are each used alone and each rises only once the grid is valid, so a bit taken one eth cycle late only delays the decision
   * - ``ALIGNWD`` (3)
     - eth
     - transmit and receive edge clocks
     - level held for one step of ``STEP_CYCLES``; the CLKDIVF slips once on its rising edge, taken on its own edge clock
   * - receive slip requests (2)
     - ``rx_left``, ``rx_right``
     - eth
     - ``sync_level`` in the side's edge clock control; a level held until the side sees the slip done
   * - receive slips done (2)
     - eth
     - ``rx_left``, ``rx_right``
     - ``sync_level`` in the side's training engine, reset by the receive reset; a level held until the request has fallen
   * - readout committed count, 2 bits
     - core
     - eth
     - Gray code through ``sync_level``
   * - readout released count, 2 bits
     - eth
     - core
     - Gray code through ``sync_level``
   * - readout buffer words (DP16KD), array count and destination of each slot (4 + 96 bits)
     - core
     - eth
     - read only while the committed count that covers them has crossed and the released count has not yet crossed back
   * - ``eth_reset`` to the readout builder
     - eth
     - core
     - ``reset_sync``, resets both readout counts on the core side
   * - ``eth_reset`` to the register settings
     - eth
     - core, tx
     - ``reset_sync`` in each domain (see the shell core path)

The status outputs (``clock_present``, ``clock_counts``, ``pll_locked``,
``tx_on_oscillator`` and ``reference_lost``) are eth-domain registers for the
register bus and the LEDs.

Routed delay of the crossings
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every crossing of this specification, synchronizer inputs included, is held to
the bound that the receive section sets for Gray-coded buses and held data, one
period of the receiving clock. nextpnr has no max-delay constraint and ignores
false paths, so the LPF cannot state the bound. The flow checks it on the routed
timing report instead (``reports.py crossings``, run by ``make pnr`` and by
every release run).

nextpnr's report gives the worst path of each pair of launching and capturing
clocks, and the check compares the routed delay of that path (clock to output,
logic, routing and setup) with the bound of the pair. A path launched by an
input pin or by another unclocked cell counts as a crossing into its capturing
clock. The bound is the period of the capturing clock. A pair whose every
signal is a level that holds for longer can have a longer bound, which
``constraints/crossings.csv`` gives with its reason from the tables above. It
lists one pair, the reference into eth, whose bits are the top bit of the
reference monitor's counter and the phase results. The check prints a table of
every pair and fails when a pair exceeds its bound, when the report lists no
path between two clocks, or when a capturing clock has no period in the clock
table.

The check has these limits.

- nextpnr gives the global clock nets no delay, so the skew between the two
  clock trees is not in the figures.
- nextpnr does not time the ports of the PLLs, so the phase markers and the
  PLL LOCK outputs are not checked, and neither are the crossings into the edge
  clocks (``ALIGNWD``, STOP and the gearing resets).
- Paths that end at an output pin have no receiving clock. They are listed and
  not judged.

Controller parameters
---------------------

.. list-table:: ``clock_network`` and ``clock_reset`` parameters
   :header-rows: 1

   * - Parameter
     - Default
     - Meaning
   * - ``WINDOW_BITS``
     - 10
     - monitor window of 2^``WINDOW_BITS`` eth cycles
   * - ``STEP_CYCLES``
     - 8
     - eth cycles per step of the edge clock start
   * - ``LOCK_FILTER_CYCLES``
     - 64
     - eth cycles of continuous lock before a lock counts
   * - ``PLL_RESET_CYCLES``
     - 125
     - eth cycles of PLL reset once the reference is back
   * - ``LOCK_HOLDOFF_CYCLES``
     - 125000
     - eth cycles of continuous good reference before the switch back
   * - ``RELOCK_TIMEOUT_CYCLES``
     - 2500000
     - eth cycles of relock before the reference PLLs are reset again
   * - ``NEW_ORIGIN_CYCLES``
     - 1152000
     - receive cycles of marks from unlearned lanes alone before a side grid takes a new origin

The clock testbench (``tb/unit/clocks``) runs with the design's window of 1024
eth cycles, steps of 4, a lock filter of 16, a PLL reset of 16, a hold-off of
200, a relock timeout of 20000 and a new origin after 2880 receive cycles
(three patterns), and the PLL model locks in 2 us. Each lane
marks a position-0 image every 6.4 us on its side's forwarded clock, at a skew
of its own between 0 and 11 forwarded clock cycles.

Ports
-----

.. list-table:: ``clock_network`` ports
   :header-rows: 1

   * - Port
     - Direction
     - Domain
     - Meaning
   * - ``ref_clk``, ``osc_clk``, ``rx_left_fwd_clk``, ``rx_right_fwd_clk``, ``rgmii_rxc``
     - in
     - pins
     - clock pins
   * - ``board_reset_n``
     - in
     - pin
     - board reset, active low
   * - ``reset_request[4:0]``
     - in
     - eth
     - hold core, ``rx_left``, ``rx_right``, tx, ``rgmii_rx`` in reset while set
   * - ``image_marks[31:0]``
     - in
     - ``rx_left`` (bits 0 to 15), ``rx_right`` (bits 16 to 31)
     - one-cycle pulse at each position-0 SOI of each lane
   * - ``rx_slip_request[1:0]``
     - in
     - ``rx_left`` (bit 0), ``rx_right`` (bit 1)
     - slip that side's receive divider by one edge-clock cycle, a level held until ``rx_slip_done``
   * - ``core_clk``, ``rx_left_clk``, ``rx_right_clk``, ``tx_clk``, ``eth_clk``, ``rgmii_rx_clk``
     - out
     -
     - global clocks
   * - ``rx_left_eclk``, ``rx_right_eclk``, ``tx_eclk``
     - out
     -
     - edge clocks for the I/O registers
   * - ``eth_reset``, ``core_reset``, ``rx_left_reset``, ``rx_right_reset``, ``tx_reset``, ``rgmii_rx_reset``
     - out
     - own domain
     - domain resets, active high
   * - ``rx_left_gear_reset``, ``rx_right_gear_reset``, ``tx_gear_reset``
     - out
     - eth
     - resets of the IDDRX2F and ODDRX2F cells, equal to their divider's reset
   * - ``rx_slip_done[1:0]``
     - out
     - eth
     - the requested slip has been made, held until the request falls
   * - ``tx_idle``
     - out
     - tx
     - the output link must send idle words only
   * - ``clock_present[3:0]``
     - out
     - eth
     - RGMII receive, right, left and reference clocks present (bit 3 to bit 0)
   * - ``clock_counts[3:0]``
     - out
     - eth
     - last window count of each monitor, in the order of ``clock_present``
   * - ``pll_locked[2:0]``
     - out
     - eth
     - oscillator PLL, transmit reference PLL and core PLL locks after the filter (bit 2 to bit 0)
   * - ``tx_on_oscillator``
     - out
     - eth
     - the bridge selects the oscillator PLL
   * - ``reference_lost``
     - out
     - eth
     - the supervisor is not in run, so the core is held and the link sends idle
