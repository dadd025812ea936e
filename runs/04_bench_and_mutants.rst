===================
Bench and mutants
===================

The sign-off command ran the testbench on the RTL of commit dbafaf0 (`--only lock,design,bench`
on fsa_top) and then its mutant check on the same commit. The testbench was written from the
specification and has twelve runs.

=============  =========  =====================================================
run            verdict    figures
=============  =========  =====================================================
workload       pass       egress_beats_per_kcycle 962, egress_frames_per_kcycle 164
latency        pass       eg_latency_cycles 20
resets         pass
ecc            pass
config         pass
bandwidth      pass       a jumbo frame from one bank while its link streams: 808 beats per 1,000 cycles
deadlock       pass
backpressure   pass
restart        pass
window         pass
random         pass
models         pass
=============  =========  =====================================================

From the sign-off report::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 28 s
    PASS  bench        16 of 16 items passed, 119 s
    figures: bench_egress_beats_per_kcycle=962 bench_egress_frames_per_kcycle=164 bench_eg_latency_cycles=20

Both figures meet the specification's goals (at least 950 beats per 1,000 cycles, at most 24
cycles of latency).

Causes and fixes on the way
---------------------------

The configuration run waited for every result while descriptor traffic still ran, which no
design can satisfy, and the backpressure run sent a burst whose frames arrived 16 numbers
ahead of the expected number, beyond WINDOW, so they were overruns by the rules. Both were
faults of the testbench and were corrected against the interface specification. The first
mutant check could not build its bench, because the simulator's split build rejects a recursive
task that waits; the task was rewritten without recursion.

Mutants
-------

The mutant check ran for 582 s (about 56 minutes of processor time on the shared machine)::

    FAIL  mutants      1 of 2 items passed, 582 s
          fail all: 73.333 % (at least 85), 22 of 30 caught (0 others proved equivalent)

The control-logic item passed its bar. The eight survivors of the general draw are in the
bank's filter of beats before a first beat after reset, the reorder engine's drop credits,
a renormalization step of the cost loop, the skip priority of the intake, the uncorrectable
flag of ECC lane 6, the bank sequencer's tail, the first stage of the core reset synchronizer,
and the restart walk of a full window. Lane 6 cannot be reached from the ports, because error
injection flips bits of lane 0 alone. The others get better tests.
