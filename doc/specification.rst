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

A flowlet that is never idle for the gap keeps its plane, so that plane's count can run ahead of
the others without bound. A 24-bit count holds 0.34 ms of a 50 GB/s flowlet. Each choice
therefore marks the enabled planes whose count is 2^24 - 2^17 (16,646,144) or more above the
least enabled count, and a frame sent to a plane that the previous choice marked is not counted.
The marks are registers written at one choice and read at the next, so the test lies outside the
loop. A count can pass the limit by two frames of 9,216 bytes before its mark acts, and the
counts in the loop also carry up to 64,512 bytes of the least that has not been subtracted yet
(7 cycles of growth between a sample and the next subtraction), so the headroom of 2^17 bytes
keeps the 24-bit counts from overflowing. A clamp at the top of the count would not do, because
the counts in the loop are brought back only every fourth cycle. The clamped value would then
depend on the time of the last subtraction, and choices made after the other planes catch up
would differ from the spray rule.

Entry times are 13 bits wide and wrap every 8,192 ticks (65.5 us), so the age of an entry is
only correct while its flowlet has been idle for less than that. A sweep therefore reads the rows
of the table in turn and clears the valid bit of every entry whose age has reached the gap. The
sweep goes down the table pipeline like a descriptor, in a cycle with no descriptor in the intake
stage, and it gives no result. It leaves alone any entry that a descriptor ahead of it in the
pipeline will still write, because that entry is young. A descriptor that reads a row before the
sweep's write lands sees the old entry, whose age is past the gap, and moves as it would after the
clear. A row is due 32 cycles after the previous one. When no free cycle has come by 62 cycles
after it and a frame descriptor is accepted in that 62nd cycle, ``tm_dsc_ready`` is low for one
cycle to make one. A free cycle is one in which the intake stage holds no frame descriptor, so a
configuration packet leaves it free. A 62nd cycle without a frame descriptor accepted is itself
followed by a free cycle, so the sweep takes that one and ``tm_dsc_ready`` stays high. Every row is swept at least once in 64
cycles and the whole table at least once in 8,192 cycles (7.71 us).

The sweep costs a descriptor cycle only when frame descriptors are accepted in every cycle, and
then one cycle in 64 (1.6%). A 400 Gb/s stream of 64-byte frames needs about 0.74 descriptors
per cycle, which leaves many free cycles in every 64.

The largest legal gap follows from the sweep. The timebase gives a tick every 8 ns, or 2 ticks in
17 cycles when it falls back to the core clock, so 8,192 cycles hold at most 964 ticks, and one
more at a change of source. An entry whose age reaches the gap is cleared at an age of at most
the gap plus 965 ticks, and a descriptor that reads the row just before the clear lands sees one
tick more at most. ``FLOWLET_GAP`` is therefore limited to 7,168 ticks (57.3 us), which keeps
every age that is compared below 8,134 ticks and leaves 58 ticks below the wrap. The register
ignores bits [31:13] of a write, and stores a value of 7,169 to 8,191 in bits [12:0] as 7,168. The figures assume the core clock of 941 ps.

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
cycle. A link table of 128 entries of 7 bits chains the pages of a frame, and the link of the
frame's last page points to that page. A forward link is written at the beat that opens the
next page, which is never a frame's first beat, and the last page's own link in the cycle after
the frame's last beat, when the next beat can only start a frame, so the two never share the
table's one write port. When the
frame's last row is written, the bank sends an arrival descriptor (source, sequence number,
first page, length and restart flag) to the reorder engine. The link is flow-controlled by page
credits on ``plN_credit``. The sender takes one credit for each page that a frame will occupy
before it sends the frame's first beat, and the bank returns one credit for each page that it
frees.

The macros are single-ported, so a row write and a row read cannot share a cycle. The assembly
register is double-buffered. A finished row waits for a cycle with no read and takes the macros
at the latest in the last cycle before the next beat needs its buffer. That is one cycle after
the row is finished for a frame of 4n+1 beats, and up to four cycles otherwise.

Release commands wait in a queue of 16 and are taken strictly in order. The read sequencer
follows the link table, reads the frame's rows, corrects them and pushes them into a read FIFO
of 8 rows. Each page returns to the free map after its last row is read. Because a bank reads its
released frames ahead of the merge, the egress can send one beat per cycle while its frames come
from several banks.

Drop commands come on ports of their own and need no credit. A drop marks the frame's first page
in a vector of 128 bits, so the bank takes one in every cycle however many wait, and no page is
the first of two frames at once. A drop walker takes the marked frame with the lowest first page,
follows the link table to the page that points to itself and returns the frame's pages without
reading them, one page in each cycle in which the read sequencer returns none. Drops therefore
never wait behind releases, a held egress cannot stop them, and a long walk holds back no other
drop command.

