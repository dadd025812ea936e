=============================
Threshold swaps under the cap
=============================

Run 45 missed two targets of the reorder engine: 60.0% utilization at the floorplan against 56%
within half a point, and 36.2% SLVT cells against at most 25%. Runs 47 to 53 find the cause of
the SLVT share, hold the A0 flow's threshold swaps under the cap at every level, and try what
synthesis and the RTL can give back in area. Each trial is a layout of the reorder engine of
107ea27 (the RTL of c3301d5) with the change named, unless a row says otherwise.

Where the swaps came from
-------------------------

The SLVT share of the reorder engine's cells after each stage of run 45's layout, counted from
each stage's DEF::

    synthesis             5.6%
    global placement     13.9%   (timing-driven placement)
    placement repair     24.1%   (WNS -169.2 ps, 2,832 ends: 16,901 threshold swaps)
    clock tree           31.9%   (31 ends at -5.5 ps: 27,392 cells resized, 18,139 by threshold)
    global routes        36.2%   (40 ends at -33.5 ps: 10,575 cells resized, 6,061 by threshold)

So two thirds of the share came after placement, from repairs of a few ends. The router notes the
cause itself: ``RSZ-9969 Before detailed routing all cells are sized together, for slack and area,
whichever ends fail: most of these are on paths that met.`` The repair also takes a threshold swap,
which costs no area, before a size or a buffer.

Run 47: synthesis at high effort
--------------------------------

The reorder engine's synthesis misses its clock by 235 ps by gatesyn's estimate (FLOW-042), so it
aims every path at what is in reach. At ``synthesize -effort high`` it gives 5,326.7 um2 against
5,365.3 um2 (0.4 points of utilization) and misses by 167 ps. Laid out with ``-few_cells`` in the
repairs after placement, that netlist missed setup by 42.0 ps after the clock tree (+28.1 ps for
the medium-effort netlist under the same flow), and by 19.0 ps on the global routes. It was
stopped there and is not kept.

Runs 48 to 50: the repairs after placement
------------------------------------------

=================================================  ========  ==========  ==================
reorder engine, change                             SLVT      setup (ps)  where
=================================================  ========  ==========  ==================
run 45 flow                                        36.2%     +10.1       sign-off
48: ``-few_cells`` on the tree and global routes   24.6%     +1.2        sign-off
49: 48 and ``-area_per_power 0.5``                 20.2%     +0.5        flow, final timing
50a: 49's tree, full repair on global routes       35.8%     +16.4       flow, global routes
50b: 49's tree, ``-skip_vt_swap`` there            22.1%     +14.4       flow, global routes
=================================================  ========  ==========  ==================

``-few_cells`` left the global routes' repair short (-54.0 to -23.9 ps before hold repair), and
the ECO on the routed database made up the rest with little in hand. The full repair on 49's tree
swapped 6,500 thresholds in one call, while the same repair with thresholds barred met setup with
2 ps less slack. Power recovery (``repair_timing -recover_power 100``) on run 45's global routes
changed nothing: it takes itself back while any end misses.

Run 51: thresholds kept first
-----------------------------

Each setup repair before routing now runs first with every threshold kept, and a second pass
swaps thresholds only if ends are still under the margin and SLVT cells are under a budget of 20%.
The first form ran that second pass in full: on the global routes it took the reorder engine from
14.4% to 35.3% at once. The same form in the ECO on the routed database, with the share at the
budget, sized and buffered instead of swapping, rerouted 7,371 nets in one round and lost 8 ps
(-2.0 to -9.7 ps). Both turned:

- Before routing, the second pass swaps on the failing paths alone (``-few_cells``).
- On the routed database a swap keeps the footprint and every wire, so the ECO swaps first while
  SLVT cells are under 23%, and only sizes and buffers above that.

Run 52: the flow of every level
-------------------------------

=================  =========  =========  ==========  ================  ===============
level              SLVT       SLVT       setup (ps)  hold (ps)         hold buffers
                   run 45     run 52     SS          FF                (cell area)
=================  =========  =========  ==========  ================  ===============
``fsa_bank``       5.2%       4.2%       +8.6        +11.1             7.44%
``fsa_reorder``    36.2%      15.1%      +4.6        +11.3             1.61%
``fsa_top``        12.0%      6.9%       +21.7       +5.3              10.71%
=================  =========  =========  ==========  ================  ===============

