=======================
Mutants of the bank
=======================

The sign-off command's mutant check at the bank level draws 30 mutants over all the bank's
modules and 20 in its control logic, and the testbench must catch 26 and 14 of them. Run 6
caught 23 of 30 and 16 of 20. Each survivor was worked through from the RTL and the interface
document to find an input sequence at the top's ports that shows it.

Three new cases catch three of them. ``ecc`` reads ``ECC_UNCORRECTABLE`` twice after the double
error, which catches mutant 10 (the counter's write enable inverted, so that a read no longer
clears it). ``bandwidth`` releases a 4,096-byte frame held on plane 0 once bank 0 has read ahead,
while link 0 streams 576-byte frames, and drives the link fields high while ``pl0_valid`` is low.
The frame takes exactly 70 cycles on the RTL and 71 with mutant 0 (the read FIFO's space count
missing a pop in the same cycle), and mutant 90 (the arrival's last-row flag loaded in every
cycle) sends an arrival before the frame is complete. The figure of 70 cycles is measured on this
design, not derived from the specification, so a legitimate change of the bank's port sharing
or the merge's timing will move it.

Each case was checked by applying its mutant by hand to a copy of the RTL: each new case fails on
its mutant and passes on the RTL. Run 10 (``signoff run signoff/fsa_bank.toml --only mutants``)
then caught 25 of 30 and 17 of 20. The control draw passes and the draw over all modules fails
by one.

No sequence at the top's ports shows the other survivors:

====  ===========================================  ===================================================
No.   change                                       why no port sequence shows it
====  ===========================================  ===================================================
6     lane 1's uncorrectable flag, '~single'       ``ECC_INJECT`` flips bits of lane 0 only, and lane 1
      inverted                                     is always stored with check bits of the same beat,
                                                   so its syndrome is always zero
18    a constant address bit of the link table's   the reset value of the link table is never read:
      reset loop                                   every entry is written at its page boundary before
                                                   its frame arrives
19    the link table's write enable inverted       ``next_page`` changes only in the cycle after a
                                                   page is taken, so the rewritten entry already holds
                                                   the value that the boundary write stores, or
                                                   belongs to a frame's last page, which is never
                                                   followed
20,   the correctors of lanes 3 and 7 (a           a nonzero syndrome reaches lanes 3 and 7 only past
23    syndrome column bit, a syndrome bit stuck)   the end of a frame, where the flags are masked
97,   the arrival's fields loaded outside their    the reorder partition takes ``arr_*`` into its
98    valid cycle                                  queues only with ``arr_valid``
101   the link table's reset                       as 18
====  ===========================================  ===================================================

Reaching 26 of 30 would need a bench of the bank alone, with arbitrary release pages and lengths
and ``arr_*`` checked in every cycle, or an injection register that reaches every lane. Neither
is built, so the bank's mutant check stands on the pending list with its figure.
