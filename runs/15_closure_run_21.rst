==================
Closure run 21
==================

Run 21 is ``make signoff SIGNOFF_RECORD=1`` from a clean clone of commit 9d19d04, as one command,
with an empty build folder. It follows the A0 ECO's slew repair and second round (run record
*Slew in the A0 ECO, and extraction*) and the drop walker's fix of finding 23. ``runs/signoff.csv``
holds its rows.

Two earlier attempts were stopped. The one at 4ce98a9 read -1.4 ps of setup at the top's final
database and led to the ECO's second round. The one at 85d17ed was stopped after 37 minutes,
before any sign-off run had ended, to take in the drop walker's fix.

Once the B0 ECO had run, every B0 layout proved equal to its A0 layout, byte for byte (see below).
Before the B0 sign-off runs of the reorder engine and the top started, ``signoff/pending`` in the
run's checkout was replaced by that of commit 776c64b, which adds their ``tool:`` rows. No other
file of the checkout changed. The bench's change for seed 5 of the ``random`` run (693f0f7) came
after the run's commit and is not in it.

Steps
-----

Each step's verdict, as ``make signoff`` printed it (a step passes when its command exits 0,
which a sign-off run with every failure pending does too)::

    PASS synth (21 s)
    PASS pnr-fsa_bank (293 s)
    PASS b0-fsa_bank (55 s)
    PASS pnr-fsa_reorder (764 s)
    PASS synth-top-views (38 s)
    PASS b0-fsa_reorder (169 s)
    PASS pnr-fsa_top (1862 s)
    PASS fourstate (4 s)
    PASS flat-timing (439 s)
    PASS b0-fsa_top (427 s)
    PASS flat-timing-b0 (412 s)
    PASS signoff-fsa_bank (3378 s)
    PASS signoff-fsa_bank-b0 (3496 s)
    PASS signoff-fsa_reorder (4453 s)
    PASS scan-shift (3123 s)
    PASS signoff-fsa_reorder-b0 (2590 s)
    FAIL signoff-fsa_top (1541 s, stopped by the kernel for memory)
    FAIL targets (49 s)
    FAIL signoff-fsa_top-b0 (1040 s, stopped by hand)
    PASS flat-timing-b0 (412 s)
    FAIL targets-b0 (8 s, stopped with the B0 top's run)
    PASS scan-shift-b0 (2576 s)
    PASS handoff (210 s)

The A0 top's run was stopped by the kernel after 1,386 s, when it, the B0 top's run and the B0
scan shift held the machine's 47 GB; every check that had ended passed. The B0 top's run was
then stopped by hand after 1,006 s, with its 15 finished checks passed, and the A0 top was run
again alone in the same checkout (``make signoff-fsa_top SIGNOFF_RECORD=1``), followed by
``make targets``. Its figures below are of that second run. The B0 top's run was started again in the same checkout 26 minutes into the A0 top's second run, with a watchdog that would have stopped it if memory ran short. It ended with SIGNOFF OPEN, and ``make targets-b0`` followed.

Layout
------

The top's ECO took two rounds. The partitions needed one, and the B0 ECO found nothing to do::

    eco: routed database, slow setup -31.4 ps, hold 29.3 ps
    eco: round 1, 1129 cells added, 0 removed, 800 nets rerouted
    eco: round 1, slow setup 0.8 ps, hold 40.8 ps
    eco: round 2, 125 cells added, 0 removed, 391 nets rerouted
    eco: round 2, slow setup 3.8 ps, hold 40.8 ps
    final_timing: slow setup 6.1 ps, hold 39.2 ps
    final_timing: fast setup 216.0 ps, hold 12.1 ps
    final_timing: 0 nets over the transition limit at slow

``final_timing`` is the flow's report on the extraction that sign-off makes. It read the bank at
+11.9 ps of setup and +8.0 ps of hold and the reorder engine at +12.8 ps and +9.2 ps, where
sign-off read +11.8 and +8.1, and +12.9 and +9.2.

B0
--

The B0 ECO reports, at every level, no net over 120 ps and no hold end failing with 10 ps of
hold uncertainty on the A0 database, so it runs no round and writes the A0 database again::

    b0: A0 database, func slow setup 3.8 ps, hold 35.8 ps, 0 hold ends failing
    b0: A0 database, func fast setup 214.7 ps, hold 6.2 ps, 0 hold ends failing
    b0: A0 database, 0 nets over the transition limit at slow, 0 of them clock nets

The A0 ECO now repairs slew on the routed wires to 112 ps and keeps 5 ps of hold margin, which
is what B0's limits take. Sign-off's frozen check refuses to compare a final layout with itself,
so at every level it stays open and the goals on cells added and moved have no figure. These
items are on the pending list as ``tool:`` rows, with the ECO script's count of 0 standing in.
B0's own timing and transition limits are met on the same layouts (below).

Sign-off
--------

==================  =====================================  =====================================
level               A0                                     B0
==================  =====================================  =====================================
``fsa_bank``        SIGNOFF PASS: setup +11.8, hold +8.1   SIGNOFF OPEN on frozen and goals
                                                           (tool): setup +11.8, hold +3.1
``fsa_reorder``     SIGNOFF PASS: setup +12.9, hold +9.2   SIGNOFF OPEN on frozen and goals
                                                           (tool): setup +12.9, hold +4.2
``fsa_top``         SIGNOFF PASS: setup +6.2, hold +12.8   SIGNOFF OPEN on frozen, goals and levels (tool): setup +6.2, hold +7.8
==================  =====================================  =====================================

The A0 top's second run::

    PASS  slack        42 of 42 items passed
    PASS  electrical   13 of 13 items passed
    PASS  drc          3 of 3 items passed, 3922 s
    PASS  levels       2 of 2 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS fsa_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

The B0 partitions' runs::

    OPEN  frozen       0 of 1 items passed
            error run: frozen.start is the final layout itself [open: tool: ...]
    OPEN  goals        2 of 4 items passed, 0 s
    SIGNOFF OPEN fsa_bank-b0 (not signed off): 26 passed; open: frozen, goals

Slack is sign-off's worst, in ps, setup at SS and hold at FF, in mode func (mode shift has the
same hold and hundreds of picoseconds of setup). The bank's mutant check catches 28 of 30 and 17
of 20, the reorder engine's 26 and 14, the top's 26 and 18. Coverage of the bank is 100% of lines and
branches, and of the reorder engine 99.6% and 98.3%, and of the top 99.5% and 98.8%. Static IR drop is 0.25% in
the bank and 0.47% in the reorder engine1.34% (partition and top together at most 1.81%).

