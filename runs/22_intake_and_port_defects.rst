============================
Intake and port defects
============================

Simulation of ``fsa_top`` at its ports, on commit 82a2c8d, showed five defects with inputs that
the interface allows. Runs 29 to 33 mend them and sign the result off again.

The defects
-----------

1. The reorder intake register took one operation per cycle, which is exactly the largest
   arrival rate of the four banks together, and the banks have no ready. A skip, a restart's
   second pass, the restart walk and an arrival that waited for drop-queue room each took a
   cycle from the arrivals, so at the full rate every such cycle left one more arrival queued,
   and a full queue of 4 wrote over its oldest entry (findings 34 of the design review).
2. A resynchronizing arrival classified in the cycle of a release of its own source wrote the
   expected number in that cycle, and the release, which read its number back a cycle later as
   the expected number less 1, went out with the arriving number less 1 and that number's slot
   (finding 35).
3. The bank registered its link valid under its own reset alone, so a beat sampled at edge 6
   after a core reset was taken although ``pl_ready`` rose only at that edge (finding 36).
4. The sweep's stall of ``tm_dsc_ready`` was decided without the acceptance at that edge, so a
   free cycle at S+63 after a stall at S was followed by a stall anyway (finding 37).
5. The assertion on a skip's span required less than 8,192 numbers, which a legal timeout with
   nothing held can pass (finding 38).

Run 29: the bench, before and after
-----------------------------------

Six runs were added to the bench, each written from the interface and judged at the top's ports
and registers. On the RTL of 82a2c8d each failed, with the design's assertions on and, where the
function goes wrong, with them off (``+noassert``)::

    intake_full_rate   no_overflow in u_intake.g_queue[0] (assertions on); without them 60 of 60
                       sources that leave out no number have gaps, 235 drops against 0, bank 0
                       FREE_PAGES 56 at rest
    restart_streaming  no_overflow in u_intake.g_queue[2] with 3 held frames under three streams;
                       without it, egress frame src 5 seq 15100 matches no frame sent
    resync_release     E+1 or E+9002 wrong at offset 2, where the arrival meets the release:
                       egress frame src 6 seq 12516 matches no frame sent
    link_before_ready  page_ready in u_bank0.u_assembly; without it, tm_eg_* offers src 0 seq 0
                       len 0, which no link sent, after early beats at edge 6
    sweep_free_cycle   tm_dsc_ready low in the cycle after a free cycle 63 cycles after a sweep's
                       low cycle
    skip_span_8192     skip_forward in u_reorder.u_window (assertions on only; the function was
                       right)

After the mend every run of ``make bench`` passes, the earlier ones with their figures unchanged
(957 beats per 1,000 cycles, 20 cycles of latency). ``intake_full_rate`` carries 6,000 arrivals
in 6,000 cycles with a skip about every 100 cycles, and its longest wait from a last link beat to
the egress is 24 cycles. Sign-off takes at most 12 bench runs, so the new runs join the chains
``window,...`` and ``models,...``.

``make bench-bad`` plants each fault in a copy of the RTL and requires the named run to fail. Two
faults of the old skip path no longer had a place in the RTL and were rewritten for the new one:
``skip_waits`` lets a source step only in cycles with no op in the intake register, and fails
``intake_full_rate``, and ``timer_shared`` restarts every source's timer on any step, and fails
``staggered_skips`` (src 1 seq 3002 left 136 cycles after its last link beat, 59 to 109
expected).

The mend
--------

- The intake register takes an arrival in every cycle in which one is queued. A timed-out source
  with frames held passes one number per cycle beside the releases, lowest source first, through
  the per-source logic that a release uses, with no slot read and no command. A first version
  took the steps as grants of the release arbiter, and ``intake_full_rate`` then dropped 60
  frames of the source with gaps as overruns: at the full rate the releases need every cycle of
  the arbiter. The source under classification takes no step in that cycle, so an arrival of
  its missing head is stored (finding 41).
- A restart is classified in one pass. No grant is made in its cycle or the next, and the two rows
  of the source's slots are read in the two cycles after it, the row of the restarting frame's
  own slot first, into a register of WINDOW entries that then feeds the drop queues. A skip with
  nothing held takes only a cycle with no arrival queued.
- A release granted to the source under classification takes its number from the classification.
- Drops carry a page count in place of their length, which keeps the drop queues and the
  restart's register to 15 and 17 bits an entry. With full lengths the reorder engine's
  synthesized area came to 56.73% of its core, against 56% within 0.5 points. It is now
  55.99%, as before.
- The bank gates its link valid with ``pl_ready``, the sweep stalls only when the 62nd cycle
  accepts a frame descriptor, and the skip assertion allows 1 to 8,192 numbers.

The pipeline model now follows this intake (section *Protocol models* of the specification), and
with the own-number protection cleared it finds defect 2 through a resynchronization.

Run 30: partition sign-off on the new layouts
---------------------------------------------

``signoff run`` of each partition on its new layout passed every check but two. The design check
counted 13 bench runs, one more than it takes, which the chains above mend. The reorder engine's
record check compared the new wire length with the recorded one (2.8255e+05 against 2.7469e+05
um), which a run with ``SIGNOFF_RECORD=1`` records anew. Both mutant checks passed::

    bank:     survivors 19, 21 (all); 97, 98, 101 (control)
    reorder:  survivors 93, 102, 103, 109 (control)

Run 31: the top's layout
------------------------

The first layout of the top on the new partitions missed setup by 57.9 ps at SS, on the link
inputs::

    pl2_data[56] -> u_bank2/pl_data[56]   input buffer, hold buffer, six slew buffers   -57.9 ps