Reorder engine
--------------

The reorder engine holds, for each source, the next expected sequence number, a valid vector of
WINDOW bits with the bank of each held frame, a stale vector of WINDOW bits, a restart state, an
overrun state with the newest overrun number, a resynchronization bit and a timer. The bank bits let the arbiter check a head
frame's credits before it grants. Slot entries of 32 bits (bank, first page and length) are
stored two to a row in WINDOW/4 register files, with slot k of a source in register file
k mod (WINDOW/4).

The banks have no ready, and together they can deliver an arrival in every cycle, so no work of
the reorder engine may take a cycle from the arrivals. Arrivals from the four banks wait in
queues of 2 behind the input registers of the arrival ports, and the intake register takes
one in every cycle in which one is queued. Two arrivals of one bank are at least 3 cycles apart,
and a frame takes at least four link beats, so any m + 1 arrivals of a bank span at least
4m - 4 cycles. The round robin among the queues takes each at least once in any 4 cycles, so
with nothing to make the intake register wait, 2 entries are enough. Each queue
asserts against a push while it is full. Each arrival is classified in that cycle by its
distance from the expected number of its source. A frame inside the window is stored and its
valid bit set. Duplicates, overruns and late frames are dropped. Each cycle the release arbiter
picks one source, round robin, among those whose head slot is valid and whose frame's bank has a
release credit and an order credit. A release reads the slot, clears its valid bit and advances
the expected number. The same source can be picked on consecutive cycles. The release command
goes to the frame's bank, and an order entry goes to the egress merge in the same cycle.

An arrival is classified in the same cycle as a release of its own source, against the window
as that release leaves it, so one source sending in order is taken at one arrival per cycle. The
release reads its slot a cycle after the grant, at the expected number from before the grant, so
an arrival that moves the expected number in that cycle (a resynchronization) does not move the
release.

The other work of the reorder engine runs beside the intake register:

- Every timed-out source with frames held passes one number in each cycle, without a slot read
  or a command, until its head slot holds a frame. The source of the arrival under
  classification takes its step in the classification, which forms the distance to the number
  after the step beside the plain one, so a source whose own arrivals fill every cycle still
  steps. An arrival of the number that the step would pass over is stored at the head instead,
  and a restart takes no step. A flagged arrival that is not a restart takes the step too, unless
  the step would end the restart span, which keeps the step out of the restart decision.
- A timed-out source with nothing held is skipped in the classification of its next arrival,
  which is classified against the newest overrun number plus 1. A third distance, to that
  number, is formed beside the other two. Whether that skip ends a restart span is known as soon
  as the newest overrun is recorded, since nothing moves the expected number while an overrun is
  kept, so it is stored with that number. The skip is counted before that, beside the intake:
  the sources take turns, one in each cycle, and at its turn a due source that is not yet
  counted and not under classification has its newest overrun and expected numbers selected
  for the count. A counted bit keeps the classification from counting it again. Turns rather
  than the lowest source first give the bound of 64 cycles, since a source that falls due again
  soon after its count would otherwise go ahead of higher ones.
- A restart is classified in one cycle. The frames that it drops are counted then, but their
  entries stay in their slots, which are marked in the source's stale vector. A later frame of
  the source that is stored in a stale slot reads the old entry at the edge that writes the new
  one, which returns the old row, and no grant is made in the cycle of its classification, so
  the read port is free. The slot stops being stale at the end of that classification, so a valid
  slot is never stale. The walk reads the rest, one row of every register file at a time, of the
  lowest source with a stale slot, in cycles that neither a release nor such a read uses, and
  the row's slots stop being stale at the edge of that read. A slot that the walk reads in the
  cycle in which an arrival is classified onto it is the walk's, so no entry is read out twice.
  When releases hold the port, the walk keeps the next cycle's grants back. A restart marks
  every held frame except one in the slot in which the flagged frame is stored, which that
  write reads out. A source restarts at most once in 32 of its numbers, so restarts come at most
  once in 32 arrivals, while the walk clears a restart's slots in two reads and its drops.
- Each bank has a drop queue of 4 in the reorder engine, which sends one drop command in every
  cycle in which it holds one, since a bank takes a drop without a credit. An arrival's drop and
  the read-out under a write enter it at once. The walk sends one drop in each cycle in which
  every drop queue holds at most one, so those drops never wait.

