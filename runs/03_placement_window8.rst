=====================
Placement at WINDOW 8
=====================

After WINDOW was set to 8, every level was synthesized again and placed with the flow of commit
20ca82f, from the RTL of commit bb40800. The bank's netlist was unchanged, so its stages were
not rerun. The reorder engine and then the top were placed again, the top from the new views of
the reorder engine.

==============  ===============  ============  =========  =========  ===================
level           die (um)         cell area     WNS (ps)   TNS (ps)   slew, cap, fanout
==============  ===============  ============  =========  =========  ===================
fsa_bank        95.1 x 220.3     11,478 um2    +34.7      0          0
fsa_reorder     194.9 x 56.2     5,927 um2     +63.8      0          0
fsa_top         399.6 x 315.4    (all levels)  +78.7      0          0
==============  ===============  ============  =========  =========  ===================

From the slow-corner reports::

    fsa_bank     34.7  u_read_pipe.rd_data[316] -> rd_data[316]          3 levels
    fsa_reorder  63.8  arr3_seq[6] -> arrival_seq[48]                     1 level
    fsa_top      78.7  u_spray.u_flowlet_table rdata_out[16] -> choice_move_fixed   20 levels

The worst paths of both partitions are now their port crossings, which hold a quarter of the
period inside. The reorder engine's outline shrank with its smaller slot store (two register
files in place of four) and its top-level timing improved by 18 ps. At the top the worst path
stays the flowlet table's read data into the move decision.

Placement timing is within 5% of the period at every level, as the specification asks of the
trial netlist. Not run: clock tree, hold, routing, DRC and IR drop.
