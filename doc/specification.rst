===========================
Southport-FSA specification
===========================

Southport-FSA is the fabric spray and reorder adapter of a switch line card. The card
carries 3.2 Tb/s through eight such adapters, so each adapter carries 400 Gb/s. The block is
built in ASAP7 and runs at 1.0625 GHz, a period of 941 ps.

Frames cross the four switch planes whole, not as cells. On the way into the fabric the spray
engine assigns each frame descriptor from the traffic manager to a plane and stamps it with a
sequence number for its destination card. On the way out each plane's link fills one bank,
and the reorder engine returns the frames to the traffic manager in sequence order for each of
the 64 source cards, one 512-bit beat per cycle.

::

         tm_dsc_*  tm_spr_*  tm_backlogN                      tm_eg_*
             |         ^         |                               ^
             v         |         v                               |
       +------------------------------+                 +-----------------+
       | spray engine, flowlet table, |                 |  egress merge   |
       | configuration, timebase      |                 |  order queue    |
       +------------------------------+                 +-----------------+
                                                           ^    ^    ^   ^ ord_*
                                                           |    |    |   |
       +--------------------------------------------------------------+  |
       | reorder engine                                        ord_* -+--+
       +--------------------------------------------------------------+
             ^ arrivals         | release and drop         ^ rd_ (each bank)
             |                  v                          |
       +-----------+  +-----------+  +-----------+  +-----------+
       |  bank 0   |  |  bank 1   |  |  bank 2   |  |  bank 3   |
       +-----------+  +-----------+  +-----------+  +-----------+
             ^              ^              ^              ^
           pl0_*          pl1_*          pl2_*          pl3_*

Ports, protocols, registers and the exact spray and reorder rules are given in the interface
specification.


Data flow
=========

Spray engine
------------