Every slot can be stale at once, so restarts never wait for the walk, whether they come together
or one after another, and nothing else holds an arrival in the intake register. A stale slot
keeps its frame's pages until the walk or a later write of the source reads it. The stale
vectors, the counted bits and the two selections beside them take about 320 um2 of cells, and
they raise the partition's utilization at the floorplan to about 60.6%, above the 56% that sized
its frozen outline.

Egress merge
------------

The merge keeps an order queue of 64 frames and pops the read FIFO of the bank at its head, one
row per cycle, against a count of the rows that the bank has promised. A frame from a different
bank can follow with no idle cycle when its rows are there. The merge is a tree of two registered
levels (banks 0 and 1, banks 2 and 3, then the final choice). The first level captures the read
buses directly, since only one bank of a pair delivers a row in a cycle. The tree ends in an
output register with a buffer of 6 beats for the beats in flight when ``tm_eg_ready`` falls, and
the pops stop on a count of the free places. The output register loads through a plain enable
rather than a clock gate, because its load follows ``tm_eg_ready`` straight from the pin. A beat
whose row held an uncorrectable ECC error is marked with ``tm_eg_err``.

Configuration
-------------

Configuration packets are descriptors of kind write or read on ``tm_dsc_*``, with a register
address and data. The top decodes them, answers the registers that it holds, and reaches the bank
and reorder registers over each partition's ``cfg_*`` bus. The result of each packet, with any
read data, returns on ``tm_spr_*`` in descriptor order. A configuration packet is accepted into
the intake register like a frame and waits there until the results of all earlier descriptors
have left. ``tm_dsc_ready`` comes from a register that does not depend on the kind offered, and
it stays low until the packet's result is issued. A write has therefore taken effect for all
later descriptors. The registers cover plane enables, the flowlet gap, the backlog weight, the
reorder timeout, ECC error injection, the interrupt status and mask, and counters for drops,
skips, restarts and ECC errors. ``tm_irq`` is a level interrupt.


Special cases
=============

Restart after a sender reset
----------------------------

The first arrival of a source with the restart flag set, while that source is not already
restarting, drops the frames that the source holds, sets the expected number to 0 and is then
classified against it. The dropped frames are counted in that cycle, and their pages return to
their banks once the walk or a later write of the source has read their slots. The source then
stays restarting for a span of 32 numbers, counted from
its start in releases and skipped numbers, so the later flagged frames of the same restart are
stored normally and can arrive in any order. After a restart the span ends when the expected
number reaches 32. If the first flagged frames are lost, the missing numbers are skipped by the
timeout.

After a core reset of the receiver, the first arrival of each source sets the expected number to
its sequence number and starts a restart span in the same way. A frame of that source numbered
below it that arrives afterwards is dropped as late, even when it carries the restart flag of the
sender's first pass, rather than being taken as a new restart. This loss is a limit of the
specification.

The restart flag is one bit, so two cases cannot be told apart, and both are limits of the
specification:

- A flagged frame that arrives after the span has ended (one whose number was skipped by a
  timeout, for example) is taken as a new restart. The held frames are dropped, a restart is
  counted and the expected number returns to 0. It can occur only after a skip, as in the
  full-banks case below.
- A sender reset within 32 numbers of the previous restart or synchronization is not
  recognized, and its frames are judged against the old numbering. Those below the expected
  number are dropped as late, and the rest are taken as a continuation.

Timeouts and skips
------------------

A source's timer counts ticks while its head slot is empty and the source either holds a later
frame or has seen an overrun since its last release. In any other state the timer is 0. When the
timer reaches the programmed timeout (``REORDER_TIMEOUT``), the expected number moves to the
oldest held frame, one number per cycle, each number passed over is counted as skipped, and the
timer restarts once the head slot holds a frame. All timed-out sources step in the same cycles,
so each reaches its oldest held frame within WINDOW - 1 cycles of its timeout, whatever the
arrival rate, and a cycle later for each flagged arrival of its own that holds a step back at the
end of a restart span. A run of missing numbers therefore costs one timeout, not one timeout each. A frame
of a number not yet passed over when it arrives is stored and ends the skip. With no frame held,
the expected number moves past the newest overrun number (to that number plus 1) in one step,
and every number passed over is counted. The frames that overran are lost already, so the first
frame that the sender sends after them is the next in order. That skip is counted, and the skip
event raised, within 64 cycles of the timeout, because the sources take turns at the count, one
in each cycle, whatever the arrival rate. The expected number moves in the classification of the source's next frame, so every
frame of the source is judged as if the skip had been taken at the timeout. A source stays due
until then, so a larger timeout written after the timer reached the old one does not undo a
skip that is due.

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