The reorder engine's figures are sign-off's (``signoff run --only slack,electrical``); the
others are the flow's final timing, and hold buffers are counted from the final DEF by the
target script's rule. The reorder engine's worst setup paths now run from its input ports
through the hold buffers that the input margin asks for; its worst register-to-register path
has 28.1 ps (36.7 ps in run 45's layout).

The top missed the hold buffer target. Its ECO on the routed database padded 3,661 ends that met
the 5 ps margin narrowly (``RSZ-9495``) with 3,654 buffers. The repair on global routes at the top
already mends only ends that miss (run 43); the ECO now does the same where ``HOLD_MISSED_ONLY``
is set.

Run 53: the top's ECO on missed ends
------------------------------------

With the ECO's hold repair on missed ends only (877f442), the top's ECO added 135 cells in one
round, against 3,789, and the top holds 6,701 hold buffers (7.1% of the cell area) with setup
+21.8 ps at SS and hold +5.3 ps at FF in the flow.

The B0 ECO's count of the share on its final database was seen to fail once: ``make b0-fsa_bank
SLVT_CAP_PCT=1`` on run 52's bank, whose B0 database needed no repair round, stopped with::

    b0: SLVT 1425 of 34095 cells (4.2%) in the B0 database
    b0: FAIL SLVT share over 1%

Before the change, a database that needed no round was never counted.

Area
----

No change to the netlist was kept. A synthesis of the reorder engine with 2-bit timers, made only
to measure them, gave 4,831.8 um2: the 64 tick timers of 16 bits, with their live comparison
against ``REORDER_TIMEOUT`` that the interface states, take some 530 um2 of cells and 65 um2 more
as scan flops, about six points of utilization. Stopping each timer once its source is due, in
place of its saturation, gave back 2 um2 (5,363.4 um2). Synthesis at high effort gave 39 um2
(run 47). 56.5% at the floorplan needs some 330 um2 less than 5,365.3 um2.

Run 54: sign-off from a clean checkout
--------------------------------------

Run 54 is ``make signoff SIGNOFF_RECORD=1`` from a clean checkout of 877f442, as one command. Its
layouts equal those of runs 52 and 53 (the final DEFs are the same files). It recorded the
figures of its sign-off runs in ``runs/signoff.csv``.

- The bank gives A0 SIGNOFF PASS: setup +8.2 ps at SS, hold +11.0 ps at FF.
- The reorder engine's A0 run passed 24 checks, slack among them (setup +4.6 ps, hold +11.3 ps),
  and mutants with all 30 caught. Four checks failed on one cause::

      ERROR sdc          0 of 1 items passed, 7628 s
              error run: openroad had not finished after 60 minutes (patience = 3 triples every
              time-out); see .../signoff/fsa_reorder/timing/func/SS/audit.log

  The audit times every input port on its own before and after the exceptions. Its log of
  results shows the first pass over 400 ports done in 53 minutes, and then nothing more. The
  bank's audit took 45 minutes. Three partitions' sign-off runs and the bench faults' compilers
  shared the machine, and the reorder engine's B0 audit, started while memory was short,
  timed 10 ports in its first 27 minutes. The reorder engine's configurations now take a
  patience of 6 (ce5ec74).
- The bank's B0 run failed its bench when the compiler was killed for memory::

      error run: make exited with 2: c++: fatal error: Killed signal terminated program cc1plus

  It was started again by hand in the same build while the run went on. With that second run,
  the reorder engine's B0 run and the top's A0 run each compiling benches, the machine ran out
  of memory, and the top's A0 run was killed after 12 minutes with 6 checks passed
  (``make[2]: *** [Makefile:128: signoff-fsa_top] Killed``).
- The target script passes the SLVT share at every level and the chip (bank 4.2%, reorder
  engine 15.1%, top 7.9%, chip 7.1%) and the hold buffers (7.4%, 1.6%, 7.1%), and fails on the
  reorder engine's utilization (60.0%) and on the top's sign-off figures, which it could not read.
- Flat timing gives +20.4 ps of setup and +6.1 ps of hold in both revisions. The scan shifts of
  both revisions, the four-state simulation, the bench and its faults pass. Register pairs
  across the partitions' edges stay within 30 ps (worst 29.7 ps at SS, 21.9 ps at FF).
- B0: the bank's second run gives SIGNOFF PASS (setup +8.2 ps, hold +6.0 ps). The reorder
  engine's B0 run fails the same four checks on the same cause, with 25 passed (setup +4.6 ps,
  hold +6.3 ps). The top's B0 run passes 29 checks (setup +26.3 ps, hold +6.4 ps, IR drop
  1.32%, mutants 27 of 30 and 20 of 20) and fails one::

      FAIL  levels       1 of 2 items passed, 0 s
              fail fsa_reorder: build/signoff/fsa_reorder-b0/report.json says FAIL

  The B0 ECO added 133 cells to the top (0.24%) and moved 47, and none to the partitions, whose
  B0 databases keep 4.2% and 15.1% SLVT. The B0 target script fails on the reorder engine's
  utilization alone (the top's hold buffers 7.2%, its SLVT share 7.7%), and the hand-off checks
  pass. The run took 14,383 s.