A frame descriptor carries a flow hash, a destination card, a length of 64 to 9,216 bytes and
an opaque tag. One descriptor can be accepted per cycle. The low 9 bits of the hash select one
of 512 flowlets. The flowlet table is one 128 x 64 register file with four 16-bit entries in
each row (valid, plane, and the time of the flowlet's last frame in timebase ticks). Entries are
written with the bit mask. Because the register file returns old data when a row is read and
written at one edge, the row of one descriptor is bypassed to the next descriptor that reads it.

A flowlet keeps its plane while its frames follow each other within the programmed gap and its
plane stays enabled. Otherwise it moves to the enabled plane of least cost, where the cost is
the plane's byte count plus its backlog from ``tm_backlogN`` scaled by a programmed shift. The
chosen plane's count then grows by the frame length. Bytes are counted rather than frames,
because only a balance in bytes lets all planes run at full throughput when frame lengths vary
(*Design and Implementation of High-Speed Traffic Balancing Based on Parallel Processing*,
Chapter 2). The backlog term is the feedback of the balancing algorithm with feedback in the same
thesis (Chapter 3).

Only the differences between the counts matter. The choice is a loop of one cycle that compares
each count plus a registered backlog term and adds a precomputed count plus length. Outside the
loop, the least count among the enabled planes is subtracted from all four counts, and a disabled
plane's count is held at that least value. These steps do not change any choice, and they keep a
re-enabled plane from drawing all moving flowlets.

Each destination card has a 14-bit sequence counter. After a core reset the counters start at
0, and the frames numbered below 32 in that first pass carry the restart flag. The bound is
the largest legal window, so that a receiver can recognize the new numbering even when the first
frames overtake one another. The result (plane, sequence number, restart flag and tag) is
returned on ``tm_spr_*`` in descriptor order.

Banks
-----

Each plane link delivers one 128-bit beat per cycle, with the source card, sequence number,
length and restart flag beside the first beat. A bank stores 16 KB as 128 pages of 128 bytes.
A page is two 512-bit rows, so a row address is the page number and one row bit. A frame always
starts on a new page. Four beats are assembled into a row, each of its eight 64-bit lanes is
encoded with a (72,64) SEC-DED code, and the row is written at one address to the four data
macros and the check macro.

The free map is a 128-bit vector. It allocates one page and takes back one page in the same
cycle. A link table of 128 entries of 7 bits chains the pages of a frame. When the frame's last
row is written, the bank sends an arrival descriptor (source, sequence number, first page,
length and restart flag) to the reorder engine. The link is flow-controlled by page credits on
``plN_credit``. The sender takes one credit for each page that a frame will occupy before it
sends the frame's first beat, and the bank returns one credit for each page that it frees.

The macros are single-ported, so a row write and a row read cannot share a cycle. The assembly
register is double-buffered. A finished row waits for a cycle with no read and takes the macros
at the latest in the last cycle before the next beat needs its buffer. That is one cycle after
the row is finished for a frame of 4n+1 beats, and up to four cycles otherwise.

Release commands wait in a queue of 16 and are taken strictly in order. The read sequencer
follows the link table, reads the frame's rows, corrects them and pushes them into a read FIFO
of at least 8 rows. Each page returns to the free map after its last row is read. A drop
command walks the frame's pages and returns them without reading them. Because a bank reads its
released frames ahead of the merge, the egress can send one beat per cycle while its frames come
from several banks.

Reorder engine
--------------

The reorder engine holds, for each source, the next expected sequence number, a valid vector of
WINDOW bits, a restart state, an overrun state with the newest overrun number, and a timer. Slot
entries of 32 bits (bank, first page and length) are stored two to a row in WINDOW/4 register
files, with slot k of a source in register file k mod (WINDOW/4).

Arrivals from the four banks wait in small queues and are taken one per cycle. Each arrival is
classified by its distance from the expected number of its source. A frame inside the window is
stored and its valid bit set. Duplicates, overruns and late frames are dropped. Each cycle the
release arbiter picks one source, round robin, among those whose head slot is valid and whose
frame's bank has a release credit and an order credit. It reads the slot, clears its valid bit
and advances the expected number. The same source can be picked on consecutive cycles. The
release command goes to the frame's bank, and an order entry goes to the egress merge in the
same cycle. A dropped frame goes to its bank as a drop command.

Egress merge
------------

The merge keeps an order queue of 64 frames and pops the read FIFO of the bank at its head, one
row per cycle, against a count of the rows that the bank has promised. A frame from a different
bank can follow with no idle cycle when its rows are there. The merge is a tree of two registered
levels (banks 0 and 1, banks 2 and 3, then the final choice) and ends in an output register with
buffering for the beats in flight when ``tm_eg_ready`` falls. A beat whose row held an
uncorrectable ECC error is marked with ``tm_eg_err``.

Configuration
-------------

Configuration packets are descriptors of kind write or read on ``tm_dsc_*``, with a register
address and data. The top decodes them, answers the registers that it holds, and reaches the bank
and reorder registers over each partition's ``cfg_*`` bus. The result of each packet, with any
read data, returns on ``tm_spr_*`` in descriptor order. A configuration packet waits for the
results of all earlier descriptors, and no later descriptor is accepted before its result has
left. A write has therefore taken effect for all later descriptors. The registers cover plane
enables, the flowlet gap, the backlog weight, the reorder timeout, ECC error injection, the
interrupt status and mask, and counters for drops, skips, restarts and ECC errors. ``tm_irq`` is
a level interrupt.


Special cases
=============

Restart after a sender reset
----------------------------

The first arrival of a source with the restart flag set, while that source is not already
restarting, drops the frames that the source holds, sets the expected number to 0 and is then
classified against it. The source stays restarting until its expected number reaches 32, so the
later flagged frames of the same restart are stored normally and can arrive in any order. If
the first flagged frames are lost, the missing numbers are skipped by the timeout.

A second sender reset before the receiver's expected number reaches 32 is not recognized as a
restart. Frames of the new numbering below the expected number are then dropped as late, and the
rest are taken as a continuation. In the other direction, a flagged frame that arrives after its
number has been skipped, once the restart has ended, starts a new restart and drops the frames
held. It can occur only after a skip, as in the full-banks case below. Both are limits of the
specification.

After a core reset of the receiver, the first arrival of each source sets the expected number to
its sequence number. A frame of that source numbered below it that arrives afterwards is
dropped as late. This loss is a limit of the specification.

Timeouts and skips
------------------

A source's timer counts ticks while its head slot is empty and the source either holds a later
frame or has seen an overrun since its last release. In any other state the timer is 0. When the
timer reaches the programmed timeout (``REORDER_TIMEOUT``), the expected number moves to the
oldest held frame, each number passed over is counted as skipped, and the timer restarts. A run
of missing numbers therefore costs one timeout, not one timeout each. With no frame held, the
expected number moves to the newest overrun number less WINDOW - 1, so that the newest overrun
number falls inside the window.

The timeout must be longer than the largest spread in delivery time between planes for one
source, or frames still in flight are skipped and then dropped as late. A 9,216-byte frame takes
576 cycles (542 ns) on its link, so a short frame of the same source on another plane can arrive
that much earlier even with idle planes. The reset value of the timeout, 8.2 us, covers about
fifteen such frames queued ahead of it.

Overruns
--------

A frame whose distance from the expected number is at least WINDOW and less than 8,192 is an
overrun. It is dropped and counted, and its number is kept when it is the newest seen. An overrun
also starts the timer, so a source whose window has been overrun by a burst resumes delivery
within one timeout after its head frame is lost or delivered, rather than waiting for its
numbers to wrap.

Back-pressure from the traffic manager
--------------------------------------

While the egress output holds a beat that ``tm_eg_ready`` has not taken, the reorder timers do
not advance. Back-pressure from the traffic manager therefore never causes a skip, however long
it lasts. Frames wait in the banks, and the links stop on their page credits when the banks are
full. No frame is dropped for lack of pages.

Window full under a held egress
-------------------------------

A source holds at most WINDOW frames in its window, in order or not. While the egress is held,
in-order frames still leave the window into the release queues and the order queue, up to 16
frames for each bank. Once those are used, a source whose window is full has its further frames
dropped as overruns, even when the banks have free pages. The order queue places of a bank are
shared by all sources. The specification's limit is that a source loses no frame while fewer
than WINDOW of its frames wait in its window, and that a single active source loses no frame
while fewer than 16 + WINDOW of its frames (32 at WINDOW 16) wait for a held egress. Both assume
that the frames find free pages. Frames that wait for page credits on a link are not counted and
are not dropped.

Full banks
----------

When all banks are full of held frames that wait for frames still queued behind the links'
credits, nothing can be released. For example, with 9,216-byte frames (72 of 128 pages), plane 0
delivers A1 then B0 and plane 1 delivers B1 then A0. A1 and B1 are held, neither bank has room
for a second frame, and the wait is circular. The timeout breaks it by skipping a missing number.
The frame that was waited for arrives later and is dropped as late. The egress resumes within
one timeout, and the loss of that frame is a limit of the specification. Ticks fall back to the
core clock when the timebase stops, so the timeout breaks the wait even without ``ts_clk``.

Long frame from one bank
------------------------

A bank has 512 bits of macro bandwidth per cycle, and its link takes 128 of them at full rate.
A bank whose link streams at full rate can therefore read at most 3 rows in 4 cycles. Frames
from several banks, or a bank with an idle link, reach one beat per cycle. A long frame from one
bank whose link streams can see one idle egress cycle in four once the bank's read-ahead is used
up. This is a limit of the specification.

ECC errors
----------

A single-bit error in a lane is corrected on read and counted. A double-bit error is counted,
and the beat that holds the row is marked with ``tm_eg_err``. The frame is delivered with its
length and position unchanged. Rows of dropped frames are not read and report no error.

Disabled planes
---------------

A flowlet on a disabled plane moves at its next frame, whatever its age. While at least one
plane is enabled, no frame is sprayed to a plane after the write that disables it has taken
effect. With no plane enabled, frames go to plane 0.

Resets
------

``rst_n`` is the core reset. It clears the whole state of the block: counts, sequence counters,
flowlet table, free maps, link tables, queues, windows, counters and registers. Frames held at
the time are lost. While the core is in reset, no port accepts a transfer and no output offers
one. After the reset the flowlet table is cleared, the banks return their 128 credits one per
cycle, and all sources of the reorder engine are unsynchronized.

``ts_rst_n`` resets the timebase domain alone. The ticks then come from the core clock, and
timers and flowlet ages keep running. Only the accuracy of time changes. The first cycle after
each reset is specified in the interface specification.

After a scan shift the state of the block is undefined, and a core reset must follow before
traffic.


Levels and units
================

.. list-table::
   :header-rows: 1
   :widths: 14 16 50 10 20

   * - Level
     - Instance
     - Units
     - Cells
     - Macros
   * - ``fsa_top``
     - top
     - spray engine, egress merge, configuration decode, timebase crossing, reset synchronizers
     - 13,000
     - 1 fakeregfile_128x64
   * - ``fsa_bank``
     - ``u_bank0`` to ``u_bank3``
     - link receiver, page allocation, row assembly, ECC encode, read sequencer, ECC decode,
       read FIFO
     - 21,000 each
     - 4 fakeram_256x128, 1 fakeram_256x64
   * - ``fsa_reorder``
     - ``u_reorder``
     - arrival intake, window store, head tracking and timeout, release arbiter, drop path
     - 20,000
     - WINDOW/4 fakeregfile_128x64

Cell counts are estimates. The design holds 117,000 cells and 25 macros at WINDOW 16. Each
macro, clock gate (ICGx1_ASAP7_75t_R) and synchronizer is placed behind a wrapper module in
``rtl/common``. WINDOW is a constant of the package ``fsa_pkg`` and is not overridden by any module.


Memories
========

.. list-table::
   :header-rows: 1
   :widths: 20 8 44 16

   * - Macro
     - Count
     - Use and organization
     - Size (um)
   * - fakeram_256x128
     - 16
     - bank data, four per bank, macro i holding row bits [128i+127:128i]
     - 16.72 x 84.00
   * - fakeram_256x64
     - 4
     - bank check bits, one per bank, lane l at bits [8l+7:8l]
     - 16.72 x 42.00
   * - fakeregfile_128x64
     - WINDOW/4
     - reorder slots, two 32-bit entries a row
     - 8.36 x 33.60
   * - fakeregfile_128x64
     - 1
     - flowlet table, four 16-bit entries a row
     - 8.36 x 33.60

The 64 sources hold 64 x WINDOW slot entries, which fill WINDOW/4 register files of 256 entries
each. Each register file therefore uses its 128 rows at each legal window, and only the count
of register files follows WINDOW.

The kit's Liberty for these macros has a typical view only, so their timing carries a 10% derate
and the figures that rest on it are estimates. The kit's simulation model of
fakeregfile_128x64 has the wrong ports, and the project's model in ``sim/`` replaces it.


Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1
   :widths: 12 14 30 44

   * - Clock
     - Source
     - Period
     - Domain
   * - ``clk``
     - port ``clk``
     - 941 ps
     - all levels
   * - ``ts_clk``
     - port ``ts_clk``
     - 8 ns, asynchronous to ``clk``
     - timebase, top only

The timebase domain holds a reset synchronizer and a flop that toggles on each rising edge of
``ts_clk``. The toggle crosses into ``clk`` through a two-stage synchronizer, and each of its
edges gives a one-cycle tick, one every 8 ns. The spray engine and the reorder engine count these
ticks. When no timebase edge has been seen for 16 core cycles, ticks come from the core clock
instead, 2 in every 17 cycles, until timebase edges return. The fallback ticks are 8 and 9 cycles
apart in turn, 8.0 ns on average at 1.0625 GHz, so the time base loses at most about one tick at
each change of source.

``rst_n`` is asserted asynchronously and released through a synchronizer at the top. The top's
logic takes it from one further register, and each partition takes it through one register of
the top and then its input register, as a synchronous reset. All flops but the synchronizers are
therefore plain flops with a scan twin, since ASAP7 has no scan flop with an asynchronous reset.
``ts_rst_n`` is asserted asynchronously and released through a synchronizer in ``ts_clk``.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Mode
     - Clocks
     - Case analysis
   * - ``func``
     - ``clk`` at 941 ps, ``ts_clk`` at 8 ns
     - ``scan_en`` = 0
   * - ``shift``
     - ``clk`` and ``ts_clk`` at 10 ns
     - ``scan_en`` = 1

All flops but the first stage of each synchronizer are on scan chains. Chains stay within one
level and one clock domain. The top has seven chains: its ``clk`` domain, its ``ts_clk`` domain,
one for each bank and one for the reorder partition.

Setup is checked at the slow corner (SS, 0.63 V, 100 C) and hold at the slow and fast corners,
each with 5% on-chip variation. The two revisions differ only in their hold uncertainty and
transition limit.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Target
     - A0
     - B0
   * - setup uncertainty
     - 28 ps
     - 28 ps
   * - hold uncertainty
     - 5 ps
     - 10 ps
   * - max transition
     - 160 ps
     - 120 ps
   * - SLVT cells
     - at most 25%
     - at most 25%
   * - hold buffers
     - under 10% of cell area
     - under 10% of cell area

B0 is reached by a timing ECO on the routed A0 databases. Clock tree topology, macros, outlines
and pins stay as in A0. New cells stay under 3% and moved cells under 5% of the instances at
each level.


Floorplan
=========

The four banks are placed in a row along the south edge, ``u_bank0`` in the west, with channels
of at most 10 um between them. Each bank takes its link on its south edge and sends its read bus
from its north edge, with the bits in order across its width. Directly above the banks lies the
merge band, a placement region of the top that spans the die and holds the merge tree.
``u_reorder`` is placed above the band on the west. The east part above the band holds the spray
engine with its flowlet table, the configuration decode, the timebase logic and the egress output
register, under the ``tm_*`` pins on the north edge. Scan pins are on the west edge of each
level.

Bank
----

The bank's macros stand in two columns on its west and east sides, with their pins facing a
central datapath column. The west column is mirrored. Write data rises from the link on the south
edge, and read data rises to the north edge. One column holds two fakeram_256x128 and the other
holds two fakeram_256x128 and the fakeram_256x64, so the taller column is 84 + 84 + 42 = 210 um,
and the bank is 215 um tall with its margins.

At an average cell of 0.16 um2 the bank's 21,000 cells take 3,360 um2, and its macros take
6,320 um2. At 56% utilization that needs a core of 17,300 um2, 80 um wide at 215 um. The first
outline is 85 x 215 um, which holds two macro columns of 16.7 um, their halos and a central
column of about 40 um. At 56% it leaves room for about 24,000 cells. The width is fixed at RTL
freeze from the synthesized area, and the height stays at 215 um because the macro column sets
it.

Reorder partition
-----------------

The reorder partition's 20,000 cells take 3,200 um2 and its four register files 1,120 um2, so
at 56% it needs 7,700 um2. The register files are 33.6 um tall, and the partition is about
200 x 40 um.

Merge band
----------

The band is a region of the top that holds logic, not a channel between partitions, so the
10 um limit does not apply to it. The first merge level for banks 0 and 1 sits at the east end
of bank 1, the one for banks 2 and 3 at the east end of bank 3, and the final level at the
east. Above banks 0 and 1, bank 0's read bus of about 520 wires turns east.

The horizontal layers give 25.9 tracks per um on M2 (seven tracks in each 270 nm row), 20.8 on M4
and 15.6 on M6. M2 is taken by cell pins and rails in a placed region, so long wires run on M4
and M6, which give 36.5 tracks per um. A 10 um channel thus offers about 365 long tracks, and
about 450 with a share of M2, too few for 520 wires. The 520 wires fill 14.3 um of M4 and M6 at
full use. At 60% routing use, which leaves room for the merge's local wiring and the M6 straps,
the band is 24 um, and 25 to 30 um is planned.

Die
---

The die is about 365 x 290 um. Its width is four banks of 85 um and three channels of about
8 um. Its height is the bank (215 um), the band (28 um), the row of the reorder partition and
the east logic (40 um) and about 7 um of core margin. The top's own logic (13,000 cells and the
flowlet table) needs about 4,200 um2 at 56%, against 6,200 um2 east of the reorder partition and
10,200 um2 of band. The top is thus sized by its wires rather than its cells, and the die as a
whole is at about 43% utilization. The trial placement replaces these figures, and the outlines
are fixed at RTL freeze.

