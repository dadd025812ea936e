=============
Closure note
=============

Southport-FSA is delivered in two revisions. A0 has the specification's base figures. B0 has
10 ps of hold uncertainty and a maximum transition of 120 ps, and it is reached by a timing ECO
on the routed A0 databases. Every figure here is of run 18, ``make signoff`` from a clean
checkout of commit 4873af9, unless another run is named. The run record *Closure run* gives the
reports' lines and what the run did not finish.

The design is not signed off, and release 1.0 is not marked: items stand open on the pending
list, below.

Verdicts
========

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Level
     - A0
     - B0
   * - ``fsa_bank``
     - SIGNOFF PASS
     - FAIL: ``frozen`` cannot compare an unchanged layout (open, ``tool:``), so ``goals`` has no
       figures to judge
   * - ``fsa_reorder``
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - ``fsa_top``
     - FAIL on ``electrical`` alone (27 checks passed, DRC and the check of its levels among them): 14 link inputs of ``u_bank3`` over the view's transition limit at SS
     - SIGNOFF OPEN: 28 checks pass, DRC, frozen and the 3% and 5% goals among them; ``levels`` stays open on the B0 bank's run

``signoff run --release`` was not run: with items open it cannot pass, and the release waits
for them.

Timing
======

Sign-off's worst slack on extracted wires, with 5% derates, in ps. Hold uncertainty is 5 ps in
A0 and 10 ps in B0, setup uncertainty 28 ps in both.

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
     - +12.2
     - +9.4
     - +96.9
     - +26.4
     - +2,276.9
     - +9.4
   * - ``fsa_bank`` B0
     - +12.2
     - +4.4
     - +96.9
     - +21.4
     - +2,276.9
     - +4.4
   * - ``fsa_reorder`` A0
     - +13.0
     - +9.2
     - +103.4
     - +27.1
     - +2,277.8
     - +9.2
   * - ``fsa_reorder`` B0
     - +12.3
     - +4.2
     - +103.4
     - +22.1
     - +2,277.0
     - +4.2
   * - ``fsa_top`` A0
     - +8.7
     - +7.0
     - +246.9
     - +32.2
     - +775.4
     - +7.0
   * - ``fsa_top`` B0
     - +11.6
     - +4.6
     - +220.0
     - +27.2
     - +775.4
     - +4.6
   * - flat, A0
     - +9.3
     - +11.4
     - not timed
     - +27.3
     - +773.1
     - +11.4
   * - flat, B0
     - +6.0
     - +6.4
     - not timed
     - +22.3
     - +773.1
     - +6.4

Flat timing is the project's script, on every level's netlist and parasitics at once. Its paths
between registers across a partition's edge agree with the top's timing on the partitions' views
within 0.9 ps (run 15). Its paths from and to the top's ports differ by 5 to 8 ps, because their
budgets count from the mean clock arrival over every register in flat timing and over the top's
own on the views, and the partitions' registers are clocked up to 19 ps apart from the top's.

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
     - bank 5.5%, reorder engine 10.1%, top 12.0%, chip 7.7% (run 15); B0 top 12.3%
   * - hold buffers
     - under 10% of cell area
     - bank 7.7%, reorder engine 2.2%, top 7.9% (run 15); B0 adds no hold buffer
   * - static IR drop, partition
     - 1.0%
     - bank 0.25%, reorder engine 0.47%
   * - static IR drop, top
     - 1.9%
     - 1.30% on VDD, 1.34% on VSS
   * - static IR drop, partition and top together
     - 3%
     - bank and top 1.59%, reorder engine and top 1.81%
   * - utilization at the floorplan
     - 56%
     - bank 55.98%, reorder engine 55.99% (routed, not judged: 61.1% and 62.9%)
   * - channels between banks
     - at most 10 um
     - 8.53 um
   * - cells, synthesized
     - about 117,000 planned
     - bank 22,137 (four placed), reorder engine 29,673, top 24,549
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
     - 52 pairs over at SS (worst 40.9 ps) and 8 at FF (32.7 ps), of 2,627 (run 15); B0 keeps A0's tree
   * - mutants caught, all / control
     - 26 of 30 / 14 of 20
     - bank 28 / 17, reorder engine 26 / 14, top 27 / 18
   * - coverage, lines / branches
     - 90% / 90%
     - bank 100% / 100%, reorder engine 99.6% / 98.3%, top 99.5% / 98.7%

