=============
Closure note
=============

Southport-FSA is delivered in two revisions. A0 has the specification's base figures. B0 has
10 ps of hold uncertainty and a maximum transition of 120 ps, and it is reached by a timing ECO
on the routed A0 databases. Every figure here is of run 54 unless another run is named: ``make
signoff SIGNOFF_RECORD=1`` from a clean checkout of commit 877f442, as one command, which
recorded the figures of its sign-off runs in ``runs/signoff.csv``. The run records *Threshold
swaps under the cap* and *Restarts and skips at the full rate* give the reports' lines.

The design is not signed off. In run 54 the bank gives A0 SIGNOFF PASS. The reorder engine's A0
run failed four checks whose timing audit at SS had not finished after 60 minutes, with every
other check passed, slack among them. The top's A0 run was killed when the machine ran out of
memory. In B0 the bank gives SIGNOFF PASS in a second run of its sign-off, after the first
lost its bench compiler to a lack of memory; the reorder engine fails the same four audit checks;
and the top passes 29 checks and fails only ``levels``, because the reorder engine's B0 run
failed. The target script finds the reorder engine's utilization missed. Run 45
(c3301d5), on the same RTL before the flow held threshold swaps under the cap, is the last run
that gave A0 SIGNOFF PASS at every level, and run 41 (090fb4d), on the RTL before the mends of
findings 60 to 66, the last that gave B0 SIGNOFF PASS at every level. The RTL is that of the
mends of findings 47 to 66 of the design review, and every level was laid out again on its
frozen outline and pins. Release 1.2 (run 26) signed off both revisions of the RTL before the
mends of findings 34 to 66.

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
     - SIGNOFF PASS (29 checks pass, ``frozen`` among them), in its second run: the first failed
       its bench when the compiler was killed for memory
   * - ``fsa_reorder``
     - SIGNOFF FAIL: 24 checks pass; ``sdc``, ``exceptions``, ``clocks`` and ``constrained``
       fail, their audit at SS not finished after 60 minutes
     - SIGNOFF FAIL: 25 checks pass, ``frozen`` among them; the same four fail on the same cause
   * - ``fsa_top``
     - not judged: the run was killed for memory after 12 minutes, with 6 checks passed
     - SIGNOFF FAIL: 29 checks pass; ``levels`` fails, because the reorder engine's B0 run
       failed
   * - project scripts
     - targets fail: the reorder engine's utilization 60.0%, and the top's figures not read
     - targets fail on the reorder engine's utilization alone; the hand-off checks pass

The ``frozen`` check is not applicable to A0, which has no start, and the ``record`` check is not
applicable to a run that records. The bank's B0 run first failed its bench when the compiler was
killed for memory (``Killed signal terminated program cc1plus``), and was started again by hand in
the same build while the run went on. That second run added to the load under which the top's A0
run was killed.

Timing
======

Sign-off's worst slack on extracted wires, with 5% derates, in ps. Hold uncertainty is 5 ps in
A0 and 10 ps in B0, setup uncertainty 28 ps in both. The B0 bank and reorder engine equal their
A0 layouts, and the B0 ECO adds hold buffers to the top. The reorder engine's slack check
passed in both revisions' runs, which failed other checks. The top's A0 figures are the flow's,
on the extraction that sign-off makes, since its A0 sign-off was killed.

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
     - +8.2
     - +11.0
     - +92.4
     - +26.9
     - +2,273.0
     - +11.0
   * - ``fsa_bank`` B0
     - +8.2
     - +6.0
     - +92.4
     - +21.9
     - +2,273.0
     - +6.0
   * - ``fsa_reorder`` A0
     - +4.6
     - +11.3
     - +99.6
     - +24.8
     - +2,269.4
     - +11.3
   * - ``fsa_reorder`` B0
     - +4.6
     - +6.3
     - +99.6
     - +19.8
     - +2,269.4
     - +6.3
   * - ``fsa_top`` A0
     - +21.8 (flow)
     - +5.3 (flow)
     - +248.9 (flow)
     - +29.4 (flow)
     - not read
     - not read
   * - ``fsa_top`` B0
     - +26.3
     - +6.4
     - +252.2
     - +27.8
     - +770.8
     - +6.4
   * - flat, A0
     - +20.4
     - +6.1
     - not timed
     - +26.8
     - +768.0
     - +6.1
   * - flat, B0
     - +20.4
     - +6.1
     - not timed
     - +21.8
     - +768.0
     - +6.1