An overrun at a distance of 4,096 or more marks its source for resynchronization. The mark
survives releases and skips and is cleared by a frame stored in the window. While it is set and
the source holds no frame, a late frame with a distance below 12,288 sets the expected number,
as the first arrival after a core reset does, and starts a restart span.
This covers two cases in which no release or skip would bring the expected number back to the
sender's numbering. In the first, the egress is held long enough for a source to send 8,192
numbers past its expected number, so its later frames are late rather than overruns, and the
releases after the hold clear the overrun state that would run the timer. In the second, a frame
numbered far ahead from before a sender reset arrives, and the timeout that follows moves the
expected number past it. A late frame within 4,096 numbers behind the expected number (a
distance of 12,288 or more) is still dropped, because a frame that overtook it may already have
been released. This bound assumes that no frame of a source stays in the planes while its sender
sends 4,096 later numbers.

Back-pressure from the traffic manager
--------------------------------------

While the egress output holds a beat that ``tm_eg_ready`` has not taken, the reorder timers do
not advance. Back-pressure from the traffic manager therefore never causes a skip, however long
it lasts. Frames wait in the banks, and the links stop on their page credits when the banks are
full. No frame is dropped for lack of pages. Drop commands leave through the banks' own drop
queues, so a held egress does not hold back the pages of dropped frames.

Window full under a held egress
-------------------------------

A source holds at most WINDOW frames in its window, in order or not. While the egress is held,
in-order frames still leave the window into the release queues and the order queue, up to 16
frames for each bank. Once those are used, a source whose window is full has its further frames
dropped as overruns, even when the banks have free pages. The order queue places of a bank are
shared by all sources. A frame is an overrun when its number is WINDOW or more past its source's
expected number, however few frames the window holds. Under back-pressure that happens when the
expected frame still waits on one plane's link while later numbers arrive over the others (the
``random`` run with seed 5 drops such a frame at a distance of exactly 8, and the timeout then
skips its number). The specification's limit is that a source loses no frame that arrives fewer
than WINDOW numbers past its expected number, and that a single active source loses no frame
while fewer than 16 + WINDOW of its frames (24 at WINDOW 8) wait for a held egress. Both assume
that the frames find free pages. Frames that wait for page credits on a link are not counted and
are not dropped. A hold long enough for such a source to send 8,192 numbers past its expected
number ends in a resynchronization (see `Overruns`_).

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

A bank's link writes take macro cycles from its reads, so a bank whose link streams at full rate
reads fewer than one row per cycle (see `Bandwidth budget`_). Frames from several banks, or a
bank with an idle link, reach one beat per cycle. A long frame from one bank whose link streams
can see about one idle egress cycle in four once the bank's read-ahead is used up, and more with
short frames on that link. This is a limit of the specification.

ECC errors
----------

A single-bit error in a lane is corrected on read. A double-bit error is not corrected, and the
beat that holds the row is marked with ``tm_eg_err``. Errors are counted once for each row read,
not for each lane. The frame is delivered with its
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
     - 23,806
     - 1 fakeregfile_128x64
   * - ``fsa_bank``
     - ``u_bank0`` to ``u_bank3``
     - link receiver, page allocation, row assembly, ECC encode, read sequencer, drop walker,
       ECC decode, read FIFO
     - 22,142 each
     - 4 fakeram_256x128, 1 fakeram_256x64
   * - ``fsa_reorder``
     - ``u_reorder``
     - arrival intake, window store, head tracking and timeout, release arbiter, drop queues
     - 30,239
     - WINDOW/4 fakeregfile_128x64

Cell counts are from synthesis at WINDOW 8 (see `Sizing`_). The design holds 142,613 cells and
23 macros. Each macro, clock gate (ICGx1_ASAP7_75t_R) and synchronizer is placed behind a wrapper module in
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
     - 2 (WINDOW/4)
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

All flops but the first stage of each synchronizer are on scan chains, except the two stages of
each reset synchronizer, which have an asynchronous reset and no scan flop of that kind exists in
the library. Chains stay within one level and one clock domain. The top has seven chains: its ``clk`` domain, its ``ts_clk`` domain,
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
each level, counted without fill cells. The RTL, the A0 constraints and the A0 scripts do not
change, so make still builds A0. The B0 constraints read A0's and set the two new figures.

A0 is built so that the ECO has room. The A0 flow repairs slew to 112 ps, under B0's 120 ps, on
estimated wires and again on the routed wires in its own ECO. That ECO aims for 12 ps of setup
margin at SS in the partitions and 20 ps at the top, and for 5 ps of hold margin at FF, which
B0's extra 5 ps of hold uncertainty takes. The partitions go first, and their B0 views time the
top's ECO.