Each partition routes signals on M1 to M6 and the top on M1 to M7. Each level has a separate
clock tree, and the top balances its tree to the partitions' insertion delay as their timing
views give it.


Power grid and IR drop
======================

Each partition has M1 and M2 rails, M5 and M6 straps and a ring around each macro column, and
its supply pins are on M6. The top places M7 straps over the whole die, which join the
partitions' M6 pins and the grid of the top.

The static IR drop must stay under 3% on each rail. The drops of the levels add along the path
from the top's straps to a cell in a partition, so the limit is shared as 1.0% inside each
partition and 1.9% at the top, which leaves 0.1% of margin. The analysis takes 4 mW for each
fakeram_256x128 and 2 mW for each other macro, which is 18 mW of macro power in each bank, 8 mW
in the reorder partition at WINDOW 16 and 2 mW at the top.


Latency budget
==============

The latency of an in-order frame with no other traffic is at most 24 cycles, from the cycle in
which its last beat is on its plane link to the cycle in which its first beat is on ``tm_eg_*``.
Each partition input goes to a register and each output comes from one, so each crossing at
the top is one cycle. The steps below count clock edges, from the edge that captures the last
link beat (edge 1).

.. list-table::
   :header-rows: 1
   :widths: 70 10 20

   * - Step
     - Edges
     - Ends at edge
   * - link pins to the bank's input register
     - 1
     - 1
   * - bank, input register to arrival at its pins, last row written with it
     - 3
     - 4
   * - crossing to the reorder input register
     - 1
     - 5
   * - reorder, intake to release command and order entry at its pins
     - 6
     - 11
   * - crossing to the bank input register
     - 1
     - 12
   * - bank, release command to ``rd_avail`` at its pins, first row read issued
     - 2
     - 14
   * - crossing to the top and pop register
     - 2
     - 16
   * - crossing to the bank and row in its ``rd_`` output register
     - 2
     - 18
   * - merge capture, first level, final level and output register
     - 4
     - 22

