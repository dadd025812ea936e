==============================
Error injection in every lane
==============================

The bank's mutant check caught 25 of 30 in run 10, one short of its bar. Three of the survivors
(6, 20 and 23) lay in the ECC correctors of lanes 1, 3 and 7, which no test reached, because
``ECC_INJECT`` flips bits of lane 0 only. The memory models now flip bits that the testbench
plans, in any of the eight lanes of a row and in its check bits, in every bank. The RTL is
unchanged. Run 16 ran the mutant and gate simulation checks of every level with the new bench,
on the layouts of run 13.

The injection
-------------

``sim/fakeram_256x128.v`` begins with a package, ``memory_fault_pkg``, that holds one plan for
each bank: a data mask and a check mask for each row written after the plan is armed. Every
write of a macro model takes its entry of the next row and xors it into the row as stored. A
model finds its bank from ``u_bank`` followed by a digit in its own instance path, and a data
macro finds its place in the row from ``u_data`` followed by a digit. The RTL
(``u_bank2.u_data1.u_macro``), the synthesized and final netlists of the bank (the escaped name
``u_data1.u_macro``) and the flattened netlist of the gate simulation (``u_u_data1.u_macro``) all
keep both. The bench never reaches inside the design. It arms a plan before a frame and fails
the run when any planned row was not written, so a model that is not reached does not pass
unseen.

The ``ecc`` run keeps its ``ECC_INJECT`` cases and then sends three frames through each bank:

=================  ======  ===============================================  ==============================================
frame              rows    flips                                            expected
=================  ======  ===============================================  ==============================================
single errors      72      one data bit in each of the eight lanes of       data as sent, no ``tm_eg_err``,
                           rows 0 to 63, each lane through all 64 bits,     ``ECC_CORRECTED`` 72, ``ECC_UNCORRECTABLE`` 0
                           then one check bit in each lane of rows 64 to
                           71, each lane through all 8
double errors      26      in each lane alone, two data bits, a data and a  ``tm_eg_err`` on beats 0 to 24, the flipped
                           check bit, and two check bits; a single error    bits of each uncorrectable lane as read,
                           in lane 3 with a double in lane 6; a last row    ``ECC_CORRECTED`` 2, ``ECC_UNCORRECTABLE`` 25
                           of 1 to 3 slots, with a single error in its
                           last lane and double errors past the frame
even syndromes     127     in every lane of each row, a double error that   ``tm_eg_err`` on every beat, data as read,
                           gives one of the 127 nonzero even syndromes of   ``ECC_CORRECTED`` 0, ``ECC_UNCORRECTABLE`` 127
                           the (72,64) code
=================  ======  ===============================================  ==============================================

The egress check used to skip byte 0 of a flagged beat. It now compares every byte of the frame
with the sent bytes xor the planned flips, and it expects bits 0 and 1 of byte 0 flipped on the
``ECC_INJECT`` double error. Five faults were planted by hand in a copy of the read pipe and the
corrector, outside the repository, and ``ecc`` failed on each: lane 1's uncorrectable flag
inverted, a column bit of lane 3's corrector, a syndrome bit of lane 5 stuck at 1, bit 0 of lane
7's syndrome stuck at 1 in the compare of column 0 and in that of column 63, and lane 7 checked
past the end of a frame. The last frame was added after the first mutant check of this run,
which still left survivor 23: its stuck syndrome bit only shows on a double error whose syndrome
differs from a data column in bit 0.

Causes and fixes on the way
---------------------------

The first gate simulation failed all 24 runs from every random start, on the first frame::

    error: cycle 226: egress frame src 8 seq 0 len 576 matches no frame sent and not yet delivered

The frame lookup read the table of expected flips inside a conditional expression. The
simulator evaluated the read even for a key that was not there, which inserts an entry, and the
random start fills its value. The RTL runs start from zeros and passed. The lookup now reads the
table only after it has found the key, and every run passes with ``+verilator+rand+reset+2``.

Results
-------

