==========================
Intake at the full rate
==========================

Simulation of ``fsa_top`` at its ports, on commit c09117a, showed that the reorder intake still
lost work at one arrival per cycle, four links streaming 64-byte frames back to back, which the
interface allows. The intake register took one operation per cycle, exactly the largest arrival
rate, and the banks cannot be held back, so any cycle that it gave to other work left one more
arrival queued for good. Runs 34 to 41 mend the cause and lay the design out again, and run 41 passes sign-off at every level and revision with two targets missed.

The defects
-----------

- A skip with nothing held waited for a cycle with no arrival queued, which never came while the
  links streamed, and every later frame of the source was dropped as an overrun (finding 47 of
  the design review).
- A restart with frames held waited in the intake register while the walk of an earlier one
  drained, and three such restarts within 4 cycles overflowed an intake queue (finding 48).
- Timed-out sources with frames held passed one number per cycle in all, so 16 of them took 123
  cycles to release their last frame, and a source whose own arrivals filled every cycle never
  stepped (finding 49).
- An arrival to be dropped waited for room in its bank's drop queue (finding 50).

The mend
--------

- A skip with nothing held is taken in the classification of the source's next arrival, which
  forms a third distance, to the newest overrun number plus 1, beside the other two. Whether the
  skip ends a restart span is stored with the newest overrun, since nothing moves the expected
  number while an overrun is kept. A free cycle still takes such a skip earlier, so that
  ``SKIP_COUNT`` grows without a further frame.
- Every timed-out source with frames held steps in the same cycle, and the source under
  classification takes its step in the classification, except for its head number, a restart,
  and a flagged frame whose step would end the restart span.
- A restart leaves the frames that it drops in their slots and lists them for a walk of 8
  restarts. A frame of the source stored in a listed slot reads the old entry at the edge that
  writes it, the walk reads the rest when no release or such read uses the port, and only a
  restart that finds the list full waits.
- Drops go to the banks on ports of their own, ``rel_drop`` and ``rel_drop_page``, without
  credits. The bank marks the frame's first page in a vector of 128 bits and walks marked frames
  to the frame's last page, whose link now points to itself. ``rel_drop_credit`` is gone.
- An arrival that finds its intake queue full is dropped to its own bank and counted, so no page
  is lost even where the list's wait remains.

Run 34: trial synthesis, and what fits the frozen outline
---------------------------------------------------------

The first form of the mend kept a stale bit for every slot of every source, so that no restart
would ever wait. It did not fit the reorder engine's outline, frozen at 56% within half a point::

    per-slot stale bits and their read-out   33,207 cells, 7,541 flops, area 5,394.4 um2
    the same without them                    29,915 cells, 7,029 flops, area 4,962.9 um2

That is 4.3 points of utilization. The list of restarts replaced it, and its size, the depth of
the intake queues and the depth of the drop queues were chosen among the variants that land
inside the window (utilization of the synthesized netlist over the frozen core of 9,848.3 um2):

=====================================  =========
queues, list, drop queues              at floorplan
=====================================  =========
2, 8, 4                                54.72%
2, 16, 4                               55.47%
3, 8, 4 (chosen)                       56.13%
2, 8, 8                                56.20%
3, 8, 8                                56.64%
3, 16, 4                               57.45%
=====================================  =========

Synthesis sizes for timing, so a small change of the RTL moves the area by up to a point, and
each figure above is of that variant's own netlist. With the arrival ports' input registers kept
(run 36) the chosen form reads 56.12%.

Run 35: the bench, before and after
-----------------------------------

