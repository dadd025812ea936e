=============
Closure note
=============

Southport-FSA is delivered in two revisions. A0 has the specification's base figures. B0 has
10 ps of hold uncertainty and a maximum transition of 120 ps, and it is reached by a timing ECO
on the routed A0 databases. Every figure here is of run 41 unless another run is named: ``make
signoff SIGNOFF_RECORD=1`` from a clean checkout of commit 090fb4d, as one command, which
recorded the figures in ``runs/signoff.csv``. The run record *Intake at the full rate* gives the
reports' lines.

Both revisions give SIGNOFF PASS at every level in run 41, and flat timing, the scan shifts,
the four-state simulation, the bench and the hand-off checks pass. The design is not signed
off, because the target script finds two targets of the specification missed: the reorder
engine's utilization at the floorplan and the share of hold buffers at the top. The RTL is that
of the mends of findings 47 to 59 of the design review, and every level was laid out again on
its frozen outline and pins. Release 1.2 (run 26) signed off both revisions of the RTL before
the mends of findings 34 to 59.

Verdicts
========

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Level
     - A0
     - B0
   * - ``fsa_bank``
     - SIGNOFF PASS (28 checks pass)
     - SIGNOFF PASS (29 checks pass, ``frozen`` among them)
   * - ``fsa_reorder``
     - SIGNOFF PASS (28 checks pass)
     - SIGNOFF PASS (29 checks pass)
   * - ``fsa_top``
     - SIGNOFF PASS (29 checks pass)
     - SIGNOFF PASS (30 checks pass, ``levels`` on the partitions' B0 verdicts)
   * - project scripts
     - targets fail: reorder engine's utilization 57.2%, top's hold buffers 10.8%
     - targets fail: as A0, top's hold buffers 11.0%

The ``frozen`` check is not applicable to A0, which has no start, and the ``record`` check is not
applicable to a run that records.

Timing
======

Sign-off's worst slack on extracted wires, with 5% derates, in ps. Hold uncertainty is 5 ps in
A0 and 10 ps in B0, setup uncertainty 28 ps in both. The B0 bank and reorder engine equal their
A0 layouts, and the B0 ECO adds hold buffers to the top.

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - Level and revision
     - func setup SS
     - func hold FF
     - func setup FF
     - func hold SS
     - shift setup SS
     - shift hold FF
   * - ``fsa_bank`` A0
     - +12.3
     - +8.9
     - +94.8
     - +27.7
     - +2,277.1
     - +8.9
   * - ``fsa_bank`` B0
     - +12.3
     - +3.9
     - +94.8
     - +22.7
     - +2,277.1
     - +3.9
   * - ``fsa_reorder`` A0
     - +5.2
     - +11.7
     - +97.8
     - +27.4
     - +2,270.0
     - +11.7
   * - ``fsa_reorder`` B0
     - +5.2
     - +6.7
     - +97.8
     - +22.4
     - +2,270.0
     - +6.7
   * - ``fsa_top`` A0
     - +50.8
     - +5.9
     - +261.7
     - +33.2
     - +745.5
     - +5.9
   * - ``fsa_top`` B0
     - +50.8
     - +6.8
     - +261.7
     - +28.2
     - +745.5
     - +6.8
   * - flat, A0
     - +41.1
     - +11.6
     - not timed
     - +27.4
     - +744.8
     - +11.6
   * - flat, B0
     - +41.1
     - +6.6
     - not timed
     - +22.4
     - +744.8
     - +6.6

Flat timing is the project's script, on every level's netlist and parasitics at once. The worst
setup path of each partition's own sign-off is a port path timed against the partition's
budget, which flat timing replaces with the top's real wiring. The top's B0 ECO takes the hold
at the top's outputs from the A0 flat timing, whose reference register for the port budgets
lies about 25 ps later at FF than in the ECO's own session on the partitions' views.

The flow's final report (``reports/final_timing.txt``) is timed on the same extraction as
sign-off. It read the bank at +12.0 ps and +8.7 ps, the reorder engine at +2.0 ps and +11.3 ps
and the top at +50.8 ps and +6.0 ps.

Mission figures
===============

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - Figure
     - Limit
     - A0 (B0 where it differs)
   * - SLVT share of cells
     - at most 25%
     - bank 5.2%, reorder engine 11.5%, top 9.4%, chip 7.2%
   * - hold buffers
     - under 10% of cell area
     - bank 7.5%, reorder engine 1.5%, top 10.8%, missed (B0: top 11.0%)
   * - static IR drop, partition
     - 1.0%
     - bank 0.28% (VDD), reorder engine 0.47% (VSS)
   * - static IR drop, top
     - 1.9%
     - 1.28% on VDD, 1.32% on VSS
   * - static IR drop, partition and top together
     - 3%
     - bank and top 1.56% (VSS), reorder engine and top 1.78% (VSS)
   * - utilization at the floorplan
     - 56%
     - bank 56.14%, reorder engine 57.16%, missed (routed, not judged: 61.2% and 64.5%)
   * - channels between banks
     - at most 10 um
     - 8.53 um
   * - cells, synthesized
     - about 117,000 planned
     - bank 22,463 (four placed), reorder engine 31,270, top 24,407
   * - macros
     - 25 planned
     - 23 at WINDOW 8: 16 fakeram_256x128, 4 fakeram_256x64, 3 fakeregfile_128x64
   * - throughput, workload run
     - at least 950 beats per 1,000 cycles
     - 957
   * - latency, last link beat to first egress beat
     - at most 24 cycles
     - 20
   * - register pairs across a partition's edge
     - within 30 ps (the specification's bound)
     - 0 of 2,651 over, at SS (worst 25.8 ps) and at FF (worst 27.9 ps)
   * - mutants caught, all / control
     - 26 of 30 / 14 of 20
     - bank 28 / 17, reorder engine 28 / 16, top 28 / 19
   * - coverage, lines / branches
     - 90% / 90%
     - bank 100% / 100%, reorder engine 99.6% / 97.9%, top 99.7% / 99.2%

B0 bounds
=========

The first rows are the B0 ECO's own report, the last two sign-off's frozen check, which compares
each B0 layout with its A0 start.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - B0 ECO and frozen check
     - ``fsa_bank``
     - ``fsa_reorder``
     - ``fsa_top``
   * - A0 instances, fill cells aside
     - no round ran
     - no round ran
     - 59,279
   * - hold ends failing at 12 ps (10 ps and the ECO's guard), before and after
     - 0, 0
     - 0, 0
     - 38, 0
   * - setup at SS, A0 and B0 (flow)
     - +12.2, +12.2
     - +1.0, +1.0
     - +50.3, +50.3
   * - cells added and moved, sign-off (bounds 3% and 5%)
     - 0, 0
     - 0, 0
     - 241 (1,778), 14 (2,963)
   * - nets over 120 ps at SS and FF, before and after
     - 0, 0
     - 0, 0
     - 0, 0

The A0 ECO repairs slew on the routed wires to 112 ps and leaves 5 ps of hold margin, so B0
needs no slew repair. The B0 ECO repairs only hold ends that fail against 2 ps more than B0's
uncertainty: sign-off read the reorder engine's worst input path 1.6 ps worse than the flow, and
in run 32, without that guard, the ECO left it at -1.1 ps. At the top's outputs the ECO also
moves each required time by the gap between its own reading and the A0 flat timing's (up to
17.4 ps in run 41). The frozen check's start is the A0
layout, written by OpenROAD as a database from the A0 DEF (``flow/start_db.tcl``).

Violation classes closed
========================

.. list-table::
   :header-rows: 1
   :widths: 22 30 30 18

   * - Class
     - Cause
     - Fix
     - Runs
   * - setup of the reorder engine's inputs, flow against sign-off (9 ps apart in run 12)
     - The flow picked the register that the port budgets count from before any wire was
       estimated, and sign-off on its extracted wires.
     - The constraints are read again once wires are estimated or extracted, at the clock tree,
       global routing, final and ECO stages. The flow then read within 3 ps of sign-off.
     - 12, 13
   * - flat timing, setup on ``pl0_ready`` (run 11: -15.6 ps)
     - The bank was clocked 66 ps before the top, so flat timing's reference for the port
       budgets, the mean clock arrival over every register, lay early.
     - The partitions' views give the insertion of their port registers, and the top trims each
       partition's leaf clock buffer.
     - 12 to 15
   * - hold buffers at the top (run 11: 10.3% of cell area)
     - The partitions' outputs reached the top's registers early, and each such path needed hold
       buffers.
     - as above
     - 12 to 15
   * - the bank's mutants (run 10: 25 of 30)
     - ``ECC_INJECT`` reaches lane 0 only, so no test reached the correctors of lanes 1 to 7.
     - The memory models flip bits that the bench plans, in every lane and in the check bits of
       every bank.
     - 16
   * - utilization (run 9: 61.0% and 62.9%, judged once routed)
     - The figure was judged after the clock tree and the buffers had been added.
     - It is taken at the floorplan, where it sizes the outline, on the synthesized netlist with
       its scan flops.
     - 12
   * - slew for B0
     - The A0 flow repaired slew to 128 ps, over B0's 120 ps.
     - It repairs to 112 ps, and the B0 ECO mends the rest.
     - 12, 18
   * - transition at the A0 top's link inputs (run 18: 14 pins up to 179 ps against 156.5 ps)
     - The A0 ECO legalized its hold buffers outside the port strip, up to 75 um from their nets,
       and repaired no slew on the routed wires.
     - The A0 ECO repairs slew on the routed wires to 112 ps, places new cells at their nets and
       legalizes only what changed, in a second round where the rerouted wires need it. B0 then
       needs no change.
     - 19, 21
   * - the top's flow against sign-off (run 18: +15.0 ps against +8.7 ps)
     - The router's own extraction reads the top's long link nets with less capacitance than
       sign-off's.
     - The final database is timed again on OpenROAD's extraction, which equals sign-off's. The
       ECO's repair still runs on the router's extraction (with the SPEF read, the repair took
       the database for an unrouted one), and its margins cover the difference.
     - 19, 21
   * - intake stall behind one bank's drops (finding 23: 132 of 600 frames lost)
     - A 72-page drop walk held the bank's drop queue and credits while short drops waited.
     - A waiting drop sets the walk aside at its next page (16 registers in the bank).
     - 21
   * - the target script's cross-check of utilization (run 18: 61.4% against 79.9%)
     - Sign-off takes the rows' bounding box as the core, 21 um narrower than the core in the
       bank.
     - The script's cross-check divides by the same box.
     - 19, 21

   * - register pairs across a partition's edge (run 22: 73 over 30 ps at SS, 62 at FF)
     - ``u_bank0``'s leaf hangs 110 um from the buffer that drives it and two other loads, and
       the ECO's trim routed that net again after it had measured the pins (10 ps later). The
       top's tree put ``u_reorder`` behind a buffer of its own.
     - The ECO aligns the partitions on its extracted wires before its repair: leaf sizes, a
       driver of its own for ``u_bank0``'s leaf, each partition's own buffers sized again, and
       last their threshold voltages, which keep every wire. Its setup margin is 20 ps at the
       top.
     - 24, 25
   * - survivors 10 and 19 of the top's mutants (a skip's priority at the intake, the reset
       synchronizer's first stage)
     - The interface gave no exact edge for the first transfer after a core reset, nor for a
       skip at the intake, so the bench checked neither.
     - The interface states both, and the bench checks them after every core reset and in
       ``window``.
     - 23, 25
   * - the A0 scan shift of the top (run 22: time-out at 3,600 s)
     - The shift ran beside the partitions' sign-off runs and took longer than alone.
     - A two-hour time-out; 3,231 s in run 25 and 905 s in run 26.
     - 25, 26
   * - the B0 frozen check and goals (runs 18 to 25: SIGNOFF OPEN on ``tool:`` items)
     - Sign-off refused the A0 DEF as the start, since it equals the B0 layout, and could not
       read the router's database.
     - The start is the A0 layout written as a database by OpenROAD, which sign-off reads.
     - 26
   * - the reorder engine's utilization after the intake mend (56.73% at the floorplan)
     - The restart's read-out register and the drop queues kept each frame's whole length.
     - Drops carry a page count, which is all the bank uses: 55.99%.
     - 30
   * - setup at the top's link inputs (run 31: -57.9 ps, and 636 router violations in the ECO)
     - The hold repair at global routing left its buffers where the legalizer put them, outside
       the port strip and up to 50 um away in the channels between banks.
     - The new buffers go to their nets and those of the link inputs join the port strip, and
       the link inputs are repaired to 12 ps of hold margin: +47.3 ps.
     - 31, 32
   * - B0 hold of the reorder engine's inputs, flow against sign-off (run 32: -1.1 ps)
     - Sign-off read the path from ``arr2_len[6]`` 1.6 ps worse than the flow, and the B0 ECO
       repairs only misses.
     - The B0 ECO times hold against 2 ps more uncertainty.
     - 33
   * - B0 hold at the top's outputs, flat (runs 38 and 39: -2.0 ps at ``tm_spr_tag[13]``)
     - The ECO, on the partitions' views, counted the port budgets from a register clocked 25 ps
       earlier at FF than the one that flat timing picks over every register of the chip.
     - The ECO takes each output's hold from the A0 flat timing: +6.6 ps flat.
     - 40, 41

What remains
============

``signoff/pending`` lists two targets that run 41 missed:

- The reorder engine's utilization at the floorplan is 57.16% against 56% within half a point.
  The mend of finding 59 put the pop into the write enable of the intake queues, and synthesis
  spent 103 um2 more (5,103.2 against 5,000.4 um2). A form that drops an arrival meeting a full
  queue even when its head leaves synthesized at 5,031.3 um2 and was not laid out.
- Hold buffers take 10.8% of the top's cell area (11.0% in B0) against 10%. Of the 10,154
  buffers, 2,167 end on the merge's first-level registers of the banks' read data, against 150
  in run 40's top, so the top's tree clocks those registers later against the banks. The cause
  in the tree was not found.

Known weaknesses:

- A burst of more than 8 restarts of sources with frames held, while arrivals come at the full
  rate, makes the further restarts wait, and arrivals that then find their intake queue full are
  dropped and counted (finding 40; ``restart_burst`` loses 31 frames in a burst of 12).
- A skip with nothing held is taken by the source's next arrival or a free cycle, so while the
  links stream and the source sends nothing, ``SKIP_COUNT`` and the skip event wait
  (finding 54).
- Findings 28, 29 and 32 (the one-bit restart flag, one source's window under a long hold), 33
  (found by reading the plane cost and not simulated) and 46 (the edges of the first link beat
  and credit) are open.
- Sign-off's mutant draw in run 41 left survivors 6 and 9 of the reorder engine, 17 and 20 of
  the bank and 6 and 20 of the top. The partitions' run list then lacked ``restart_burst`` and
  the tests added at ef079b1. Run again on run 41's build at 0a0b1aa, with the top's run list,
  the partitions' mutant checks catch 29 of 30: survivor 9 of the reorder engine (a free
  cycle's skip given to source 29) stays, although hand-made copies of it fail
  ``every_source``, and survivor 20 of the bank is a clear of the link table in reset, which no
  port sequence can show. Control survivors 93, 100, 106 and 108 of the reorder engine and 98,
  99 and 102 of the bank stand within the bars. The top's survivor 6, the plane cost's
  renormalization, has no known port sequence.
- Run 40's reorder layout left three router violations beside a register file's pin, and
  routing the net again alone did not clear them. Run 41's layout has none, but the flow does
  not stop on such violations; sign-off's routing check finds them.

Not run or not finished
=======================

- The hand-off views of both revisions are checked by the project's own checks, and not by
  sign-off.
- The four-state simulation is of the RTL, which B0 does not change, so it ran once.
- Sign-off's DRC ran on a sample of the top's windows, as the command draws them.
- The pipeline model ran once at WINDOW 4, outside ``make model``, because it takes longer than
  five minutes there, and its liveness pass at that size was stopped before it ended.
- ``make bench-bad`` failed in run 41 when a compiler was killed for want of memory, and passed
  when run again alone in the same checkout.
