====
Runs
====

Each row is one run of the flow on one level. Setup slack is at the slow corner (SS, 0.63 V,
100 C) with 5% derates and 28 ps of uncertainty, from estimated wires and ideal clocks until a
clock tree is built. Hold is not judged before the clock tree. Overflow is the global placement's
density overflow until global routing runs. Area is the standard-cell area of the placed
design, in um2. From run 8 on, slack is sign-off's on extracted wires, and overflow is global
routing's over the real capacity. A record in this folder gives the cause and the fix for each run that decided something.

.. csv-table::
   :header-rows: 1

   "run", "level", "commit", "WINDOW", "stage", "WNS (ps)", "TNS (ps)", "hold", "overflow", "DRC", "area (um2)", "record"
   "1", "all", "bb40800", "8, 16, 32", "synthesis", "see record", "see record", "not run", "not run", "not run", "see record", "`trial synthesis`_"
   "2", "fsa_bank", "5c89268", "16", "placement", "+34.7", "0", "not run", "3.0%", "not run", "11,483", "`trial placement`_"
   "2", "fsa_reorder", "5c89268", "16", "placement", "+46.0", "0", "not run", "3.0%", "not run", "7,685", "`trial placement`_"
   "2", "fsa_top", "5c89268", "16", "placement", "+57.8", "0", "not run", "3.0%", "not run", "104,589 (all)", "`trial placement`_"
   "3", "fsa_bank", "bb40800", "8", "placement", "+34.7", "0", "not run", "3.0%", "not run", "11,478", "`placement at WINDOW 8`_"
   "3", "fsa_reorder", "bb40800", "8", "placement", "+63.8", "0", "not run", "3.0%", "not run", "5,927", "`placement at WINDOW 8`_"
   "3", "fsa_top", "bb40800", "8", "placement", "+78.7", "0", "not run", "3.0%", "not run", "101,428 (all)", "`placement at WINDOW 8`_"
   "4", "fsa_top", "dbafaf0", "8", "bench, mutants", "not run", "not run", "not run", "not run", "not run", "not run", "`bench and mutants`_"
   "5", "all", "c880db1", "8", "CI: bench, mutants, early checks, bank to global placement", "not run", "not run", "not run", "see record", "not run", "not run", "`CI from a clean clone`_"
   "6", "fsa_bank", "23d49e0", "8", "routed, sign-off", "+25.4", "0", "-5.8 (FF)", "0", "3", "12,051 (with memories)", "`routing of the bank`_"
   "7", "all", "3540a29", "8", "make pnr from a clean clone: partitions routed, top placed on their routed views", "top +114.1", "0", "see run 6", "0", "bank 3, reorder 0", "see run 6", "`routing of the bank`_"
   "8", "fsa_bank", "8fa2cf6", "8", "routed, sign-off of the layout checks", "+7.4", "0", "+7.1 (FF)", "0", "0", "5,584", "`layout classes of the bank`_"
   "9", "fsa_bank", "9b1db15", "8", "routed with ECO, full sign-off", "+14.2", "0", "+10.6 (FF)", "0", "0", "5,655", "`layout of the frozen RTL`_"
   "9", "fsa_reorder", "9b1db15", "8", "routed with ECO, full sign-off", "+0.6", "0", "+11.4 (FF)", "0", "0", "5,634", "`layout of the frozen RTL`_"
   "9", "fsa_top", "9b1db15", "8", "routed with ECO, full sign-off, flat timing", "+22.4 (flat -6.6)", "0 (flat -6.6)", "+13.6 (FF)", "0", "0", "7,566 (own cells)", "`layout of the frozen RTL`_"
   "10", "fsa_bank", "00d805d", "8", "mutants", "not run", "not run", "not run", "not run", "not run", "not run", "`mutants of the bank`_"
   "11", "fsa_top", "611d7e3", "8", "synthesized on the partitions' final views, routed with ECO, full sign-off, flat timing", "+50.6 (flat -15.6)", "0 (flat -15.6)", "+15.4 (FF)", "0", "0", "7,637 (own cells)", "`layout of the frozen RTL`_"
   "12", "all", "e896018", "8", "slew to 112 ps, views with the port registers' insertion; flow and sign-off timing", "bank +14.1, reorder +3.1 (sign-off); top flat +1.3", "0", "bank +9.6, reorder +11.1 (FF)", "0", "not run", "see record", "`clocks and timing at partition edges`_"
   "13", "all", "1ab744f", "8", "constraints read again on the wires, trim of the partitions' clock pins; partitions' physical sign-off", "reorder +13.0 (sign-off), top flat +0.4", "0", "reorder +9.2 (FF)", "0", "reorder 0", "see record", "`clocks and timing at partition edges`_"
   "14", "fsa_top", "7ccbac4", "8", "trim by leaf size and level; sign-off timing", "+41.2 (flat +26.0)", "0", "+15.8 (FF)", "0", "not run", "see record", "`clocks and timing at partition edges`_"
   "15", "fsa_top", "abc3aba", "8", "trim by leaf size and threshold voltage; flat timing and targets", "+15.0 flow (flat +9.3)", "0", "+8.1 flow, flat +11.4 (FF)", "0", "not run", "see record", "`clocks and timing at partition edges`_"
   "16", "all", "705bdbe", "8", "bench with errors in every lane; mutants and gate simulation", "not run", "not run", "not run", "not run", "not run", "not run", "`error injection in every lane`_"
   "17", "all", "4fded17", "8", "B0 ECO on the A0 databases of runs 13 and 14", "see record", "see record", "see record", "0", "not run", "see record", "`the B0 stepping by a timing ECO`_"
   "18", "all, A0 and B0", "4873af9", "8", "make signoff from a clean checkout: layout, B0 ECO, full sign-off of six configurations, scripts, hand-off", "A0: bank +12.2, reorder +13.0, top +8.7; B0: bank +12.2, reorder +12.3, top +11.6", "0", "A0: +9.4, +9.2, +7.0; B0: +4.4, +4.2, +4.6 (FF)", "0", "0", "bank 5,659, reorder 5,580", "`closure run`_"
   "19", "fsa_top", "177881b", "8", "A0 ECO stage alone on run 18's databases: slew repair on routed wires, slew margins 0 and 30; sign-off timing and electrical; extraction against sign-off's", "+4.3 (sign-off, margin 30)", "0", "+5.7 (FF)", "0", "not run", "see record", "`slew in the A0 ECO`_"
   "20", "all", "4ce98a9, 85d17ed", "8", "make signoff from clean checkouts, both stopped: the top's ECO left -1.4 ps; then the drop walker's fix", "top -1.4 (flow on sign-off's extraction)", "see record", "see record", "0", "not run", "see record", "`slew in the A0 ECO`_"
   "21", "all, A0 and B0", "9d19d04", "8", "make signoff from a clean checkout: layout, B0 ECO (no change), sign-off of six configurations, scripts, hand-off", "A0: bank +11.8, reorder +12.9, top +6.2; B0: as A0", "0", "A0: +8.1, +9.2, +12.8; B0: +3.1, +4.2, +7.8 (FF)", "0", "0", "bank 5,661, reorder 5,580", "`closure run 21`_"
   "22", "all, A0 and B0", "4ec09ef", "8", "release run: make signoff SIGNOFF_RELEASE=1 from a clean checkout, every sign-off run under the release bars; layouts equal run 21's", "A0: bank +11.8, reorder +12.9, top +6.2; B0: as A0", "0", "A0: +8.1, +9.2, +12.8; B0: +3.1, +4.2, +7.8 (FF)", "0", "0", "bank 5,661, reorder 5,580", "`release run 22`_"
   "23", "all (the top's bench)", "82c21ec", "8", "sign-off's design, bench, coverage and mutants: the intake stall in sign-off's bench, reset and skip edges", "not run", "not run", "not run", "not run", "not run", "not run", "`bench in sign-off`_"
   "24", "fsa_top", "dd61b06", "8", "the top's ECO alone on run 22's routed database, partitions' clock pins aligned; flat timing and register pairs", "+11.4 flow (flat +11.3)", "0", "flat +11.5 (FF)", "0", "0", "see record", "`partition clocks aligned`_"
   "25", "all, A0 and B0", "5f6f32b", "8", "release run: make signoff SIGNOFF_RECORD=1 from a clean checkout; the top's ECO aligns the partitions' clock pins; every step passes", "A0: bank +11.8, reorder +12.9, top +10.9; B0: as A0", "0", "A0: +8.1, +9.2, +12.4; B0: +3.1, +4.2, +7.4 (FF)", "0", "0", "bank 5,661, reorder 5,580", "`release run 25`_"
   "26", "all, A0 and B0", "817c8f0", "8", "release run: make signoff SIGNOFF_RELEASE=1 from a clean checkout; the B0 frozen check starts from the A0 database; SIGNOFF PASS at every level and revision", "A0: bank +11.8, reorder +12.9, top +10.9; B0: as A0", "0", "A0: +8.1, +9.2, +12.4; B0: +3.1, +4.2, +7.4 (FF)", "0", "0", "bank 5,661, reorder 5,580", "`release run 26`_"
   "27", "all (the bench)", "5eeccac", "8", "sign-off's bench, coverage, gate simulation and mutants on run 26's layouts, with tests of every source; the top's DRC on two more draws of windows", "not run", "not run", "not run", "not run", "0 (DRC, seeds 1 and 2)", "not run", "`tests of every source`_"
   "28", "all, A0 and B0", "cf0fedf", "8", "make signoff SIGNOFF_RELEASE=1 from a clean checkout with the tests of every source; SIGNOFF PASS at every level and revision; layouts equal run 26's", "A0: bank +11.8, reorder +12.9, top +10.9; B0: as A0", "0", "A0: +8.1, +9.2, +12.4; B0: +3.1, +4.2, +7.4 (FF)", "0", "0", "bank 5,661, reorder 5,580", "`tests of every source`_"
   "29", "all", "4189548", "8", "bench: six new runs on the RTL of 82a2c8d and on the mended RTL", "not run", "not run", "not run", "not run", "not run", "not run", "`intake and port defects`_"
   "30", "fsa_bank, fsa_reorder", "4189548", "8", "routed, sign-off of each partition", "bank +11.8, reorder +9.5", "0", "+10.9, +3.9 (FF)", "0", "0", "bank 5,632, reorder 5,546", "`intake and port defects`_"
   "31", "fsa_top", "be7746c", "8", "routed with ECO: three layouts, the link inputs' hold buffers in the port strip", "-57.9, -22.2, +47.3 (flow on sign-off's extraction)", "see record", "+14.4, +5.5, +6.5 (FF)", "0", "636, 0, 0 (ECO)", "see record", "`intake and port defects`_"
   "32", "all, A0 and B0", "be7746c", "8", "make signoff SIGNOFF_RECORD=1 from a clean checkout; B0 reorder hold -1.1 ps at sign-off", "A0: bank +11.8, reorder +9.5, top +47.2", "0", "A0: +10.9, +3.9, +6.6; B0 reorder -1.1 (FF)", "0", "0", "bank 5,632, reorder 5,546", "`intake and port defects`_"
   "33", "all, A0 and B0", "f57bf01", "8", "make signoff SIGNOFF_RECORD=1 from a clean checkout, B0 hold guard of 2 ps; every step passes, SIGNOFF PASS at every level and revision", "A0: bank +11.8, reorder +9.5, top +47.2; B0: bank +11.8, reorder +9.3, top +47.2", "0", "A0: +10.9, +3.9, +6.6; B0: +5.9, +5.8, +6.4 (FF)", "0", "0", "bank 5,632, reorder 5,546", "`intake and port defects`_"
   "34", "fsa_reorder", "a92cb0f", "8", "trial synthesis of the intake's variants against the frozen outline", "not run", "not run", "not run", "not run", "not run", "see record", "`intake at the full rate`_"
   "35", "all (the bench)", "c09117a, af6f57b", "8", "bench: six runs at the full arrival rate on the RTL before and after the mend", "not run", "not run", "not run", "not run", "not run", "not run", "`intake at the full rate`_"
   "36", "all", "a92cb0f to 9fbcadf", "8", "layouts of the mended RTL on the frozen outlines: the intake queues as the ports' input registers, then input registers again", "reorder +1.1, then +5.3; bank +12.0; top +19.3 (flow)", "0", "bank +8.7, reorder +9.7 then +11.3, top +6.7 (FF, flow)", "0", "0", "see record", "`intake at the full rate`_"
   "37", "fsa_reorder (models)", "9245819", "8", "the pipeline model on the new intake: two faults of the walk's list", "not run", "not run", "not run", "not run", "not run", "not run", "`intake at the full rate`_"
   "38", "all, A0 and B0", "not kept", "8", "make signoff from a clean checkout; flat timing of B0 failed", "see record", "flat B0 hold TNS -10.5", "flat B0 -2.0 (FF)", "0", "not run", "see record", "`intake at the full rate`_"
   "39", "all, A0 and B0", "39a8701", "8", "make signoff from a clean checkout; flat timing of B0 failed at the top's outputs, cut short", "see record", "flat B0 hold TNS -10.5", "flat A0 +3.0, B0 -2.0 (FF)", "0", "not run", "see record", "`intake at the full rate`_"
   "40", "all, A0 and B0", "59fcbd8", "8", "make signoff from a clean checkout, the top's B0 outputs timed as flat; the reorder engine's sign-off failed on three router violations; stopped", "see record", "0", "flat B0 +6.6 (FF)", "0", "reorder 3", "see record", "`intake at the full rate`_"
   "41", "all, A0 and B0", "090fb4d", "8", "make signoff SIGNOFF_RECORD=1 from a clean checkout; SIGNOFF PASS at every level and revision; targets miss the reorder engine's utilization (57.2%) and the top's hold buffers (10.8%); bench-bad run again after a compiler was killed for memory", "A0: bank +12.3, reorder +5.2, top +50.8; B0: as A0", "0", "A0: +8.9, +11.7, +5.9; B0: +3.9, +6.7, +6.8 (FF)", "0", "0", "bank 5,692, reorder 5,787", "`intake at the full rate`_"
   "42", "fsa_reorder", "14e21a7", "8", "routed with ECO, sign-off of slack and electrical: stale bit for every slot, latched due and skip count, lowest source first", "+7.9", "0", "+10.6 (FF)", "0", "0", "5,420 (synthesis)", "`restarts and skips at the full rate`_"
   "43", "fsa_top", "090fb4d, bf939cc", "8", "routed with ECO, the top's hold repair on missed ends only; sign-off of slack and electrical on 090fb4d", "+63.6 (flow, 090fb4d)", "0", "+5.4 (FF, flow)", "0", "0", "hold buffers 7,366 (7.99%) against 10,154", "`restarts and skips at the full rate`_"
   "44", "fsa_reorder", "bf939cc, 2d0f1f9", "8", "routed with ECO; sign-off's routing and LVS checks failed on a short at a register file pin, then passed with m5 blocked at the pin edge", "+10.1 (flow)", "0", "+10.8 (FF, flow)", "0", "3, then 0", "5,365 (synthesis)", "`restarts and skips at the full rate`_"
   "45", "all, A0 and B0", "c3301d5", "8", "make signoff SIGNOFF_RECORD=1 from a clean checkout; A0 SIGNOFF PASS at every level, B0 SIGNOFF PASS at the bank and the reorder engine; stopped at six hours in the top's B0 sign-off; targets miss the reorder engine's utilization (60.0%) and SLVT share (36.2%)", "A0: bank +12.3, reorder +10.1, top +47.1; B0: bank +12.3, reorder +10.1", "0", "A0: +8.9, +11.0, +5.1; B0: +3.9, +6.0 (FF)", "0", "0", "bank 5,692, reorder 6,424", "`restarts and skips at the full rate`_"
   "46", "fsa_reorder", "c3301d5", "8", "routed with ECO, trial: every cell's threshold kept in the placement repair", "-41.0 (flow)", "not read", "+1.2 (FF, flow)", "0", "0", "SLVT 13.5%", "`restarts and skips at the full rate`_"
   "47", "fsa_reorder", "107ea27 with the change", "8", "trial: synthesis at high effort, -few_cells in the repairs after placement; stopped on the global routes", "-42.0 after the tree, -19.0 on global routes (flow)", "not read", "not run", "not read", "not run", "5,327 (synthesis)", "`threshold swaps under the cap`_"
   "48", "fsa_reorder", "107ea27 with the change", "8", "routed with ECO, trial: -few_cells in the repairs on the tree and the global routes; sign-off of slack and electrical", "+1.2", "0", "+10.6 (FF)", "0", "0", "SLVT 24.6%", "`threshold swaps under the cap`_"
   "49", "fsa_reorder", "107ea27 with the change", "8", "routed with ECO, trial: run 48 and set_opt_config -area_per_power 0.5", "+0.5 (flow)", "0", "+10.5 (FF, flow)", "0", "0", "SLVT 20.2%", "`threshold swaps under the cap`_"
   "50", "fsa_reorder", "107ea27 with the change", "8", "global routes from run 49's tree, trial: full repair, and threshold swaps barred", "+16.4 and +14.4 (flow)", "0", "not read", "not read", "not run", "SLVT 35.8% and 22.1%", "`threshold swaps under the cap`_"
   "51", "fsa_reorder", "107ea27 with the change", "8", "routed with ECO, trial: thresholds kept first, a full second pass under a budget of 20%, sizes and buffers alone in the ECO at the budget", "-11.3 (flow)", "not read", "+12.1 (FF, flow)", "0", "0", "SLVT 20.1%", "`threshold swaps under the cap`_"
   "52", "all, A0", "107ea27 with the change", "8", "routed with ECO: the cap of 877f442 without the ECO's hold change; the top's hold buffers missed (10.7%); sign-off of slack and electrical at the reorder engine", "bank +8.6 (flow), reorder +4.6, top +21.7 (flow)", "0", "bank +11.1 (flow), reorder +11.3, top +5.3 (flow)", "0", "0", "SLVT 4.2%, 15.1%, 6.9%", "`threshold swaps under the cap`_"
   "53", "fsa_top", "877f442", "8", "routed with ECO: the ECO's hold repair on missed ends only", "+21.8 (flow)", "0", "+5.3 (FF, flow)", "0", "0", "hold buffers 6,701 (7.1%), SLVT 7.9%", "`threshold swaps under the cap`_"
   "54", "all, A0 and B0", "877f442", "8", "make signoff SIGNOFF_RECORD=1 from a clean checkout; A0 SIGNOFF PASS at the bank; the reorder engine's A0 and B0 runs failed four checks whose timing audit did not finish in 60 minutes; the top's A0 run killed for memory, its B0 run failed only levels; the bank's B0 run passed when run again after its compiler was killed for memory; targets miss the reorder engine's utilization (60.0%), SLVT met (15.1%)", "A0: bank +8.2, reorder +4.6, top +21.8 (flow); B0: bank +8.2, reorder +4.6, top +26.3", "0", "A0: +11.0, +11.3, +5.3 (flow); B0: +6.0, +6.3, +6.4 (FF)", "0", "0", "SLVT 4.2%, 15.1%, 7.9%", "`threshold swaps under the cap`_"