Six runs were added to the bench, each written from the interface. On the RTL of c09117a::

    skip_streaming       src 60 delivered 0 frames, expected seq 6045 to 6051; 8 drops, 51 skips,
                         expected 1 and 44 (timeouts 8, 4 and 12 alike)
    restarts_streaming   no_overflow in u_intake.g_queue[3] (assertions on); without them 57 drops
                         against 21 and 385 frames not delivered
    parallel_skips       the last held frame left 67, 81 and 123 cycles after the write for 8, 10
                         and 16 sources, at most 40 expected
    own_stream_skip      E+1 left 180 cycles after its last link beat, 8 to 50 expected
    held_skip_streaming  (added with run 37's fault in mind; not run on c09117a)
    drops_streaming      passes: the reorder's own drop queues took the drops while the bank's
                         queue was full, so no arrival waited in this case

After the mend every run of ``make bench`` passes. ``parallel_skips`` releases the last held frame
25, 27 and 33 cycles after the write's result, against 22 and 28 before the change of findings
34 to 38, because every source steps 7 times before its release. Throughput (957 beats per 1,000
cycles) and latency (20 cycles) are unchanged. The ``workload_drops`` traffic drops frames 19, 27
and 28 of source 34 with one skip, as before.

``make bench-bad`` plants each fault in a copy of the RTL and requires the named run to fail. The
fault that kept the bank's drop walk from being set aside went with that walk. New faults walk
only a dropped frame's first page (``drops_streaming``), take no step in classification
(``own_stream_skip``), leave a skip with nothing held to free cycles (``skip_streaming``) and
overwrite a listed slot without reading it (``restarts_streaming``). The fault ``skip_waits``,
steps only in cycles with no arrival under classification, still passed ``intake_full_rate``,
whose source's own frames step it, so ``held_skip_streaming`` was written for it: three sources
with frames held send nothing more while the links stream, and under the fault each held frame
leaves only after the streams stop, 322 to 331 cycles after its last link beat.

Run 36: the layouts
-------------------

The first layout of the reorder engine, with the intake queues as the arrival ports' input
registers, missed setup at SS::

    arr3_valid -> u_intake.g_queue[3].u_queue.entries[128]   push enabling 42-bit entries   -11.5 ps

The entries then took the input in every cycle in which they were free, so that the valid drove
only the pointers. That layout read +6.9 ps, but its die came out 200.718 um wide, off the locked
202.554 um, and the bank's 95.418 um against 95.148 um: the floorplan sized the core from the
synthesized area at 56%, so any change of the netlist's area moved the outline. The floorplan
now keeps the frozen core (``CORE_WIDTH``, and ``CORE_HEIGHT`` for the reorder engine), and
utilization is judged on it.

The ports' 235 ps inside the partition also hold their hold buffers, and a write multiplexer
behind them left +1.1 ps; a clock gate for each entry instead, whose earlier clock the ports'
budget does not allow for, left -2.1 ps. Behind plain input registers, as before the change, the
layouts read:

======================================  ==============  ==============
flow timing after the ECO (ps)          setup SS        hold FF
======================================  ==============  ==============
bank                                    +12.0           +8.7
reorder engine, queues as inputs        +1.1            +9.7
reorder engine, input registers         +5.3            +11.3
top                                     +19.3           +6.7
======================================  ==============  ==============

``signoff run --only slack,electrical`` read +5.2 ps and +5.2 ps on the reorder engine with its
queues as inputs and +12.3 ps and +8.9 ps on the bank.

Run 37: the protocol models
---------------------------

The pipeline model, brought to the new intake, found two faults of the walk's list (specification,
*Protocol models*). A restart whose only held frame lay in its own slot, read out under the
write, put an empty entry on the list, and ``walk_start_room`` failed. A restart that waited for
room in a full list deadlocked the intake when the oldest entry was its own source's, because the
walk kept away from the source under classification. Both showed in a simulation of the RTL. A
restart now lists its entries only when some are left, and the walk reads any source's row: the
slots that it reads in a cycle are its own, and an arrival classified onto one of them writes
without a read-out.

Runs 38 and 39: hold at the B0 top's outputs
--------------------------------------------

Runs 38 and 39 were ``make signoff`` from clean checkouts, run 39 of 39a8701. Both failed flat
timing of B0 on the same path, while the A0 flat timing passed at +3.0 ps on it::

    PATH func hold fast -2.0 u_spray.spr_tag[13]$_SDFF_PP0_/QN tm_spr_tag[13]
    FIGURE func_hold_fast_tns_ps -10.5

Eight bits of ``tm_spr_tag`` failed, by 0.3 to 2.0 ps. Run 39 was cut short before the levels'
sign-off runs ended, and run 38's logs were not kept. The same layouts, built again from 39a8701,
gave the same figures.

The top's B0 ECO times the top on the partitions' views, and the port budgets count from the
register nearest the mean clock arrival. In that session the mean is taken over the top's own
registers (247.0 ps at FF), and the reference register, ``u_merge.side[0][3]``, is clocked at
263.3 ps. Flat timing takes the mean over every register of the chip, most of them in the
partitions, and picks ``u_bank2/u_read_pipe.rd_data[67]``, clocked at 288.1 ps. The required
time of a hold check at an output lies 25 ps later flat, so the ECO read +27.9 ps at
``tm_spr_tag[13]`` and repaired nothing there. Inputs are timed the other way round, so the ECO's
reading of them is the more pessimistic one.

Flat timing now writes each output's hold without the uncertainty, and the ECO moves the
required time of every output that reads better in its own session by the gap (up to 29.8 ps).
The B0 step of the top now waits for the A0 flat timing. On the layouts of 39a8701:

==========================================  ==============  ==============
top B0 ECO                                  run 39          fixed
==========================================  ==============  ==============
hold ends failing at 12 ps, before          65              82
cells added                                 100             136
flow hold at FF after the ECO               +5.7            +5.4
flat hold at FF, B0                         -2.0            +6.6
==========================================  ==============  ==============

Run 40: the restart burst and a router violation
------------------------------------------------

Run 40 was ``make signoff`` from a clean checkout of 59fcbd8, which holds the fix above. Every
layout step, the bench and its faults, flat timing of both revisions (B0 hold +6.6 ps), the scan
shifts and the bank's sign-off of both revisions passed. The reorder engine's sign-off failed on
three router violations on M4, left by the detailed router beside a pin of a register file and
its supply ring::

    fail rules/Lef58SpacingEndOfLine/M4: 1 in build/signoff/fsa_reorder/routing/violations.txt:
         inst:u_store.g_slot[1].u_slot.u_macro and net1367 at 146.756 33.516 um
    fail rules/Metal_Spacing/M4: 2 in build/signoff/fsa_reorder/routing/violations.txt: VSS and
         net1367 at 146.730 33.540 um, ...