Project scripts
---------------

=========================  ==============================  ==============================
script                     A0                              B0
=========================  ==============================  ==============================
flat timing                passes: setup +0.1, hold +11.5  passes: setup +0.1, hold +6.5
scan shift                 passes on every chain           passes on every chain
four-state                 passes                          not run on B0 (RTL only)
targets                    fails on register pairs alone   fails on register pairs alone
hand-off views             26 checks pass                  26 checks pass
=========================  ==============================  ==============================

Flat timing's worst setup is +0.1 ps, from ``pl3_data[84]`` to ``u_bank3``'s link register, at
SS in both revisions. The top on the bank's view reads that port path 5 to 8 ps better, because
its budget counts from the mean clock arrival over the top's own registers, and flat timing's
over every register (run record *Clocks and timing at partition edges*). The scan chains are
9,024 flops in each bank, 7,204 in the reorder engine and 10,099 and one at the top, and a
pattern passes through each.

The A0 target script fails on one item, which the pending list holds: 73 register pairs across
a partition's edge are over 30 ps apart at SS (worst 47.3 ps, from the reorder engine's command
registers into ``u_bank0``) and 62 at FF (41.2 ps), against 52 and 8 in run 15. Why the pairs
grew since run 15 was not traced in this run. The figures it judges pass: SLVT 8.3% of the chip's cells
(top 13.5%), hold buffers 9.0% of the top's cell area (bank 7.3%, reorder engine 2.2%),
utilization at the floorplan 55.98% and 55.99%, channels 8.53 um, IR drop of a partition and the
top together 1.81% at most, and its cross-check of utilization over the rows equals sign-off's
(79.90% and 62.79%).

Not run or not finished
-----------------------

- ``signoff run --release`` was not run on any configuration.
- The bench run ``intake_stall`` is outside sign-off's bench, which takes twelve runs. It passes
  in ``make bench`` since the drop walker's fix.
- CI from a clean clone of 776c64b passed 18 of 18 steps. It ran beside this run, and was paused
  twice for memory.