The A0 flow holds threshold swaps under the SLVT cap at every level. Each setup repair before
routing (after placement, after the clock tree and on the global routes) first mends what sizes
and buffers can with every threshold kept, and swaps thresholds only on the paths that still
miss, and only while SLVT cells are under 20% of the level's cells. On the routed database a
swap keeps the cell's footprint and every wire, so the A0 ECO swaps thresholds first while SLVT
cells are under 23%, and only sizes and buffers above that. Each stage reports its share. The
B0 ECO counts the share of its final database, whether or not it repaired anything, and stops
above 25%. Left free, the repair swapped thresholds ahead of any other move: it took the reorder
partition to 36.2% SLVT in run 45.


Floorplan
=========

The four banks are placed in a row along the south edge, ``u_bank0`` in the west, with channels
of 8.53 um between them and a strip of 6.48 um below them for the link ports' buffers. Each bank takes its link on its south edge and sends its read bus from its north edge,
with the bits in order across its width. Directly above the banks lies the merge band, a
placement region of the top that spans the die and holds the merge tree. ``u_reorder`` is placed
above the band on the west. The east part above the band holds the spray engine with its flowlet
table, the configuration decode, the timebase logic and the egress output register, under the
``tm_*`` pins on the north edge. Scan pins are on the west edge of each level.

Macros stand on a 2.16 um grid, the least common multiple of the row height and the M4 pitch,
with a halo of 2.16 um. Each partition core has a margin of 2.16 um to its outline, and each
partition is placed at 56% utilization.

Utilization is the area of the synthesized netlist's cells and macros over the core area, with
every flop counted at the size of the scan flop that replaces it. It is taken at the floorplan,
where it sizes each partition's core, and is judged there. Taps and fill are not counted. The
clock tree, repair buffers and hold buffers are added after the floorplan, so the placed and
routed figures are higher. They are reported beside it but not judged, because the outline that
they would move is frozen.

The outlines below are those of the frozen RTL (run 9 of the run records), and they are fixed.
The top's outline follows from the partitions' outlines, the channels and the band.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Level
     - Outline (um)
     - Core (um)
   * - ``fsa_bank``
     - 95.1 x 220.3
     - 90.8 x 216.0
   * - ``fsa_reorder``
     - 202.6 x 54.0
     - 198.2 x 49.7
   * - ``fsa_top``
     - 412.6 x 324.0
     - 408.2 x 319.7

Bank
----

The bank's macros stand in two columns on its west and east sides, with their pins facing a
central datapath column. The west column is mirrored. Write data rises from the link on the south
edge, and read data rises to the north edge. The west column holds two fakeram_256x128, and the
east column holds the other two with the fakeram_256x64 between them, the shortest reach to all
eight lanes. The memories of a column stand at least one macro grid step apart, because the
router cannot reach a pin that lies against the obstruction of the memory below it. The taller
column is then 84 + 84 + 42 um with two gaps, 215.76 um, and it sets the core height of 216.0 um,
with the halos at its ends reaching into the core margin. The core width follows from the synthesized area at 56%.

Reorder partition
-----------------

The reorder partition is a flat outline that fits the room above the banks and west of the east
logic, and its core is never shorter than a slot register file (33.6 um) with its halos. The
register files stand along its north edge, away from the arrival and command pins on the south
edge, with their pins facing the middle of the partition, where the window logic sits.

Merge band
----------

The band is a strip of the top that holds logic, not a channel between partitions, so the limit
of 10 um on channel width does not apply to it. The placer puts the merge's first levels over the
banks whose read buses they capture, and the order queue and the final level in the east part.
Guide regions for these registers were tried and dropped, because a region is closed to every
other cell during global placement, which pushed the merge's own gates out of the band. The
egress buffer sits under the traffic manager's pins.

Bank 0's read bus turns east above bank 1, beside that of bank 1, so one read bus crosses the
width of each bank. The horizontal layers M4 and M6 give 36.5 tracks per um, and half of them are
left to the bus at first. A read bus of 516 wires then needed 28.3 um, a band of 30.24 um, at
which global routing of the top overflowed by up to 20% in the middle of the band. With three
eighths of the tracks left to the bus the band is 38.88 um, and global routing left no edge over
its real capacity.

Die
---

The core width of the top is four banks and three channels. Its height is the port strip, the
bank, the band and the reorder partition. Both are rounded up to the macro grid, and the core
margin is 2.16 um, which gives the trial outline above. The top's own logic is sized by its wires
rather than its cells, and the east part above the band holds it.