The net joins the buffer ``rebuffer1367`` to the write data pins 61 and 29 of that register file.
Routing that net again alone, twice, left the same three violations. The run was stopped once
the RTL changed below, and the top's sign-off did not finish. The layout of the changed RTL
has no router violation.

Meanwhile a bench run of finding 40's burst, ``restart_burst``, was written from the interface:
12 sources with 7 frames held each restart in one burst while the links stream, so that 4 of
them wait for the walk's list and arrivals overflow their intake queues. It failed on the RTL of
59fcbd8. A full queue took in an arrival in a cycle in which its head left, and moved both
pointers, but wrote the entry only while the queue was not full. With the design's assertions
on, the bank's drop walker stopped the run on a page marked twice. Without them (the fault
``full_pop_unwritten`` of ``make bench-bad``, which plants that store again)::

    error: cycle 2037: src 1 seq 15030 lost, sent at cycle 1523, outside the waits (cycles 1383 to 1504)
    error: cycle 2037: 37 frames lost in all that no overflow explains
    error: cycle 2064: restart burst under four streams: 171 drops, 26 skips, 12 restarts, expected 159 26 12
    error: cycle 2586: bank 1 FREE_PAGES 127 at rest

The entry at the write pointer of a full queue is its head, so it now takes the input when the
head leaves (finding 59). The queue's own assertion against a push to a full queue went first, because the
interface makes that push a counted drop. The run then passes::

    restart burst: 12 restarts, 84 held frames dropped, 31 arrivals overflowed

The pop joins the write enable of the queue's entries, a path with about 190 ps to spare at SS
on the layout of run 40. Two faults in ``make bench-bad`` keep the test honest: the overflow not
dropped, and the old store at a full queue.

Run 41: both revisions pass sign-off, two targets missed
--------------------------------------------------------

Run 41 is ``make signoff SIGNOFF_RECORD=1`` from a clean checkout of 090fb4d, as one command, in
6,822 s. Every level and revision gives SIGNOFF PASS, and the figures are recorded in
``runs/signoff.csv``. Flat timing, the scan shifts, the four-state simulation and the hand-off
checks pass on both revisions. Three steps failed:

- ``bench-bad`` failed because the compiler of one planted fault was killed for want of memory,
  while a CI run went on beside the sign-off runs. Run again alone in the same checkout after
  the run, every fault failed its named run as it must (1,692 s).
- ``targets`` and ``targets-b0`` failed on two targets of the specification::

      CHECK FAIL: fsa_reorder utilization 57.2% at the floorplan against 56.0% within 0.5 points;
                  fsa_top hold buffers take 10.8% of the cell area

The mend of finding 59 put the pop into the write enable of the intake queues' entries, and
synthesis spent 103 um2 more on the reorder engine (5,103.2 against 5,000.4 um2). A form that
drops an arrival meeting a full queue even when its head leaves synthesized at 5,031.3 um2, about
56.4%, but loses up to one more arrival for each full queue after a burst, and was not laid out.
At the top, laid out again on the reorder engine's new views, 2,167 hold buffers end on the
merge's first-level registers of the banks' read data, against 150 in run 40's top. Its tree
clocks those registers later against the banks, and the cause in the tree was not found in this
run. Both stand in ``signoff/pending``.

=====================================  ==========  ==========  ==========
sign-off, worst slack (ps)             bank        reorder     top
=====================================  ==========  ==========  ==========
A0 setup SS                            +12.3       +5.2        +50.8
A0 hold FF                             +8.9        +11.7       +5.9
B0 hold FF                             +3.9        +6.7        +6.8
=====================================  ==========  ==========  ==========

Flat timing reads +41.1 ps of setup in both revisions and +11.6 ps (A0) and +6.6 ps (B0) of
hold. The top's B0 ECO moved the required time of 616 outputs by up to 17.4 ps, found 38 hold
ends failing against 12 ps and added 241 cells. It changed nothing in the bank and the reorder
engine, whose A0 hold already met the guarded figure. None of the 2,651 register pairs across
a partition's edge is clocked more than 30 ps apart (25.8 ps at SS, 27.9 ps at FF).

The bench gained three tests after the run, for four mutants that survived sign-off's draw in
runs 40 and 41 (an intake queue that overflows at 2 entries, a free cycle's skip given to source
29, and the bank's drop walker and link table with one address bit flipped). ``make bench``
passes, and each of the four is planted in ``make bench-bad`` and fails its run. The
partitions' sign-off configurations kept a run list of their own, which in run 41 lacked
``restart_burst`` as well. With the top's list (0a0b1aa), sign-off's bench, coverage and mutant
checks on run 41's build catch 29 of 30 in each partition. Survivor 9 of the reorder engine stays
although hand-made copies of it fail ``every_source``, and survivor 20 of the bank is a clear of
the link table in reset, which no port sequence can show.
