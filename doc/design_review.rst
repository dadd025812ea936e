=============================
Southport-FSA design review
=============================

The plan of Southport-FSA was reviewed before design work began, by reviewers who had no part in
it and who had only the requirements and the plan. They worked concrete cases through it by hand,
recomputed its area, pin, timing, power and latency budgets, and reported only faults that they
could show with a failing case. The figures in the table are their hand calculations. Findings 1
to 9 are serious and 10 to 18 moderate. All fixes are now part of the specification.

The last column names the testbench runs, protocol models and checks that cover each finding.
The testbench runs are ``workload``, ``latency``, ``resets``, ``ecc``, ``config``, ``bandwidth``,
``deadlock``, ``backpressure``, ``restart`` (with ``restarts_streaming``, ``drops_streaming``,
``parallel_skips`` and ``restart_burst`` after it), ``window`` (with the ``intake_stall``, ``staggered_skips`` and
``every_source`` tests after it), ``random``, ``models``, which holds the protocol models'
counterexamples at design size, and ``intake_full_rate``, ``restart_streaming``,
``resync_release``, ``skip_streaming``, ``own_stream_skip``, ``link_before_ready``,
``sweep_free_cycle`` and ``skip_span_8192``.

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 33 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - With all links at full rate and 9,216-byte frames, bank 0 still writes a row every 4
       cycles while its frame is at the merge head, so the frame leaves at 0.75 beat per cycle.
       A bank has 512 bits of macro bandwidth per cycle and needs 640.
     - serious
     - The bank bandwidth is stated, and a read FIFO of at least 8 rows lets each bank read its
       released frames ahead of the merge. One idle cycle in four for a long frame from one bank
       whose link streams is a stated limit.
     - ``workload``, ``bandwidth``
   * - 2
     - One 9,216-byte frame in bank 0, link idle. A pop registered at the top reaches the bank a
       cycle later and the row returns a cycle after that, so a 4-row FIFO takes about 288
       cycles for the frame's 144 rows.
     - serious
     - The merge pops with a registered pop against a count of the rows that the bank has
       promised, and the read FIFO of at least 8 rows covers that loop.
     - ``bandwidth``
   * - 3
     - With 72-page frames, plane 0 delivers A1 then B0 and plane 1 delivers B1 then A0. A1 and
       B1 are held, neither bank has room for A0 or B0, and only a timeout breaks the wait, which
       does not come if the timebase stops.
     - serious
     - The timeout breaks the wait, and the loss of the frame that was waited for is a stated
       limit. Ticks fall back to the core clock when the timebase stops.
     - ``deadlock``, with ticks running and with ``ts_rst_n`` held, and the message model
   * - 4
     - ``tm_eg_ready`` low for 4,000 cycles. The banks fill, A0 waits behind link 0's credits
       while A1 is held, A's timer expires, and A0 is later dropped as late.
     - serious
     - Timers do not advance while the egress output holds a beat that ``tm_eg_ready`` has not
       taken.
     - ``backpressure``
   * - 5
     - Both ends reset and A1 arrives before A0, sets the expected number to 1 and is released
       before A0. If the sender alone resets and its restart frame is overtaken or lost, the new
       frames are judged against the old numbering and dropped as late.
     - serious
     - All frames numbered below 32 in the first pass after a sender reset carry the restart
       flag. The first flagged arrival sets the expected number to 0 and stores the frame at its
       slot, and later flagged frames of that restart are stored normally.
     - ``restart`` and the message model
   * - 6
     - WINDOW 16, expected 100. Frame 100 is a jumbo frame on plane 0 and frames 101 to 140 are
       short on the other planes. 116 to 140 overrun, each later frame overruns or is late, and
       the timer does not run because nothing is held, so the source is dead for about 16,000
       frames.
     - serious
     - An overrun also runs the timer, and a timeout with nothing held moves the expected number
       past the overruns. The plan's first form of this move was faulty (finding 19).
     - ``window`` and liveness in the message model
   * - 7
     - Bank 0 holds 100 pages with a frame half delivered when ``rst_n`` is asserted. After reset
       its free map has 128 pages, but the far end still counts 28 credits and cannot send a
       72-page frame.
     - serious
     - ``plN_ready`` is low in reset, and the far end zeroes its credits and abandons its frame.
       After reset the bank grants all 128 pages and ignores beats until a first beat.
     - ``resets``
   * - 8
     - A flowlet with a frame every 1 us and a gap of 2 us stays on plane 2 after plane 2 is
       disabled, and its frames are lost. The disabled plane's count stays the least, so the
       other counts grow without bound and wrap.
     - serious
     - A flowlet on a disabled plane moves at its next frame. Counts are brought back by the
       least among the enabled planes, and a disabled plane's count is held at that least.
     - ``config``
   * - 9
     - The macro columns are 84 + 84 um and 84 + 84 + 42 um. The second is 210 um against a
       bank 175 um tall, and a bank of 100 x 214 um falls to 45% utilization.
     - serious
     - The check macro joins one column, which sets a bank height of about 215 um, and the die
       estimate grows to match. The trial placement sets the outlines.
     - floorplan check script, early sign-off run
   * - 10
     - Counting the edge from the link pins into the input register, the first latency table
       reached edge 24 and left no spare.
     - moderate
     - The table counts that edge and leaves spare cycles that belong to no unit. The latency is
       measured from pin cycle to pin cycle.
     - ``latency``
   * - 11
     - The throughput figure counted beats in 8,000 cycles under a per-thousand name, and the
       frame sizes were free, so short and jumbo frames gave very different answers.
     - moderate
     - The figure is normalized to a thousand cycles, the mix is 64, 576 and 1,518 bytes in the
       ratio 7:4:1, and the run also prints frames per thousand cycles.
     - ``workload``
   * - 12
     - 65-byte frames back to back. One row buffer completes at cycle 4 and the other at cycle
       5, and the next frame needs the first buffer at cycle 6, so a fixed four-cycle wait for
       the macros loses a beat while reads hold them.
     - moderate
     - A finished row takes the macros at the latest in the last cycle before the next beat
       needs its buffer.
     - ``bandwidth``, ``random``
   * - 13
     - 15 numbers missing in a row cost 15 timeouts, and new frames overrun meanwhile.
     - moderate
     - A timeout moves the expected number to the oldest held frame and counts each number
       passed over.
     - ``window``
   * - 14
     - An arrival judged against the old expected number while a skip is in the pipeline is
       written into a slot that now belongs to N + 16, and an arrival into a valid slot
       overwrites it. Either way up to 72 pages are not returned.
     - moderate
     - An arrival into a valid slot is dropped and counted, and the expected number is bypassed
       from releases and skips to the classification.
     - ``window`` and the pipeline model
   * - 15
     - ``tm_dsc_ready`` rises as reset ends, and the first descriptor reads an unknown valid bit
       from the flowlet table, so ``tm_spr_*`` carries an unknown plane.
     - moderate
     - The table is cleared after reset, one row per cycle, with ``tm_dsc_ready`` low until the
       clear ends.
     - ``resets``, the four-state reset simulation, and the scan shift simulation followed by
       reset and traffic
   * - 16
     - Over the west half the band lies between the banks and ``u_reorder``, and about 520
       read-bus wires turn east there. A 10 um channel has about 450 usable tracks.
     - moderate
     - The band is a placement region of the top, sized from the track count, with the first
       merge levels at the east ends of banks 1 and 3.
     - floorplan check script, early sign-off run, global-route overflow in the CI flow run
   * - 17
     - The least of four counts, a subtraction, the backlog addition, the choice of the least
       cost and the length addition add up to about 1.3 ns at the slow corner.
     - moderate
     - The loop compares count plus a registered backlog term and adds a precomputed count plus
       length, and the counts are renormalized outside it.
     - slow-corner synthesis report, and ``config`` and ``workload`` against the reference model
   * - 18
     - One active source with ``tm_eg_ready`` low. Its window fills with in-order frames, and its
       further frames are dropped as overruns although pages are free.
     - moderate
     - The release queues and the order queue take in-order frames out of the window while the
       egress is held, up to 16 frames for each bank, and the loss beyond them is a stated
       limit.
     - ``backpressure``