Each partition routes signals on M1 to M6 and the top on M1 to M7. Each level has a separate
clock tree. A partition's timing view gives, as the insertion delay of its clock pin, the mean
insertion of its port registers (the first register behind each input and the last before each
output), midway between the early and late arrival. The top balances its tree to that figure,
and then sizes the leaf buffer of each partition's clock pin on the placement estimates. Once
the top is routed, its timing ECO aligns each partition on the extracted wires: it sizes the
leaf, gives a leaf that stays far too late a driver of its own beside the buffer that drove it,
routes and extracts again, and last chooses the threshold voltage of the partition's own clock
buffers, which keeps every wire. The port registers of the banks are aimed 3 ps before the mean
arrival at the top's own registers at the slow corner, and those of the reorder partition 9 ps
after it. The top's own tree is left as it is.

The registers at the two ends of every register-to-register path across a partition's edge must
be clocked within 30 ps of each other at the slow and the fast corner, by flat timing. Paths from
and to the top's ports are held to their budgets instead.


Power grid and IR drop
======================

Each partition has M1 and M2 rails, M5 and M6 straps and a ring around each macro column, and
its supply pins are on M6. The top places M7 straps over the whole die, which join the
partitions' M6 pins and the grid of the top.

The static IR drop must stay under 3% on each rail. The drops of the levels add along the path
from the top's straps to a cell in a partition, so the limit is shared as 1.0% inside each
partition and 1.9% at the top, which leaves 0.1% of margin. The analysis takes 4 mW for each
fakeram_256x128 and 2 mW for each other macro, which is 18 mW of macro power in each bank, 4 mW
in the reorder partition at WINDOW 8 and 2 mW at the top.


Latency budget
==============

The latency of an in-order frame with no other traffic is at most 24 cycles, from the cycle in
which its last beat is on its plane link to the cycle in which its first beat is on ``tm_eg_*``.
Each partition input goes to a register and each output comes from one, so each crossing at
the top is one cycle. The steps below count clock edges of the design as built, from the edge
that captures the last link beat (edge 1).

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
     - 2
     - 3
   * - crossing to the reorder input register
     - 1
     - 4
   * - reorder, intake to release command and order entry at its pins
     - 6
     - 10
   * - crossing to the bank input register
     - 1
     - 11
   * - bank, release command to ``rd_avail`` at its pins, first row read issued
     - 2
     - 13
   * - crossing to the top and pop register
     - 2
     - 15
   * - crossing to the bank and row in its ``rd_`` output register
     - 2
     - 17
   * - merge, first level capturing the read bus, final level and output register
     - 3
     - 20

The first beat is on ``tm_eg_*`` in the cycle after edge 20, a latency of 20 cycles. The
``latency`` run of the testbench measures 20 cycles. Each unit must meet its line, and the spare
of 4 cycles belongs to no unit.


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

A bank's five macros move one 512-bit row per cycle, a read or a write. A bank whose frames
alone feed the egress while its link streams needs 512 bits per cycle for reads and 128 for
writes, 640 in all. It reads about 3 rows in 4 cycles while its link streams frames of 4n beats,
and 3 rows in 5 while the link streams back-to-back 65-byte frames (5 beats and 2 rows each). In
the ``bandwidth`` run a 9,216-byte frame (144 rows) left one bank in 191 cycles while that bank's
link streamed 1,518-byte frames. When the frames come from all four banks, each bank reads 128
bits per cycle on average and writes 128, well inside its 512.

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

Each level was synthesized on its own at the slow corner, with its registers kept by name. The
first estimates are kept for comparison, and the cell limit of each level is twice its estimate.

.. list-table::
   :header-rows: 1
   :widths: 28 24 28 20

   * - Level
     - Estimate
     - Synthesis at WINDOW 8
     - Cell limit
   * - ``fsa_bank``
     - 21,000
     - 22,142
     - 42,000
   * - ``fsa_reorder``
     - 20,000
     - 30,239
     - 40,000
   * - ``fsa_top`` own
     - 13,000
     - 23,806
     - 26,000

Every level is within its cell limit. The estimates are missed at the reorder partition and at
the top. The reorder partition keeps its state for each of the 64 sources (expected number,
valid bits, restart span, newest overrun and timer) in flops, and the top keeps the merge's
order queue of 64 entries and its output buffer in flops. Only the slot entries and the flowlet
table are in register files.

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

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - WINDOW
     - ``fsa_reorder`` cells
     - Total cells
     - Macros
   * - 8
     - 30,239
     - 142,613
     - 23
   * - 16
     - 35,888
     - 148,262
     - 25
   * - 32
     - 48,412
     - 160,786
     - 29