Flat timing is the project's script, on every level's netlist and parasitics at once. The worst
setup path of each partition's own sign-off is a port path timed against the partition's
budget, which flat timing replaces with the top's real wiring. In the reorder engine these are
the input paths that carry the hold buffers of its input margin; its worst path between
registers has 28.1 ps in the flow (36.7 ps in run 45's layout). The top's B0 ECO takes the hold
at the top's outputs from the A0 flat timing.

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
     - bank 4.2%, reorder engine 15.1%, top 7.9%, chip 7.1% (B0: top 7.7%, from the ECO report)
   * - hold buffers
     - under 10% of cell area
     - bank 7.4%, reorder engine 1.6%, top 7.1% (B0: top 7.2%)
   * - static IR drop, partition
     - 1.0%
     - bank 0.38% (VSS), reorder engine 0.47% (VSS)
   * - static IR drop, top
     - 1.9%
     - 1.32% on VSS, 1.28% on VDD (B0; the A0 run, on the same grid, was killed)
   * - utilization at the floorplan
     - 56%
     - bank 56.14%, reorder engine 60.00%, missed (routed, not judged: 61.4% and 73.2%)
   * - channels between banks
     - at most 10 um
     - 8.53 um
   * - cells, synthesized
     - about 117,000 planned
     - bank 22,463 (four placed), reorder engine 32,583, top 24,521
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
     - 0 of 2,651 over, at SS (worst 29.7 ps) and at FF (worst 21.9 ps)
   * - mutants caught, all / control
     - 26 of 30 / 14 of 20
     - bank 29 / 17, reorder engine 30 / 17, top 27 / 20 (its B0 run)
   * - coverage, lines / branches
     - 90% / 90%
     - bank 100% / 100%, reorder engine 100% / 99.5%, top 99.7% / 99.2% (its B0 run)

B0 bounds
=========

The rows are the B0 ECO's own report.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - B0 ECO
     - ``fsa_bank``
     - ``fsa_reorder``
     - ``fsa_top``
   * - A0 instances, fill cells aside
     - no round ran
     - no round ran
     - 56,511
   * - hold ends failing at 12 ps (10 ps and the ECO's guard), after
     - 0
     - 0
     - 0
   * - setup at SS, A0 and B0 (flow)
     - +8.0, +8.0
     - +3.7, +3.7
     - +21.8, +21.8
   * - cells added and moved (bounds 3% and 5%)
     - 0, 0
     - 0, 0
     - 133 added (0.24%), 47 moved (0.08%)
   * - SLVT share of the B0 database (cap 25%)
     - 4.2%
     - 15.1%
     - 7.7%
   * - nets over 120 ps at SS and FF
     - 0, 0
     - 0, 0
     - 0, 0

The A0 ECO repairs slew on the routed wires to 112 ps and leaves 5 ps of hold margin, so B0
needs no slew repair. The B0 ECO repairs only hold ends that fail against 2 ps more than B0's
uncertainty: sign-off read the reorder engine's worst input path 1.6 ps worse than the flow, and
in run 32, without that guard, the ECO left it at -1.1 ps. At the top's outputs the ECO also
moves each required time by the gap between its own reading and the A0 flat timing's (615 of
619 outputs, up to 24.8 ps in run 45). The frozen check's start is the A0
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

``signoff/pending`` lists one target of the reorder engine:

- Its utilization at the floorplan is 60.00% against 56% within half a point. The stale bit for
  every slot of every source, the latched due and counted bits and the skip count's selection
  take 5,365.3 um2 in synthesis against 5,103.2 um2 on the RTL of run 41, which the outline,
  frozen at 56% before them, cannot hold. 56.5% needs some 330 um2 less. Synthesis at high
  effort gave 39 um2 and a netlist that missed setup by 42 ps after the clock tree (run 47); the
  64 tick timers, which the interface states, take about six points alone. No data loss is
  traded for area.

The SLVT share, which run 45 missed in the reorder engine (36.2%), is met at every level (15.1%
there): the flow now holds threshold swaps under the cap.

Open sign-off work:

- The reorder engine's A0 timing audit needs more than its 60 minutes beside three partitions'
  runs. Its configurations now take a patience of 6 (120 minutes) and a sign-off step four
  hours (ce5ec74), which no full run has tried.
- The top's A0 sign-off was killed for memory, so the top is not judged in A0, and the target
  script could not read its IR drop in A0. In B0 the top passed every check but ``levels``.

Known weaknesses:

- Findings 28, 29 and 32 (the one-bit restart flag, one source's window under a long hold), 33
  (found by reading the plane cost and not simulated) and 46 (the edges of the first link beat
  and credit) are open.
- The walk takes the lowest source with a stale slot first, so the return of a stale frame's
  pages has no stated bound. Restarts come at most once in 32 arrivals and the walk clears one
  in two reads and its drops, so it keeps up, but no bench run measures the longest wait.
- The skip count's turns were simulated with one due source at a time, not with many sources
  falling due again and again (finding 64).
- The bench bounds the count of a skip with nothing held at 70 cycles from its timeout, one or
  two cycles over the worst case that the turns allow (64 cycles and the pipeline's delay); run
  54's runs read it 11 to 42 cycles after the timeout. Its reads of ``SKIP_COUNT`` are coarse: a
  count that grew by the right sum in the wrong order would pass.
- The intake queues' depth of 2 is guarded by the RTL's assertion against a push to a full
  queue, not by a bench run that fills a queue on purpose.
- The reorder engine keeps its worst setup on input paths that carry the hold buffers of
  its input margin: +4.6 ps in A0, the smallest margin of any level.
- Sign-off's mutant draw in run 54 caught all 30 of the reorder engine's mutants, survivors 14
  and 27 of run 45 among them, which the bench run ``stale_slot_arrivals`` now catches. Survivor
  20 of the bank is a clear of the link table in reset, which no port sequence can show. The
  top's draw (in its B0 run) left survivors 11 (an intake queue's entry written while the queue
  is full, which harms only a full queue that waits a cycle for the round robin), 6 (the walk's
  capture bit kept through a reset) and 5 (the plane cost's reset), within its bars. Control survivors stand within the bars.

Not run or not finished
=======================

- The hand-off views of both revisions are checked by the project's own checks, and not by
  sign-off.
- The four-state simulation is of the RTL, which B0 does not change, so it ran once.
- Sign-off's DRC ran on a sample of the top's windows, as the command draws them.
- The pipeline model ran once at WINDOW 4, outside ``make model``, because it takes longer than
  five minutes there, and its liveness pass at that size was stopped before it ended.
- The pipeline model has one source, so it cannot show the walk held on a lower source's stale
  slots or the skip count's turns among sources.
