===============
Trial placement
===============

The first placement of every level ran at WINDOW 16 on netlists synthesized from the RTL of
commit 5c89268, with the flow as committed in 20ca82f. Each level was
floorplanned at 56% utilization, given its power grid, taps and scan flops, placed globally to
3% overflow, repaired and legalized, then timed at the slow corner.

==============  ===============  ===============  ============  =========  ===================
level           die (um)         core (um)        utilization   WNS (ps)   slew, cap, fanout
==============  ===============  ===============  ============  =========  ===================
fsa_bank        95.1 x 220.3     90.8 x 216.0     58.2%         +34.7      0
fsa_reorder     221.3 x 62.6     217.0 x 58.3     60.3%         +46.0      0
fsa_top         399.6 x 321.8    395.3 x 317.5    83.3%         +57.8      0
==============  ===============  ===============  ============  =========  ===================

The top's utilization counts the partitions as placed blocks.

Causes and fixes
----------------

The top's slack moved from -295 ps to +57.8 ps over the floorplan attempts of this run. The
worst case came from a merge band given 35% of the routing tracks, which stretched the read
buses of banks 0 and 2 to their first merge level. The band was then sized from the 516 read-bus
wires that turn east above the banks, which gave 30.24 um.

Cells that global placement left inside the partitions' outlines at the top were legalized far
away in the first attempt, and their port buffers then broke the slew limit about 900 times. A
strip under the banks now holds the link ports' buffers, and the slew misses went to zero.

The reorder engine's configuration pins first sat in the middle of its north edge. The crossing
from the top's configuration decode then missed by 63 ps. The pins now sit on the east fifth of
that edge, nearest the decode.

At the top, the repair at the default effort left about -80 ps. A repair setting that spends
area only where the period is missed took it to +25 ps for no extra area, and the placement
above it to +57.8 ps.

What limits it
--------------

The paths nearest to failing at the top are logic depth in the RTL: the flowlet table's read
data into the move decision (19 to 21 levels), the cost loop's counts (28 levels), the order
queue's read pointer into the last-row flag (about 22 levels), and the 512-bit select behind
each bank's rd_valid, fanned out from a partition pin.

Not run: clock tree, hold, global or detailed routing, DRC and IR drop. The memories have
typical views only, so their timing is an estimate.