The top's area counts the partitions' outlines as placed blocks until run 9, and its own cells
from run 9 on.

``signoff.csv`` is written by the sign-off command (``signoff run ... --record``, which
``make signoff SIGNOFF_RECORD=1`` passes): one row for each figure of the last recorded run of
each level. It holds run 41 for every level and revision.

.. _trial synthesis: 01_trial_synthesis.rst
.. _trial placement: 02_trial_placement.rst
.. _placement at WINDOW 8: 03_placement_window8.rst
.. _bench and mutants: 04_bench_and_mutants.rst
.. _CI from a clean clone: 05_ci_clean_clone.rst
.. _routing of the bank: 06_route_bank.rst
.. _layout classes of the bank: 07_bank_layout_classes.rst
.. _layout of the frozen RTL: 08_frozen_rtl_layout.rst
.. _mutants of the bank: 09_bank_mutants.rst
.. _clocks and timing at partition edges: 10_boundary_clocks.rst
.. _error injection in every lane: 11_bank_error_injection.rst
.. _the B0 stepping by a timing ECO: 12_b0_eco.rst
.. _closure run: 13_closure_run.rst
.. _slew in the A0 ECO: 14_eco_slew_and_extraction.rst
.. _closure run 21: 15_closure_run_21.rst
.. _release run 22: 16_release_run_22.rst
.. _bench in sign-off: 17_bench_in_signoff.rst
.. _partition clocks aligned: 18_partition_clock_alignment.rst
.. _release run 25: 19_release_run_25.rst
.. _release run 26: 20_release_run_26.rst
.. _tests of every source: 21_per_source_tests.rst
.. _intake and port defects: 22_intake_and_port_defects.rst
.. _intake at the full rate: 23_intake_at_full_rate.rst
.. _restarts and skips at the full rate: 24_restarts_and_skips.rst
.. _threshold swaps under the cap: 25_threshold_cap.rst