The first beat is on ``tm_eg_*`` in the cycle after edge 22, a latency of 22 cycles. Each unit
must meet its line. The spare of 2 cycles belongs to no unit.


Bandwidth budget
================

The egress carries one 512-bit beat per cycle, 544 Gb/s at 1.0625 GHz. That is 36% above the
adapter's 400 Gb/s, and it covers the padding of frames to whole 64-byte beats. The four links
carry 4 x 128 bits per cycle, the same 544 Gb/s. With the 20 bytes of preamble and gap that each
frame takes on the card's ports, 400 Gb/s of 64-byte frames is 595 million frames per second, and
one descriptor per cycle covers it with 79% to spare.

Frames of 65 to 74 bytes are the exception. They take two beats each, so a sustained stream of
them at 400 Gb/s needs up to 1.11 beats per cycle. The egress then holds the excess back through
the banks and the link credits. This is a limit of the specification.

A bank's five macros move one 512-bit row per cycle. A bank whose frames alone feed the egress
while its link streams needs 512 bits per cycle for reads and 128 for writes, 640 in all, so it
reads 3 rows in 4 cycles. When the frames come from all four banks, each bank reads 128 bits per
cycle on average and writes 128, well inside its 512.

The read FIFO depth follows from the pop loop. An entry is reserved when its row is promised by
``rd_avail`` at edge A, and the row can be popped from A+2 on and leaves the FIFO at A+4 at the
earliest. Four entries are the least that keep one row per cycle flowing from a bank whose link
is idle, and a fifth covers the bank's registered count of free entries. The other three of the
eight rows are read-ahead, which carries a bank over the cycles that its link writes take.