B0 bounds
=========

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - B0 ECO (script's count)
     - ``fsa_bank``
     - ``fsa_reorder``
     - ``fsa_top``
   * - A0 instances, fill cells aside
     - 36,202
     - 38,052
     - 56,207
   * - nets over 120 ps at SS, before and after
     - 0, 0
     - 3, 0
     - 75, 0
   * - hold ends failing at 10 ps, before and after
     - 0, 0
     - 0, 0
     - 0, 0
   * - cells added (bound 3%)
     - 0
     - 4 (0.01%)
     - 393 (0.70%)
   * - cells resized
     - 0
     - 10
     - 225
   * - cells moved (bound 5%)
     - 0
     - 1 (0.00%)
     - 146 (0.26%)
   * - setup at SS, A0 and B0 (flow)
     - +12.4, +12.4
     - +12.2, +12.2
     - +15.0, +11.8
   * - clock nets touched, macros moved
     - 0, 0
     - 0, 0
     - 0, 0

The top's A0 database had 75 nets over 120 ps at SS although the A0 flow repairs slew to 112 ps
on its estimates: routed, long nets of the top come out slower. They fitted the ECO with 0.7% new
cells.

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

What remains
============

Each item stands in ``signoff/pending`` with its figure.

- **Intake stall (finding 23 of the design review).** The bench run ``intake_stall`` fails on the
  RTL: when a late 9,216-byte copy is dropped in one bank and 13 or more late short copies follow
  it, the reorder engine's intake stops for every bank, bank 1's intake queue overflows, and 132
  of 600 in-order frames are lost. The fix needs a drop path in each bank that takes any number of
  drops, which changes the frozen RTL and the bank's area. The run is in ``make bench`` only,
  because sign-off's bench takes at most twelve runs.
- **Clocks of the partitions' port registers.** 52 pairs of registers across a partition's edge
  are clocked over 30 ps apart at SS (worst 40.9 ps) and 8 at FF (32.7 ps). Four attempts are recorded in
  *Clocks and timing at partition edges*. The leaf buffer's sizes and threshold voltages move a
  partition by a few picoseconds, and the estimates that would choose a change of the tree's
  shape differ from extraction by up to 17 ps on long wires.
- **B0 bank, frozen check.** The B0 ECO changed nothing in the bank, so its final layout equals
  the A0 start, which sign-off's frozen check refuses to compare, and the goals on its figures
  then have nothing to judge. The ECO script's own count (0 cells added, resized or moved)
  stands in.
- **The A0 top's transition.** 14 link inputs of ``u_bank3`` see up to 179 ps of transition at SS
  against the view's 156.5 ps. Their hold buffers were legalized outside the port strip, a
  placement region that only its own group may use, up to 75 um from their nets, and the A0 ECO
  stage repairs no slew on the routed wires. The B0 ECO does both, and its top has no net over
  120 ps. The A0 ECO stage needs the same, and the A0 top its sign-off again.
- **The flow against sign-off at the top.** The A0 top's flow read +15.0 ps of setup at SS where
  sign-off read +8.7 ps, 6.3 ps apart against the 3 ps sought. The partitions agree within 1 ps
  of setup and 2.3 ps of hold. The top's gap was not traced in this run.

Not run or not finished
=======================

- ``signoff run --release`` on any configuration: the release waits for the open items above.
- The B0 bank's sign-off ran a second time, alone, after the first was stopped to keep the
  machine within its memory (run record *Closure run*).
- The bench run ``intake_stall`` is not in sign-off's bench, which takes twelve runs. It runs in
  ``make bench``.
- The four-state simulation is of the RTL, which B0 does not change, so it ran once.
- The hand-off views of run 18 were still being written when this note was, so their checks are
  not reported here. The B0 target script failed on the same two items as A0's.
- The figures of run 15 (SLVT share, hold buffers, register pairs, utilization) are of the layout
  that run 18 rebuilt from the same scripts, and run 18's target step read the same figures
  again. It failed on the register pairs and on its cross-check of the bank's utilization with
  sign-off's, which reads a smaller core, both on the pending list.