The hold buffer stood at x = 309 um, 48 um east of the pin and of its bank's pin, in the channel
between banks 2 and 3, and the slew buffers followed it there. The ECO's two rounds then added
1,761 cells and left 636 router violations, all in that channel. The top's hold repair at global
routing gives every link input about 14 ps of hold slack without a buffer, under its margin of
20 ps, so most of the 680 link bits took a hold buffer. The rows under the banks are a placement
region for the link ports' buffers, and the legalizer keeps other cells out of it, so the hold
buffers went to the channels. The ECO already let its own new cells join the region. In run 26,
on the same flow, fewer link bits fell under the margin, and the old RTL's layouts rebuilt here
gave run 26's DEFs again (MD5 871e0739, 4172c3d2 and 0d1977af), so the flow itself had not
changed.

Two changes follow, both in the top's hold repair at global routing: the new buffers go to the
middle of their nets and those of the link inputs join the port strip, as in the ECO, and the
link inputs are repaired to the partitions' margin of 12 ps.

======================================================  ===============  ===============  ===============
top, flow timing on sign-off's extraction               first layout     link margin      both changes
======================================================  ===============  ===============  ===============
hold buffers at global routing                          6,282            not counted      5,861
setup SS before the ECO (ps)                            -27.1            -17.5            +49.4
ECO cells added, router violations                      1,761, 636       1,654, 0         255, 0
setup SS / hold FF after the ECO (ps)                   -57.9 / +14.4    -22.2 / +5.5     +47.3 / +6.5
======================================================  ===============  ===============  ===============

In the first layout 951 of the hold buffers stood below y = 20 um, against 626 in run 26's.
With both changes 630 of them join the strip. The join alone, with the margin of 20 ps, read
+48.8 ps before the ECO with 6,263 hold buffers, and was not carried further, because the link
margin saves some 400 buffers at the top, whose hold buffers take 9% of its cell area against
a limit of 10%.

Run 32: the whole sign-off, and a B0 hold miss
----------------------------------------------

Run 32 is ``make signoff SIGNOFF_RECORD=1`` from a clean clone of be7746c. Every layout step and
every A0 sign-off passed, the B0 bank as well, and the routed top came out as in run 31 (DEF MD5
a2f58c6b)::

    SIGNOFF PASS fsa_bank: 27 passed
    SIGNOFF PASS fsa_reorder: 27 passed
    SIGNOFF PASS fsa_top: 28 passed
    SIGNOFF PASS fsa_bank-b0: 28 passed
    FAIL  slack   hold/func/FF: -0.001141 ns (at least 0), arr2_len[6] to arrival_len[34]$_DFF_P_/D;
                  1 of 15000 endpoints miss                                        fsa_reorder-b0

The B0 ECO read that path at +0.5 ps with B0's 10 ps of uncertainty, found no miss, and left the
A0 database as it was. Sign-off drives the input from its own model of the port, and read the
path 1.6 ps worse. The B0 ECO now times hold against 2 ps more uncertainty than the B0
constraints give, and on the same database it adds 23 cells and leaves +4.2 ps against that
figure.

The clone stood outside the project's parent folder, so sign-off's lock check had no lock to
compare and was not applicable. The B0 top's sign-off was killed by the kernel for want of memory
after its slack check had passed, when the next run began beside it, and ``targets-b0`` failed
for want of its report.

Run 33: both revisions signed off
---------------------------------

Run 33 is ``make signoff SIGNOFF_RECORD=1`` from a clean clone of f57bf01, as one command, in
5,860 s. Every step passed, and it recorded the figures in ``runs/signoff.csv``. The A0 layouts
equal run 32's (DEF MD5 ef9007d0, ffae3954 and a2f58c6b), and so does the B0 bank::

    SIGNOFF PASS fsa_bank: 28 passed          SIGNOFF PASS fsa_bank-b0: 29 passed
    SIGNOFF PASS fsa_reorder: 28 passed       SIGNOFF PASS fsa_reorder-b0: 29 passed
    SIGNOFF PASS fsa_top: 29 passed           SIGNOFF PASS fsa_top-b0: 30 passed
    PASS  goals   cells_added 23 (at most 1141), cells_moved 21 (at most 1902)    fsa_reorder-b0
    PASS  goals   cells_added 153 (at most 1665), cells_moved 37 (at most 2775)   fsa_top-b0

===========================================  =======================  ===========================
sign-off, setup SS / hold FF (ps)            run 26 (RTL of 817c8f0)  run 33
===========================================  =======================  ===========================
bank A0, B0                                  +11.8 / +8.1, +3.1       +11.8 / +10.9, +5.9
reorder engine A0, B0                        +12.9 / +9.2, +4.2       +9.5 / +3.9, +9.3 / +5.8
top A0, B0                                   +10.9 / +12.4, +7.4      +47.2 / +6.6, +6.4
flat timing A0, B0                           +11.3 / +11.5, +6.5      +30.0 / +11.4, +30.7 / +6.4
register pairs over 30 ps, worst at SS / FF  0, 29.1 / 28.7           0, 18.8 / 27.3
hold buffers of the top's cell area          8.99%                    6.41% (B0 6.56%)
mutants, all / control: bank, reorder, top   28/17, 26/14, 28/18      28/17, 30/16, 28/19
B0 cells added (reorder, top)                0, 0                     23, 153
===========================================  =======================  ===========================

Throughput (957 beats per 1,000 cycles) and latency (20 cycles) did not move. The reorder
engine's mutant survivors are control 93, 102, 103 and 109, and the top's 6 and 7 (a drop sent
without a credit, and the plane cost's renormalization) and control 91. The clone stood beside the
project's parent folder, so the lock check ran and passed at every level. CI ran from another
clean clone of f57bf01 with an empty home folder (``.ci/run``): 18 passed, 0 failed.