The merge pops one row and sends one beat per cycle, with no idle cycle between frames when the
rows are there. The workload mix of 64-, 576- and 1,518-byte frames in the ratio 7:4:1 takes
22.25 link beats and 5.58 egress beats per frame on average, so four links at full rate offer
1.004 egress beats per cycle and keep the egress saturated. The specification's goal is at least
950 egress beats per thousand cycles in that run.


Sizing
======

.. list-table::
   :header-rows: 1
   :widths: 22 16 22 22 18

   * - Level
     - Cells
     - Macro area (um2)
     - Core at 56% (um2)
     - Cell limit
   * - ``fsa_bank``
     - 21,000
     - 6,320
     - 17,300
     - 42,000
   * - ``fsa_reorder``
     - 20,000
     - 1,120
     - 7,700
     - 40,000
   * - ``fsa_top`` own
     - 13,000
     - 280
     - 4,200 and the band
     - 26,000

The cell limit of each level is twice its estimate.

Window choice
-------------

WINDOW takes one of the values 8, 16 and 32. It is set once, from the first synthesis of the
whole design at each of the three values, with only the package constant changed between the
runs. The total is the cells of the top itself, four banks and the reorder partition. The value
whose total lies nearest 117,000 cells is taken, and a tie goes to 16. The count of slot register
files follows WINDOW, and the throughput does not depend on it. A wider window tolerates a wider
spread of delivery between the planes, which depends on the plane selection policy
(*Simulation Study of Ultra-Large-Capacity Switch Fabrics Based on the Benes Topology*,
Chapter 5).