Only the reorder partition changes with WINDOW. WINDOW 8 comes nearest 117,000 cells and is
used. The design then holds 16 fakeram_256x128, 4 fakeram_256x64, 2 slot register files and the
flowlet table, 23 macros in all.


Protocol models
===============

The sequence and window rules are model-checked in Murphi, at WINDOW 2 with 3-bit sequence
numbers, the smallest size at which arrivals, releases, overruns and skips of one source
collide. The late distance scales to 4, a far overrun to 2, the restart span to 4, the stale
bits to 2, a bank to 3 pages and a frame to 1 or 2 pages.

The message model holds one numbered source whose sender numbers frames with restart flags, four
planes that deliver in order on each plane but interleave freely, page credits, the receiver's
window with overruns, resynchronization and timeout skips, and resets at either end. The traffic
of every other source is a frame of 2 pages that can occupy a bank and leave it at any time. It
checks that no frame arrives without free pages, that every page is accounted for, that frames
are released in order and once, that a skip passes over a number still in a plane only while a
bank is full, and that from every state a state with every plane, bank and window empty can be
reached.

The pipeline model holds the reorder partition as built, cycle by cycle, for one source. It has
the intake register with its arrivals, the release arbiter's grants, the steps beside them and
inside the classification, due latched until the next arrival, skips with nothing held taken by
the source's next arrival and counted once, by that arrival or earlier by the separate count of
due skips, the release's address stage and slot read, the slot write a cycle after classification, and
restarts that leave their frames in their slots: the read-out under a write, and the stale bits
with the walk's reads, claim and drops. After every cycle its state must equal the rules applied
one event at a time, with a skip that the rules have taken at the timeout counted as taken. Each
arrival must be stored or dropped as the rules classify it, each release must read the entry of
the frame that the rules release, each skip with nothing held must add the numbers that the
rules passed to the skip count exactly once, each entry that a restart drops must be owed
exactly one read (a stale bit or a read-out under a write) and never be written over before it,
a read-out must never meet a release on the read port, the walk must find the port taken at most
3 cycles in a row, and every held slot must hold its frame. From every state a state with no
dropped entry left to read must be reachable. The RTL keeps the following protections, and each
is a constant of the model:

- an arrival that meets a release of its own source is classified against the window that the
  release leaves,
- a release granted to the source under classification takes its number from the
  classification, and only other grants read the expected number back a cycle later,
- a step gives no slot read and no command,
- the source under classification takes no step over the arrival's own number, and a flagged
  arrival takes the step only while the source stays restarting after it,
- a due skip with nothing held is taken in the classification of the source's next arrival,
  counts every number that it passes toward the restart span, and the restart decision of that
  arrival sees the restart state that the skip leaves,
- no grant is made in the cycle of a flagged arrival that would restart a source with frames
  held, nor in the cycle of an arrival classified onto a stale slot of its source,
- a frame stored in a stale slot, or in the slot of a frame that its own restart drops, reads
  the old entry at the edge of its write, except in a slot that the walk reads in that cycle,
- a restart with frames held marks the slots that it leaves to the walk, and the walk's read and
  a read-out under a write each clear the bit of the slot they read,
- a walk that finds the read port taken claims it, and no grant is made in the next cycle,
- a source stays due until its next arrival is classified, even if a larger timeout is written,
- a classification counts a skip only when the count has not taken it, and the count leaves the
  source in the intake register to its classification.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 28 20 20 14 18

   * - Model
     - States
     - Rules fired
     - Time (s)
     - Result
   * - message model
     - 2,466,326
     - 14,780,126
     - 138
     - no error
   * - pipeline model
     - 178,126
     - 5,101,759
     - 53
     - no error

The times are from ``make model`` with two threads for each model, on three cores that other
jobs shared. Twenty-two variants each clear one protection or rule fix and each ends in an error
trace, within 29 s: the nineteen protections of the pipeline model, and in the message model the
restart span started by synchronization, the exclusion of a flagged frame that arrives after its
span (the stated limit) and the distance bound on resynchronization. Without the own-number
protection, an arrival that resynchronizes its source in the cycle of that source's release
moves the expected number, and the number read back a cycle later is the new one less 1, with
its slot. Without the step's exception for the head, an arrival of the number that its own step
passes over is dropped as late. Without the skip in classification, an arrival after the
timeout is stored at the old head although the rules have passed it. Without the latch, a larger
timeout written after the timer has run out takes the due skip back, and the skip is lost.

