=============
Closure run
=============

Run 18 is ``make signoff SIGNOFF_RECORD=1`` from a clean clone of commit 4873af9, as one command,
with an empty build folder. It synthesized every level, laid out A0, took each routed A0
database to B0 by the ECO, and ran the sign-off command on all six configurations, partitions
first, then the project's flat timing, target, scan shift and four-state scripts on both
revisions and the hand-off views. ``runs/signoff.csv`` holds its rows.

A first attempt, from commit 6d1f50a, ran four sign-off runs side by side with the top's layout.
Together they took the machine's 47 GB, and the kernel killed the bank's A0 and B0 runs. That
attempt was stopped, and ``make signoff`` now runs at most three sign-off runs at once
(4873af9).

Steps
-----

Each step's verdict, as ``make signoff`` printed it (a step passes when its command exits 0,
which a sign-off run with every failure pending does too)::

    PASS synth (15 s)
    PASS pnr-fsa_bank (176 s)
    PASS b0-fsa_bank (42 s)
    PASS pnr-fsa_reorder (412 s)
    PASS synth-top-views (30 s)
    PASS b0-fsa_reorder (226 s)
    FAIL signoff-fsa_bank-b0 (652 s, stopped, see below)
    PASS pnr-fsa_top (1118 s)
    PASS fourstate (2 s)
    PASS flat-timing (303 s)
    PASS b0-fsa_top (396 s)
    PASS flat-timing-b0 (225 s)
    PASS signoff-fsa_bank (2170 s)
    PASS signoff-fsa_reorder (3722 s)
    PASS scan-shift (2797 s)
    PASS signoff-fsa_reorder-b0 (2648 s)
    PASS scan-shift-b0 (2460 s)
    FAIL signoff-fsa_top (3883 s)
    FAIL targets (23 s)
    PASS signoff-fsa_top-b0 (4539 s, SIGNOFF OPEN)
    FAIL targets-b0 (19 s)

The hand-off views were still being written when this record was.

The B0 bank's run was stopped by hand after 652 s, with three other sign-off runs and the top's
layout under way and 4 GB of memory left, and run again alone in the same checkout once the
partitions' A0 runs had ended (``make signoff-fsa_bank-b0 SIGNOFF_RECORD=1``). Its figures below
are of that second run.

Sign-off
--------

==================  ======================================  ======================================
level               A0                                      B0
==================  ======================================  ======================================
``fsa_bank``        SIGNOFF PASS: setup +12.2, hold +9.4    FAIL on goals, open on frozen: setup
                                                            +12.2, hold +4.4
``fsa_reorder``     SIGNOFF PASS: setup +13.0, hold +9.2    SIGNOFF PASS: setup +12.3, hold +4.2
``fsa_top``         FAIL on electrical alone: setup +8.7,   SIGNOFF OPEN on levels: setup +11.6,
                    hold +7.0                               hold +4.6
==================  ======================================  ======================================

Slack is sign-off's worst, in ps, setup at SS and hold at FF, in mode func (mode shift has the
same hold and hundreds of picoseconds of setup). The bank's mutant check catches 28 of 30 and 17
of 20, the reorder engine's 26 and 14, the top's 27 and 18. Coverage of the bank is 100% of lines
and branches, of the reorder engine 99.6% and 98.3%, of the top 99.5% and 98.7%. The top's DRC
ran on 278 of its 1,386 windows, as the command draws them, and found nothing. Static IR drop is 0.25% in the bank, 0.47%
in the reorder engine, and 1.30% (VDD) and 1.34% (VSS) at the top.

The A0 top fails one check, which its pending rows now name::

    FAIL  electrical   11 of 13 items passed, 678 s
            fail slew/func/SS: 14 pins over; worst u_bank3/pl_data[107] 0.179 ns (at most 0.1565),
                 u_bank3/pl_data[104] 0.178 ns (at most 0.1573)
            fail slew/shift/SS: 14 pins over; worst u_bank3/pl_data[107] 0.179 ns (at most 0.1565)

The 14 pins are inputs of ``u_bank3``'s link, whose limit comes from the bank's view. Their hold
buffers stand away from their nets: the rows under the banks form the port strip, a placement
region that only its own group may use, so the legalizer put the new buffers in the channels
between banks, up to 75 um away, and the A0 ECO stage repairs no slew on the routed wires. The B0
ECO places its new cells in the strip when they join its members, and repairs slew on the routed
wires, and its top has no net over 120 ps. The A0 ECO stage needs the same two steps, and the top
its sign-off again.

The B0 bank fails ``goals``, which the run had no pending row for::

    OPEN  frozen       0 of 1 items passed, 14 s
            error run: frozen.start is the final layout itself [open: tool: ...]
    FAIL  goals        error cells_added: this run measured no figure cells_added

Its B0 layout is the A0 layout, byte for byte, because nothing in the bank missed B0's limits, and
the frozen check, which measures the cells added and moved, refuses to compare a layout with
itself. The pending list now names both goals with a ``tool:`` reason.

Project scripts
---------------

=========================  ==============================  ==============================
script                     A0                              B0
=========================  ==============================  ==============================
flat timing                passes: setup +9.3, hold +11.4  passes: setup +6.0, hold +6.4
scan shift                 passes on every chain           passes on every chain
four-state                 passes                          not run on B0 (RTL only)
targets                    fails, see below                fails on the same items
=========================  ==============================  ==============================

The A0 target script fails on two items. 52 register pairs across a partition's edge are over
30 ps apart at SS (worst 40.9 ps) and 8 at FF (32.7 ps), which the pending list holds. Its
cross-check of its own utilization against sign-off's fails in the bank (61.4% against 79.9%),
because sign-off reads the bank's core as 15,070 um2 where the script takes the core box of
19,613 um2. That row was missing from the run's pending list and is on it now. The figures it
judges pass: SLVT 7.7% of the chip's cells (top 12.0%), hold buffers 7.9% of the top's cell area,
utilization at the floorplan 55.98% and 55.99%, channels 8.53 um, and IR drop of a partition and
the top together 1.81% at most.

Flat timing's hold is at FF with each revision's uncertainty. The chains are 9,008 flops in each
bank, 7,204 in the reorder engine and 10,099 and one at the top.

Not run or not finished
-----------------------

- ``signoff run --release`` was not run on any configuration.
- The bench run ``intake_stall`` is outside sign-off's bench, which takes twelve runs, and fails
  in ``make bench``.
- CI from a clean clone, started beside the run, was stopped once when the machine's free
  memory fell under 2.5 GB. A second one, of 59edec5, passed 18 of 18 steps.
