=========================================
Continuous integration from a clean clone
=========================================

The whole CI ran once from a fresh clone of commit c880db1, with an empty home folder and no
build folder, as `bash .ci/run`. It took 11 minutes 34 seconds on the shared machine and ended
with ``18 passed, 0 failed``. The slowest step is the top's bench with its mutants (694 s), which
runs beside the other three lanes.

From the top's sign-off report::

    PASS  design       14 of 14 items passed, 14 s
    PASS  bench        16 of 16 items passed, 191 s
    PASS  mutants      2 of 2 items passed, 690 s
    figures: bench_egress_beats_per_kcycle=962 bench_egress_frames_per_kcycle=164 bench_eg_latency_cycles=20

The mutant check caught 26 of 30 in the general draw and 18 of 20 in control logic. The lock
check had nothing to compare in the clone, which has no copy of the locked limits beside it, and
reported N/A there.

Survivors
---------

.. list-table::
   :header-rows: 1
   :widths: 10 40 50

   * - mutant
     - place
     - why no test reaches it
   * - 6
     - cost loop, a renormalization step
     - it moves the step to other cycles of its period, and a register write waits for the counts to settle, so no port differs
   * - 10
     - intake, skip priority when every queue is empty
     - it delays a skip by at most 16 cycles, and the specification states no cycle figure for a skip
   * - 12
     - ECC lane 6, uncorrectable flag
     - error injection flips lane 0 alone, so no input reaches it
   * - 19
     - core reset synchronizer, first stage
     - it releases reset one cycle early, and the specification states no exact cycle count
   * - 91, 94
     - reorder window, head after a skip and a restart timer
     - not worked on, since control logic is above its bar

Other steps: synthesis of each level, the bank's flow through global placement with its flow
check and one expected failure, equivalence of the stitched netlist (EQUIVALENT), the early
sign-off of every level (PARTIAL, every judged item passed), the floorplan check and its expected
failure, the four-state check and its expected failure, and the documents.