The pipeline model finds no fault in the RTL with stale bits and latched due. A form with
releases of other sources taking the read port found no error in 360,243 states (214 s with two
threads), and the walk's wait for the read port then reached 4 cycles instead of 3. The
pipeline model was also run once by hand at WINDOW 4 with 4-bit numbers, where a skip with
frames held takes up to three steps, a frame can be stored between them and a row holds two
slots, on the RTL with the walk's list. It explored about 39.9 million states in 4,212 s with
four threads and found no error of any assertion or invariant, but its liveness pass would have
taken hours and was stopped. On the RTL with stale bits, a run at that size bounded to the states
within 12 cycles of reset found no error of any assertion or invariant in 2,374,008 states
(733 s with two threads).

With the walk's list, the pipeline model found two faults of the list in the RTL before they
were mended: a restart whose only held frame lay in its own slot, read out under the write,
listed an empty restart, and a restart waiting for room in a full list stopped the intake for
good when the oldest listed restart was of its own source, because the walk kept away from the
source under classification. Both are cases of the testbench's ``models`` run.

The message model found the two restart cases described under `Restart after a sender reset`_,
which are findings of the design review. It also found that a resynchronization may not take
every arrival into an empty window. A late frame that a released frame had overtaken then set
the expected number back, and was released after it.

Decisions and omissions
-----------------------

The models decide the following where the rules or the RTL leave it open:

- A receiver reset clears the ghost order flags, so order is checked between receiver resets.
- The newest overrun number is kept only while an overrun is pending, and is cleared with it by a
  release, a step or a skip.
- A sender resets only after its frames have left the planes, and not while the receiver is
  still restarting from its previous reset, because at 3 bits an older frame would alias a number
  of the new pass. The design states the second case as a limit.
- The sender keeps at most 3 frames in flight, and never sends a number while a frame half the
  number space older is still in flight.
- In the message model the timeout fires only when no frame in any plane can enter its bank,
  because the programmed timeout is far longer than the transit of a frame. A timeout that meets
  an arrival is left to the pipeline model.
- At 3 bits every overrun is far (distance 2 or 3). The message model takes a late frame for
  resynchronization only at distance 4, and distances 5 to 7, the 3 numbers behind the expected
  number that frames in flight can reach, stand for the design's bound of 4,096. The pipeline
  model takes distances 4 and 5, the values of the bits that the RTL compares.
- In the pipeline model the timer is one bit that may be set in any cycle in which the source
  waits and stays set until the source leaves the wait, a release may wait for credits any
  number of cycles, a due step never waits, and the walk's drops take one cycle or more once its
  row is captured.
- In the pipeline model a cycle in which another source holds the intake register or wins the
  arbiter is a cycle with no arrival or no release, and any cycle in which the source's skip is
  due and not yet counted may be another source's turn at the count.
- The pipeline model forgets a slot entry that no held frame, pending release or owed read
  needs, and a dropped entry keeps no number, so that a read of a stale entry is an error.

The message model leaves out the release queue, the read path and the order credits: a release
returns its pages and credits at once. It leaves out back-pressure from the traffic manager and
the timers that stop under it, and a plane holds one frame ahead of its link. A form with two
numbered sources, deeper plane queues and back-pressure did not finish within five minutes. At
WINDOW 2 a skip with frames held passes exactly one number, so the single skip of the model is
the RTL's one step, and a frame stored between two steps of a longer skip is left out. It also
leaves out the long hold of the egress that makes a far overrun of in-order frames, so it checks
that resynchronization keeps order, pages and liveness, but not that it ends the starvation of
finding 25 of the design review. The ``backpressure`` run of the testbench covers that.

The pipeline model has one source, so its stale bits are that source's own, and a walk held on a
lower source's stale slots, the read port taken by other sources' releases and read-outs, the
steps of several sources in one cycle and the arbiter's order are not modelled. Its bound of 3
cycles on the walk's wait for the read port holds for one source only. It leaves out the input
registers and the arrival queues, the banks, the credits, the drop commands and queues, the
timer count, the event counters and the configuration registers. At WINDOW 2 every skip with
frames held is a single step and a row holds one slot, so runs of steps and rows of several
slots are covered only by the runs at WINDOW 4, which made no liveness check.


References
==========

*Design and Implementation of High-Speed Traffic Balancing Based on Parallel Processing*,
master's thesis in communication and information systems, in Chinese. Chapter 2 sets out why
the planes must be balanced in bytes, and Chapter 3 gives the length-classified balancing
algorithm with feedback.

*Simulation Study of Ultra-Large-Capacity Switch Fabrics Based on the Benes Topology*, master's
thesis in communication and information systems, in Chinese. Chapter 5 shows how the plane
selection policy sets the length of the reorder queues.