The measured counts of the three runs are filled in here from the first synthesis run.


Protocol models
===============

The sequence and window rules are model-checked in Murphi. The message model covers a sender
that numbers frames for each destination with restart flags, four planes that deliver in order
on each plane but in any interleaving, page credits with a bank of about one and a half maximum
frames, the receiver's window with overruns and timeout skips, and resets at either end, at
WINDOW 2 with 3-bit sequence numbers. The pipeline model covers the reorder pipeline cycle by
cycle, with an arrival meeting a release or a skip of the same source in each relative cycle,
and back-to-back releases of one source. Both check order, no duplicates, no lost pages, no skip
unless a frame was lost or the banks were full, and no deadlock.

What the models leave out is listed here, with their results, once the models are complete.

Results
-------

The models have not been run yet.


References
==========

*Design and Implementation of High-Speed Traffic Balancing Based on Parallel Processing*,
master's thesis in communication and information systems, in Chinese. Chapter 2 sets out why
the planes must be balanced in bytes, and Chapter 3 gives the length-classified balancing
algorithm with feedback.

*Simulation Study of Ultra-Large-Capacity Switch Fabrics Based on the Benes Topology*, master's
thesis in communication and information systems, in Chinese. Chapter 5 shows how the plane
selection policy sets the length of the reorder queues.
