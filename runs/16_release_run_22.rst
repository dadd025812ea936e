==================
Release run 22
==================

Run 22 is ``make signoff SIGNOFF_RELEASE=1`` from a clean clone of commit 4ec09ef, as one
command, with an empty build folder. It is the run of release 1.0. ``SIGNOFF_RELEASE=1`` passes
``--release`` to every sign-off run, so the run is at once the release's ``make signoff`` and
``signoff run --release`` on each of the six configurations. A release run compares its main
figures with ``runs/signoff.csv`` (run 21's rows), within 2%, and cannot record, so that file
still holds run 21.

Two earlier starts of the release run were stopped:

- At 9eabb46, after 30 minutes: the kernel stopped a routing tile of the bank's sign-off run
  for memory, with three partitions' sign-off runs on every core beside the top's layout (free
  memory fell to 0 GB). Since then each partition's sign-off run takes four cores, and the B0
  top's run waits for the A0 top's.
- At 1df7d78, at once: the sign-off command refuses ``--record`` with ``--release``, since a
  release compares its figures with the record. The Makefile now refuses the pair itself.

Steps
-----

Each step's verdict, as ``make signoff`` printed it (a step passes when its command exits 0; a
sign-off run under the release bars exits 1 on an open item)::

    PASS synth (15 s)
    PASS pnr-fsa_bank (192 s)
    PASS b0-fsa_bank (51 s)
    PASS pnr-fsa_reorder (468 s)
    PASS synth-top-views (18 s)
    PASS b0-fsa_reorder (98 s)
    PASS pnr-fsa_top (807 s)
    PASS fourstate (3 s)
    PASS b0-fsa_top (143 s)
    PASS flat-timing (188 s)
    PASS flat-timing-b0 (238 s)
    PASS signoff-fsa_bank (3527 s)
    FAIL signoff-fsa_bank-b0 (3660 s)
    PASS signoff-fsa_reorder (4427 s)
    FAIL scan-shift (3616 s)
    PASS scan-shift-b0 (2758 s)
    FAIL signoff-fsa_reorder-b0 (4090 s)
    PASS signoff-fsa_top (3641 s)
    FAIL targets (21 s)
    FAIL signoff-fsa_top-b0 (3743 s)
    FAIL targets-b0 (19 s)
    PASS handoff (180 s)

The run took 12,493 s (3 h 28 min). ``make signoff`` exited 2, since steps failed: the three
B0 sign-off runs and both target scripts on the items below, and the A0 scan shift on its
time-out.

Every layout is the same as run 21's, byte for byte: the final DEF of each level and revision
has the same MD5 sum in both runs, and each B0 DEF equals its A0 DEF. The B0 ECO again found no
net over 120 ps and no hold end failing at 10 ps at any level, and changed nothing::

    b0: A0 database, func fast setup 100.3 ps, hold 3.2 ps, 0 hold ends failing
    b0: A0 database, 0 nets over the transition limit at slow, 0 of them clock nets

Sign-off under the release bars
-------------------------------

==================  =====================================  =====================================
level               A0, under the release bars             B0, under the release bars
==================  =====================================  =====================================
``fsa_bank``        SIGNOFF PASS, 29 checks: setup +11.8,  SIGNOFF FAIL on frozen and goals
                    hold +8.1                              (tool): setup +11.8, hold +3.1
``fsa_reorder``     SIGNOFF PASS, 29 checks: setup +12.9,  SIGNOFF FAIL on frozen and goals
                    hold +9.2                              (tool): setup +12.9, hold +4.2
``fsa_top``         SIGNOFF PASS, 30 checks: setup +6.2,   SIGNOFF FAIL on frozen, goals and
                    hold +12.8                             levels (tool): setup +6.2, hold +7.8
==================  =====================================  =====================================

The A0 top's run::

    PASS  drc          3 of 3 items passed, 3624 s
            note: the deck ran on 278 of the die's 1386 windows; --seed draws others
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS fsa_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Slack is sign-off's worst, in ps, setup at SS and hold at FF in mode func. Every figure that
sign-off reports equals run 21's, and each run's ``record`` check passed (17 of 17 items within
2% of run 21's rows).

The B0 runs fail only on the items that ``signoff/pending`` lists as ``tool:`` rows: the frozen
check refuses a final layout that equals its start, so the goals on cells added and moved have
no figure, and the B0 top's ``levels`` check follows the partitions' B0 verdicts. Under the
release bars an open item fails, so these runs give SIGNOFF FAIL where run 21 gave SIGNOFF OPEN
on the same items::


    ERROR frozen       0 of 1 items passed, 17 s
            error run: frozen.start is the final layout itself [open: tool: ...]
    ERROR goals        2 of 4 items passed, 0 s
            error cells_added: this run measured no figure cells_added; ...
    SIGNOFF FAIL fsa_bank-b0 (not signed off): 28 passed; failed: frozen, goals; ...

    FAIL  levels       0 of 2 items passed, 0 s
            fail fsa_bank: build/signoff/fsa_bank-b0/report.json says FAIL [open: ...]
    SIGNOFF FAIL fsa_top-b0 (not signed off): 28 passed; failed: frozen, levels, goals; ...

The B0 limits themselves took effect and pass: each B0 run times hold with 10 ps of
uncertainty, 5 ps less slack than A0 on the same layout, and its electrical check holds the
transition to 120 ps (at the top the worst is 103.2 ps, on a clock leaf buffer's input, at SS).

Project scripts
---------------

=========================  ==============================  ==============================
script                     A0                              B0
=========================  ==============================  ==============================
flat timing                passes: setup +0.1, hold +11.5  passes: setup +0.1, hold +6.5
scan shift                 fails: the top timed out        passes on every chain
four-state                 passes                          not run on B0 (RTL only)
targets                    fails on register pairs alone   fails on register pairs alone
hand-off views             26 checks pass                  26 checks pass                
=========================  ==============================  ==============================

The A0 scan shift passed the bank's chain (9,024 flops) and the reorder engine's (7,204), and
the top's Poppy run was stopped by its time-out of 3,600 s, beside the partitions' sign-off
runs; in run 21 the whole step took 3,123 s. ``make scan-shift-fsa_top SCAN_TIMEOUT=7200 SCAN_DIR=build/scan-rerun`` in the same
checkout, beside the B0 top's sign-off run, then passed all seven of the top's chains in 3,060 s. The time-out is two hours since the
commit after the release.

The target script fails on one item, which the pending list holds: 73 register pairs across a
partition's edge are over 30 ps apart at SS (worst 47.3 ps, from the reorder engine's command
registers into ``u_bank0``) and 62 at FF (41.2 ps), as in run 21. The figures it judges pass:
SLVT 8.32% of the chip's cells (top 13.52%), hold buffers 8.98% of the top's cell area (bank
7.34%, reorder engine 2.15%), utilization at the floorplan 55.98% and 55.99%, channels 8.53 um,
IR drop of a partition and the top together 1.81% at most.

Not run or not finished
-----------------------

- ``--record``: a release run cannot record, so ``runs/signoff.csv`` holds run 21's rows, which
  every run's ``record`` check matched within 2%.
- The bench run ``intake_stall`` is outside sign-off's bench, which takes twelve runs.
- Sign-off's DRC at the top ran on 278 of 1,386 windows, as the command draws them.
- CI from a clean clone of 4ec09ef, with an empty home folder, passed 18 of 18 steps in 1,039 s.
  It ran beside the B0 top's sign-off run, under a watchdog that would have paused it below 6 GB
  of free memory; it was not paused.
