===============
Trial synthesis
===============

Every level was synthesized at the slow corner from the RVT, LVT and SLVT libraries, with
registers kept by name and polarity, and the reorder engine was synthesized again with the
package set to each legal window. The rule of the specification sets WINDOW to the value whose
total comes nearest 117,000 cells.

==============  ==========  ==========  ==========
level           WINDOW 8    WINDOW 16   WINDOW 32
==============  ==========  ==========  ==========
fsa_bank        22,142      22,142      22,142
fsa_reorder     30,239      35,888      48,412
fsa_top         23,806      23,806      23,806
total           142,613     148,262     160,786
macros          23          25          29
==============  ==========  ==========  ==========

The total counts the bank four times. WINDOW 8 comes nearest, so the package was set to 8
(commit bb40800). After that commit the reorder engine synthesized to 30,436 cells (7,140
registers), from the RTL with the restart span count.

Every level is within its cell limit, but no window brings the total near 117,000. The bank is
near its estimate of 21,000. The reorder engine keeps about 6,300 bits of per-source state in
flops, and the top keeps the 64-entry order queue and the egress buffer in flops, so both are
about 1.5 to 1.8 times their estimates. At WINDOW 32 the reorder engine also exceeded its limit
of 40,000 cells and missed the clock by 5 ps.

The synthesis estimate of the layout met 941 ps on every level with 2 ps to spare, apart from
the top's link-credit feedthroughs at -2 ps, which are timed against a guessed view of the bank
until the bank's own view exists. SLVT cells were 0.7% of the bank, 10.3% of the reorder
engine and 2.2% of the top.

Not run: equivalence of these netlists after layout, and synthesis at the fast corner.