Architecture changes
====================

The findings below came after the plan review, from work on the RTL and the protocol models,
and three of them changed the architecture. Each failing case was shown by a unit test of a
partition, by the message model or by the testbench, and the figures are from those runs.
Findings 24 to 31 came from a second review of the plan's reorder and spray rules, which worked
its cases by hand at WINDOW 16. Each case was scaled to WINDOW 8 and run as a testbench case on
the design before any change, and the last column says whether it failed there.

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 33 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 19
     - The fix of finding 6 moves the expected number to the newest overrun less WINDOW - 1.
       Every number up to the newest overrun N is already sent and lost, so the next in-order
       frame, N + 1, lies WINDOW past the new expected number and overruns, as does every later
       one, and each timeout repeats the move. A unit test released 0 of 60 frames after a
       burst.
     - serious
     - A timeout with nothing held moves the expected number past the newest overrun, to N + 1,
       and counts every number passed over as skipped. The same unit test then released 46 of 60
       frames.
     - ``window``, and both protocol models, which follow the rule as built. Neither model
       tells the old target from the new one, since the old one keeps order and loses frames.
   * - 20
     - Found by the message model. The sender resets, so its frames 0 to 31 carry the restart
       flag, and A5 is delayed in a plane. The receiver resets, A32 to A39 arrive and are
       released, A32 through the unsynchronized case. A5 then arrives with its flag while the
       source is not restarting, is taken as a restart and, after a skip, is released after A39.
       A40 and later overrun.
     - serious
     - The unsynchronized case also starts a restart span, and a span ends after 32 numbers
       counted from its start, in releases and skipped numbers. A5 is then dropped as late and
       A40 follows A39.
     - message model, whose variant without the fix ends in an error trace, and the ``models``
       run.
   * - 21
     - Found by the message model. After a sender reset, A0 (flagged) waits behind a full bank
       while A1 is held, and a timeout skips 0. A1 to A40 are released and the restart span
       ends. A0 then arrives with its flag, is taken as a new restart, and is released after
       A40.
     - moderate
     - None is possible with a one-bit flag, which cannot tell this frame from the first frame
       of a second sender reset. Both cases are stated limits: a flagged frame after the span is
       a new restart, and a sender reset within 32 numbers of the last restart or
       synchronization is not recognized.
     - message model, whose variant that lets such a frame arrive ends in an error trace, and the
       ``models`` run, which checks the stated outcome.
   * - 22
     - One source with ``tm_eg_ready`` held low for 2,000 cycles. Drops waited behind releases
       in the bank's single in-order command queue, so the reorder partition's drop queues filled
       and its intake queues overflowed.
     - serious
     - Each bank has a separate drop queue of 8 with its own credit port, and a drop walker
       returns pages in the cycles in which the read sequencer returns none. Releases run in
       order among themselves, and so do drops. The same case then gave 159 drops, 65 releases
       and every credit back.
     - ``backpressure``
   * - 23
     - Found by reasoning, then by the directed test. A late copy of a 9,216-byte frame is dropped in
       bank 0, whose walker then needs 72 cycles to return its pages. Short frames dropped in bank
       0 meanwhile fill its drop queue (8) and the reorder partition's drop queue for bank 0
       (4). The next arrival for bank 0 then waits in the intake register, which stops the
       intake for every bank, and arrivals of the other banks, at up to one every 4 cycles each,
       overflow their 4-entry intake queues in about 16 cycles. The ``window`` run sends the
       drops into an otherwise idle design and passes with up to 60 short copies.
     - moderate
     - Fixed in the bank's drop walker. A drop that waits in the queue sets the walk in progress
       aside at its next page, and the walk resumes once the queue is empty, so short drops no
       longer wait 72 cycles and hold the credits (16 registers, 9.4 um2). Before the fix the
       directed test lost 132 of 600 in-order frames (bank 1's intake queue overflowed).
       Holding back only bank 0's arrivals at the intake was also tried, and bank 0's own intake
       queue then overflowed, because about 21 arrivals reach it during the walk.
     - ``intake_stall``, a test that follows ``window`` in one run after a core reset; ``window``
       reaches the set-aside walk 11 times
   * - 24
     - The plan's skip with nothing held, to the newest overrun less WINDOW - 1, reached through
       a held egress. 100 to 115 wait and 116 to 199 overrun. After the hold, 200 overruns
       alone, the timeout moves the expected number to 185, and 201 and every later frame
       overrun again.
     - serious
     - Already handled by the fix of finding 19: the skip goes to the newest overrun plus 1.
     - ``backpressure``, which keeps 30 of 100 frames under the hold, overruns 100 alone and
       sees the next 10 delivered after one timeout. It passed before any change.
   * - 25
     - A hold long enough for the overruns of a source to reach the late distance. With 100 to
       115 waiting and the source at 9,100 when the egress resumes, 9,101 has a distance of
       8,985 and is late. The releases after the hold clear the overrun state, so the timer
       never runs and 7,399 good frames are dropped until the numbers wrap.
     - serious
     - An overrun at a distance of 4,096 or more sets a resynchronization bit for its source,
       and a frame stored in the window clears it. While it is set and the source holds no
       frame, a late arrival that is not within 4,096 numbers behind the expected number sets
       the expected number as an unsynchronized one does. Taking any arrival, as first drafted,
       let an overtaken frame set the expected number back, which the message model showed.
       One flop for each source, 64 in all.
     - ``backpressure``, 8,300 frames of 64 bytes on four planes under a hold, then 20 more.
       Before the fix none of the 20 was delivered, after it all were. ``restart`` holds the
       message model's trace at design size, and the message model checks order with the
       bit.
   * - 26
     - After a sender reset, flagged 20 overtakes 0 to 19. The plan's restart row stores it at
       its slot without a distance check, so it takes slot 4, the real 4 is dropped as a
       duplicate and 20 is released as number 4.
     - serious
     - Already handled: the restart row sets the expected number to 0 and then classifies the
       frame by distance, so 20 is dropped as an overrun and its number skipped later.
     - ``restart``, flagged 12 before 0 to 11 with a frame held, and flagged 31 before 0 to 30,
       against the reference model. It passed before any change.
   * - 27
     - After a restart, with 41 expected and nothing held, frame 5,000 of the numbering before
       the sender reset arrives. It overruns at a distance of 4,959, the timeout moves the
       expected number to 5,001, and 41 to 5,000 are all dropped as late.
     - serious
     - The fix of finding 25: the far overrun marks the source, and 41 sets the expected number
       again.
     - ``restart``, against the reference model. Before the fix none of 41 to 50 was delivered.
   * - 28
     - After a restart, with 41 expected, flagged 5, skipped earlier by a timeout, arrives. The
       source is no longer restarting, so 5 is taken as a new restart and is released after
       40.
     - moderate
     - Open, and a stated limit. Telling it from a new restart needs a restart number that
       changes at every reset of the sending card and survives it, which needs state outside
       the block and a wider link field.
     - ``restart``, which checks the stated outcome against the reference model
   * - 29
     - A sender resets again 20 frames after its last restart. The receiver is still restarting,
       so the new 0 to 19 are dropped as late, and 20 on are taken as a continuation.
     - moderate
     - Open, and a stated limit, for the reason given in finding 28.
     - ``restart``, which checks the stated outcome against the reference model
   * - 30
     - An entry holds a 13-bit time, which wraps every
       8,192 ticks (65.5 us). With a gap of 10 us, a flowlet idle for 70 us is judged 4.5 us old
       and keeps its plane however loaded that plane is, and a flowlet that sends every 70 us
       never moves.
     - moderate
     - A sweep goes down the table pipeline in a cycle with no descriptor, one row in every 64
       cycles at most, and clears the entries idle for the gap, except those that descriptors in
       flight will write. ``tm_dsc_ready`` is low for one cycle when the sweep has found no free
       cycle in 62. ``FLOWLET_GAP`` is limited to 7,168 ticks, so the gap plus one pass of the
       table stays under the wrap. The reference model keeps times without a wrap.
     - ``config``, a flowlet idle for just over 8,192 ticks with a gap of 40 while descriptors
       fill every cycle, and a probe flowlet in flight at one of 128 forced sweeps. Before the fix
       the idle flowlet kept its plane against the model. A copy without the in-flight check
       fails on the probe.
   * - 31
     - A flowlet that is never idle keeps adding to its
       plane's count, and a 24-bit count reaches its top in 0.34 ms at 50 GB/s. The design
       clamped at 2^24 - 1 in the loop, on counts that still carry the least not yet subtracted,
       while the model clamped counts from which it had been subtracted, so the two kept
       different values.
     - moderate
     - A choice marks the enabled planes 2^24 - 2^17 or more above the least enabled count, and
       a frame on a plane marked by the previous choice is not counted. The test lies outside
       the loop, the clamp in the loop is gone, and the headroom keeps the counts from
       overflowing, which an assertion checks. The spray rule and the model follow the same
       rule.
     - ``config``, 1,900 frames of 9,216 bytes on one flowlet, then 6,450 on others until that
       plane is the least again, every result against the model. Before the fix the results
       differed once the other planes caught up.
   * - 32
     - Found while fixing finding 30. The bench drew descriptors and link traffic from one random
       stream, so the sweep's stall cycles changed the link traffic of the ``workload`` run. With
       that traffic, source 34 had more than 8 frames waiting in its window while the egress
       drained the backlog after the 4,000-cycle hold, and frames 19, 27 and 28 were dropped as
       overruns with one skip. This is within the stated limit of finding 18, which the
       workload's expectation of no drops does not allow for. Only 19 is skipped. 27 and 28 are
       the last frames of source 34 in the run, and by the timeout rule the timer stops once the
       source holds no frame and a skip or release has cleared its overruns.
     - moderate
     - Open. The bench now draws descriptors from a stream of their own, so that descriptor stalls
       leave the link traffic alone, and with it ``workload`` drops nothing. The one-stream
       traffic is kept as a run of its own. WINDOW 8 leaves little room for one source's backlog
       after a long hold, and a larger window or deeper release queues would cost area.
     - ``workload`` passes with the separate stream. ``workload_drops`` (in ``make bench`` only)
       replays the one-stream traffic and expects exactly the three drops and one skip, each
       dropped frame sent while a frame of its source 8 or more numbers behind it was still
       undelivered, and the other 1,860 of 1,863 frames delivered in order and intact. That
       overrun check sees only the pins, so a frame already released but not yet delivered still
       counts as behind, and the check does not show the expected number itself that far back.
   * - 33
     - Found by reading the plane cost's renormalization while looking for a test of a surviving
       mutant, and not simulated. The enables are sampled once in each four-cycle period, and
       the count of a plane sampled as disabled is cleared in the cycles of that period in which
       the least count is not subtracted. A write to ``PLANE_ENABLE`` that enables a plane again,
       followed in the same period by a frame whose plane choice lands on that plane, loses that
       frame's bytes from the plane's count, where the reference model keeps them.
     - minor
     - Open. Whether a descriptor can reach the plane choice within two cycles of the write that
       enables the plane has not been measured, so it is not known whether any port sequence
       shows the difference. It changes one frame's bytes in the balance once, after the write.
     - none
   * - 34
     - Found by simulation at the top's ports. With a timeout of one tick, all four links send
       64-byte frames back to back, one arrival per cycle in all, and one more source leaves out
       one number in three. Each skip took the intake register, as did a restart's second pass,
       the restart walk and an arrival that waited for drop-queue room, so every such cycle left
       one more arrival queued. A bank's queue of 4 overflowed within a few thousand cycles, and
       its oldest arrival was written over, so a frame was never delivered and its pages stayed
       allocated. A restart with 4 held frames under one streaming link did the same.
     - serious
     - The intake register takes an arrival in every cycle in which one is queued. A timed-out
       source with frames held is skipped beside the releases, one number per cycle. A restart
       is classified in one pass, and the held entries are read out in the next two cycles into
       a register of WINDOW entries, before any later write can land on them. The drops of a
       restart leave one entry of each drop queue to the arrivals. Two waits remain and are
       stated limits: an arrival whose bank's drop queues are full, and a second restart with
       frames held within WINDOW + 3 cycles of the first.
     - ``intake_full_rate``, ``restart_streaming``. Before the fix both stopped at the queue's
       overflow assertion, and without assertions they found lost and repeated frames.
   * - 35
     - Found by simulation. A source holds E+1 behind a missing E and has a far overrun marked.
       Its timeout skips to E+1, and E+9002 is classified in the cycle of that release. It
       resynchronizes the source and writes the expected number in that cycle, and the release,
       which read its number back as the expected number less 1 a cycle later, went out as
       E+9001 with the slot of that number.
     - serious
     - A release granted to the source under classification takes its number from the
       classification, as the expected number from before the grant. A restart with frames
       held makes no grant in its cycle at all.
     - ``resync_release``, the arriving frame's last beat swept over 26 cycles around the tick.
       Before the fix E+1 left as E+9001 at one offset.
   * - 36
     - Found by simulation. A beat with first and last sampled at edge 6 after a core reset was
       taken, although ``plN_ready`` rises only at that edge. The bank wrote a frame to a page
       that its free map had not given out and sent it to the egress.
     - moderate
     - The bank takes a link beat only at an edge at which its ``pl_ready`` is sampled high.
     - ``link_before_ready``, beats from each edge 1 to 6. Before the fix edge 6 gave a frame on
       ``tm_eg_*`` that no link sent.
   * - 37
     - Found by simulation. Descriptors in every cycle except at S+63 after a sweep's low cycle
       S. The stall was decided from the intake stage alone, without the acceptance at that
       edge, so ``tm_dsc_ready`` was low at S+64 although the free cycle had served the sweep.
     - minor
     - The stall needs a frame descriptor accepted in the 62nd cycle.
     - ``sweep_free_cycle``, a free cycle at each distance 1 to 72 from a low cycle.
   * - 38
     - Found by simulation. A source holding nothing sees E+8191 as an overrun, and its timeout
       passes 8,192 numbers, which the rules allow. The assertion on the skip's span required
       less than 8,192 and stopped every simulation with assertions on.
     - minor
     - The assertion allows 1 to 8,192 numbers.
     - ``skip_span_8192``.

The change of findings 34 and 35 was reviewed again in the same way, from the requirements and
the changed specification alone. The findings below are those that the review could show, with
their outcome.

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 33 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 39
     - The specification said that a write lands two edges after its classification and that a
       read at the edge of a write returns the old row, which reads as if a restart's first read
       could miss an entry stored in the cycle before the restart.
     - minor
     - Wording. The specification gives the cycles: an entry classified in cycle k is written at
       the end of cycle k + 1, a read issued in k + 1 returns the old row and a later read the
       new one. The read-out issues its reads in the two cycles after the restart.
     - ``restart_streaming`` and ``restart``, with the pages back in the free map after every
       case
   * - 40
     - Restarts of several sources with frames held within a few cycles of each other, while
       arrivals come at the full rate. Each waits for the previous read-out to reach the drop
       queues, and the queues of 4 can overflow. The outcome was not stated.
     - serious
     - A restart leaves the frames that it drops in their slots, marked in a stale vector of
       every source, for a walk that reads them later, so it never waits (finding 60).
     - ``restarts_streaming``, ``restart_burst``, ``restart_burst_pair``
   * - 41
     - A source is due a skip and an arrival of its missing head is under classification. A
       step taken first would pass the number and drop the arrival as late.
     - moderate
     - The source of the arrival under classification takes no step over that arrival's own
       number. Since finding 49 it takes its step in the classification otherwise.
     - ``intake_full_rate``, ``staggered_skips``, ``own_stream_skip``
   * - 42
     - A flagged arrival of a source that holds only its head frame, which could be released in
       the same cycle. Released first, or dropped by the restart, was open.
     - moderate
     - Stated: whether the source holds frames is taken at the start of the cycle, no release is
       granted, and the held frames are dropped.
     - ``restart``, a restart frame swept around the release of the source's last frame, which
       is released or dropped and never both
   * - 43
     - After a receiver reset the first arrival of a source carries the restart flag and number
       20. The rules' first row restarts it at 0 and drops 20 as an overrun, against the reset
       section, which said that the first arrival sets the expected number.
     - moderate
     - Wording. The reset section now gives the first row's outcome. The rule itself is older
       than this change and is kept.
     - none
   * - 44
     - A configuration packet accepted in the 62nd cycle of the sweep's wait. The specification's
       "free cycle" could be read as a cycle with nothing in the intake stage.
     - minor
     - Wording. A free cycle is one without a frame descriptor in the intake stage, and a
       configuration packet leaves it free.
     - ``sweep_free_cycle``
   * - 45
     - After a hold, one bank returns a page in every cycle from one-row releases, and its drop
       walker returns none meanwhile, against "drops never wait behind releases".
     - minor
     - Wording, and older than this change. Drops never wait in a queue behind releases, and
       their page returns take the cycles in which the read sequencer returns none.
     - none
   * - 46
     - The far end samples the first credit at edge 7, and the first beat of a one-page frame
       is also taken at edge 7, which reads as a beat sent before its credit.
     - minor
     - Open. The edges are older than this change and are those of the ``resets`` run.
     - ``resets``

Simulation at the top's ports then found four more defects of the intake at the full arrival
rate, with four links streaming 64-byte frames, one arrival per cycle in all. Each cycle that the
intake register gave to other work left one more arrival queued for good, since the banks cannot
be held back. The fixes change the architecture of the reorder partition and its command ports
to the banks.

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 33 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 47
     - A source with nothing held is due a skip past its newest overrun while the links stream.
       The skip waited for a cycle with no arrival queued, which never came, and every later
       frame of the source was dropped as an overrun.
     - serious
     - The skip is taken in the classification of the source's next arrival, against the newest
       overrun number plus 1, or earlier in a free cycle, so every frame is judged as if it had
       been taken at the timeout.
     - ``skip_streaming``
   * - 48
     - Three sources with 7 frames held each restart within 4 cycles while the links stream.
       Each restart waited for the previous one's read-out, and an intake queue overflowed.
     - serious
     - A restart leaves its dropped frames in their slots and lists them for a walk that reads
       them later. A write over such a slot reads the old entry at the same edge. Only a
       restart that finds 8 listed waits (finding 40).
     - ``restarts_streaming``
   * - 49
     - 16 sources each hold one frame 7 numbers past their head and time out together. One step
       in each cycle in all took 123 cycles for the last frame to leave. A source whose own
       arrivals fill every cycle never stepped.
     - moderate
     - Every due source steps in the same cycle, and the source under classification steps in
       its classification.
     - ``parallel_skips``, ``own_stream_skip``
   * - 50
     - An arrival to be dropped while its bank's drop queue and drop credits were full waited in
       the intake register.
     - serious
     - Drop commands have ports of their own and need no credit: the bank marks the frame's
       first page and walks marked frames to a last page that points to itself. The reorder
       partition's drop queues never hold back an arrival.
     - ``drops_streaming``


The change of findings 47 to 50 was reviewed in the same way, from the requirements and the
changed specification and interface alone. The findings below are those that the review could
show, with their outcome.

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 33 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 51
     - A source due a step restarts. The rules did not say that a restart clears the timer, so
       the source would step from 0 at once and drop the new pass's first frames as late.
     - serious
     - Wording. A restart sets the timer to 0 and takes no step in its cycle, as the design did.
     - the pipeline model
   * - 52
     - Five restarts with frames held in a burst while the links stream. The fifth waits, an
       intake queue overflows, and the overwritten arrival is neither released nor dropped, so
       its pages are lost for good.
     - serious
     - Nothing holds the intake register since finding 60's change, so no arrival meets a full
       queue. The queues' round robin and their depth of 2 are derived in the specification, and
       each queue asserts against a push while it is full.
     - ``restart_burst``, ``restart_queue_depth``
   * - 53
     - The walk reads a row in the cycle in which a later frame of the source is classified
       onto a listed slot of it, and both reads drop the old entry.
     - serious
     - Stated: a slot leaves the list at the edge at which either read is issued, and a slot
       that the walk reads in the classification cycle is the walk's.
     - the pipeline model
   * - 54
     - A source with nothing held times out while the links stream and sends nothing more.
       ``SKIP_COUNT`` and the skip event wait without a bound, and a timeout written higher in
       the meantime reads two ways.
     - moderate
     - Due is latched, and the skip is counted within 64 cycles beside the intake, while the
       state moves in the source's next classification (finding 61).
     - ``skip_streaming``, ``empty_skip_streaming``, ``empty_skip_timeout_write``
   * - 55
     - A restarting source that is due a step receives flagged frames of its own pass in every
       cycle. Any flagged arrival held back the step, and the frames overran the window.
     - moderate
     - A flagged arrival that is not a restart takes the step, unless the step would end the
       restart span.
     - the pipeline model
   * - 56
     - The specification's protocol models section still described the old intake.
     - moderate
     - The pipeline model follows the new intake. It found two faults of the walk's list, which
       are mended (specification, *Protocol models*).
     - ``make model``, ``models``
   * - 57
     - The arbiter checks a head frame's bank for credits before the grant, but the plan kept
       the bank only in the slot entry, read after the grant.
     - minor
     - Wording. The state of each source holds the bank of each held frame.
     - none
   * - 58
     - For a frame of 8k + 1 beats the forward link and the last page's own link could read as
       one cycle's two writes to a table with one write port.
     - minor
     - Wording. A forward link is written at the beat that opens a page, never a frame's first,
       and the own link in the cycle after the last beat.
     - ``drops_streaming``, ``restart``

Simulations of bursts and timeouts at the full arrival rate then found the defects below. The
change of findings 60 and 61 was reviewed in the same way as the plan.

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 33 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 59
     - Twelve sources with 7 frames held each restart in one burst while the links stream, so the
       9th to 12th wait for the walk's list and intake queues fill. An arrival that met a full
       queue in a cycle in which its head left was taken in, but the queue wrote no entry, so the
       arrival was lost without a drop and the head was classified a second time. Frames were
       lost and dropped twice, and a bank ended with 127 free pages.
     - serious
     - Gone with the wait for the walk's list (finding 60). No arrival meets a full queue, and
       the queue asserts against it.
     - ``restart_burst``
   * - 60
     - Ten to sixteen sources with 7 frames held each restart within as many cycles while the
       other sources stream on all four links at one arrival per cycle. The restarts after the
       8th waited for the walk's list, the banks went on delivering, arrivals met full intake
       queues and were dropped, and frames of the streaming sources were lost (``DROP_COUNT``
       grew by 74 to 79 against 70 for ten restarts). Two bursts of 9 restarts 600 cycles apart
       lost frames the same way.
     - serious
     - A stale bit for every slot replaces the list of 8, so a restart never waits. The intake
       queues go back to 2 entries, and the drop of an arrival meeting a full queue goes.
     - ``restart_burst`` (16 restarts), ``restart_burst_pair``, the pipeline model
   * - 61
     - A source with nothing held overruns while the other sources stream at one arrival per
       cycle, and times out. ``SKIP_COUNT`` and the skip event waited for a cycle with no
       arrival queued, which never came, and a larger timeout written meanwhile cleared the due
       state, so the source's next frame was dropped as an overrun.
     - serious
     - Due is latched until the source's next classification, and one due source in each cycle
       has its skip counted from its newest overrun and expected numbers, so the count comes
       within 64 cycles. The classification moves the state and does not count it again.
     - ``empty_skip_streaming``, ``empty_skip_timeout_write``, the pipeline model
   * - 62
     - A frame is classified into a stale slot in cycle c, and its read-out is issued at edge
       c + 1. Had the stale bit lasted until that edge, a release of the frame in c + 1, or a
       restart of its source in c + 1, would have met a slot both valid and stale: the frame
       released and dropped, or its entry never read.
     - serious
     - Wording. The stale bit is cleared at the end of the classification, as the design does,
       so a valid slot is never stale.
     - the pipeline model
   * - 63
     - A restart's flagged frame is an overrun and is not stored, and the source's only held
       frame lies in the slot of the flagged frame's number. The rule that a restart whose only
       held frame lies in its own slot marks nothing would leave that frame's pages for good.
     - serious
     - Wording. A restart marks every held frame except one in the slot where the flagged frame
       is stored, as the design does.
     - the pipeline model
   * - 64
     - A timeout written at 1 tick makes every source with nothing held due at once, and low
       sources that keep sending overruns fall due again about every 9 cycles. Counting the
       lowest due source first, source 63 is never counted.
     - moderate
     - The sources take turns at the count, one in each cycle, which bounds the count at 64
       cycles.
     - ``empty_skip_streaming`` (one source); the turns were not simulated with many sources
   * - 65
     - The protocol models section still described the walk's list and the skip in a free
       cycle.
     - moderate
     - The pipeline model follows the stale vector, the read-out, the walk and the count.
     - ``make model``
   * - 66
     - Flagged arrivals that are not restarts hold back the steps of a due source at the end of
       a restart span, one cycle each, so the bound of WINDOW - 1 cycles to the oldest held frame
       does not hold.
     - minor
     - Wording. The bound grows by a cycle for each such arrival.
     - none