``signoff run --only mutants`` on each level, one at a time, with the bench of this run:

===========  ========  ===================  ===========
level        draw      before               after
===========  ========  ===================  ===========
fsa_bank     all       25 of 30 (run 10)    28 of 30
fsa_bank     control   17 of 20 (run 10)    17 of 20
fsa_reorder  all       26 of 30 (run 9)     26 of 30
fsa_reorder  control   14 of 20 (run 9)     14 of 20
fsa_top      all       26 of 30 (run 11)    27 of 30
fsa_top      control   18 of 20 (run 11)    18 of 20
===========  ========  ===================  ===========

Survivors 6, 20 and 23 of the bank are caught by ``ecc``. The bank's check now fails only on
its pending row, which no longer has a failure under it::

    FAIL  mutants      2 of 3 items passed, 349 s
          fail pending/all: nothing fails under the pending row fsa_bank:mutants:all: remove the row

``signoff run --only design,bench,gatesim`` on the bank passed the design (14 of 14 items), the
bench (15 of 15) and the gate simulation (24 of 24: every run on the synthesized netlist and on
the final netlist of the layout then in progress, from three random starts and from all ones).
The gate simulations of the reorder engine and of the top passed 24 of 24 each. The sign-off's
time for all RTL runs went from 9.5 s to 10.4 s.

The survivors left in the bank
------------------------------

====  ===========================================  ===================================================
No.   change                                       why no port sequence shows it
====  ===========================================  ===================================================
18,   an address bit of the link table's reset     every entry that a command follows is written at
101   loop, the link table's reset lost            its page boundary first, and a frame's last entry
                                                   is never followed, so no reset value is read. Only
                                                   a frame with fewer link beats than its length
                                                   states would follow one, and the interface gives
                                                   no outcome for that.
19    the link table's write enable inverted       the entry of the page being filled is then written
                                                   with the next free page in every cycle but the
                                                   boundary. The next free page changes only in the
                                                   one or two cycles after a page is taken, so the
                                                   entry is right by the boundary, and the other
                                                   writes land on a frame's last page.
97,   the arrival's fields loaded outside their    the interface specification (section Arrivals)
98    valid cycle                                  now states that ``arr_*`` hold the last arrival's
                                                   fields between arrivals and are 0 after reset.
                                                   The reorder partition takes them only with
                                                   ``arr_valid``, and the sign-off keeps the bench
                                                   outside the design, so only a bench of the bank
                                                   alone could check them. None is built.
====  ===========================================  ===================================================

The intake stall of finding 23
------------------------------

The bench has a thirteenth run, ``intake_stall``, in ``make bench`` only, because the sign-off
takes at most twelve. It sends the case of finding 23 of the design review: a late copy of a
9,216-byte frame into bank 0, 40 late copies of short frames behind it on the same link, and
in-order 64-byte frames on planes 1 to 3 at full rate, 200 on each. It fails on the RTL, at the
reorder engine's own assertion::

    [1690000] %Error: fsa_reorder_fifo.sv:45: Assertion failed in
        fsa_tb.dut.u_reorder.u_intake.g_queue[1].u_queue.no_overflow: 'assert' failed.

Bank 1's intake queue overflowed at 1,690 ns, 650 cycles after the late copy started on link 0
and about 74 after its last beat. Built without assertions, the same run loses 132 of the 600
in-order frames (44 on each plane), reads ``DROP_COUNT`` 149 against 41 and ``SKIP_COUNT`` 132
against 0, and leaves ``FREE_PAGES`` at 120 in banks 1 to 3. It passes with up to 12 short
copies and fails from 13, which fill the bank's drop queue (8), the reorder partition's drop
queue for the bank (4) and the intake register. The run stays in the bench as a failing case.

Not run
-------

The coverage check ran on the bank alone (320 of 320 lines and 127 of 127 branches), and not on
the other levels. The four-state script and the scan shift of all three levels, which also
simulate the memory models, passed with the new package. ``make bench`` passes every run but
``intake_stall``.
