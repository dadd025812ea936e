==================================
Clock tree and routing of the bank
==================================

The bank was taken from its placement through the clock tree (``8_cts``), global routing
(``9_groute``), detailed routing (``10_droute``) and the final database (``11_final``), and the
GDS was streamed from the final DEF with the cells' own layouts. The memories have no layout in
the kit, so they stay as empty cells in the GDS. Each stage after placement is timed at the slow
and fast corners together, with the constraints read again once the tree is built, so that the
port delays count from the register nearest the mean clock arrival.

First run
---------

The first full sign-off of the routed bank ended in ``SIGNOFF FAIL``. Setup, hold, LVS, DRC,
power and IR drop passed. The layout checks that failed were these::

    FAIL  electrical   7 of 13 items passed
            fail slew/func/SS: 130 pins over; worst load_slew12771/A 0.3303 ns (at most 0.16),
                 u_assembly.g_buffer[1].g_slot[0].u_slot_gate.u_cell/SE 0.3301 ns (at most 0.16)
    FAIL  clocks       8 of 10 items passed
            fail slew/func/TT: 62.91 ps (at most 60), release_len[6]$_DFF_P_/CLK; 1 of 9008 pins over
    FAIL  routing      4 of 5 items passed
            fail rules/Metal_Spacing/M4: 3 ... _09137_ and inst:u_data0.u_macro at 21.028 109.944 um

The slew misses were all on the ``scan_en`` tree. The constraints hold ``scan_en`` at 0, so the
repair steps had left its net with the load of 9,000 flops and the clock gates' test enables.
The tree and global-route stages now free ``scan_en`` for ``repair_design``, with 20% of the slew
limit kept in hand, and for hold repair, which then covers the shift paths too. The sign-off
check of the next layout passed all 13 items of ``electrical``.

The clock pins over 60 ps at the typical corner sat on the leaves that the memories had been
hung on. The first fix, a larger leaf buffer, moved the miss to another register of the same
leaf (66.5 ps at ``u_read_pipe.rd_avail``), because the leaf's wire still ran 30 um to the
memory. Each memory now has a clock buffer of its own beside its pin, fed from the net above that
leaf, and the tree aims at 45 ps of slew at the slow corner.

Hold repair on the placement estimates, straight after the tree, added some 3,000 buffers, many of
them on input port paths that met hold by 30 ps once routed, and setup on those paths then fell
to -1 ps. Hold is now repaired on the global routes alone, with a margin of 20 ps. Sign-off still
reads input hold about 10 ps worse than the flow, on the link data ports::

    fail hold/func/FF: -0.005794 ns (at least 0), pl_data[108] to link_data[108]$_DFF_P_/D;
         21 of 18661 endpoints miss, by 0.05248 ns in all

The port delays count from the register nearest the mean clock arrival, and the flow picks that
register before the wires are extracted. Reading the constraints again after global routing,
to pick it on the routed estimate, broke setup by 37 ps in the router's repair, and was taken
back.

The three M4 markers are not a routing fault. In each macro column the memories are stacked
without a gap, and ``rd_out[0]`` of the upper memory lies 0.048 um above the obstruction of the
lower one, where the wide-metal rule asks for 0.072 um. The router cannot place a wire on that pin
legally. A gap of one macro grid step (2.16 um) between stacked memories is needed in the
floorplan.

Results
-------

Slack is the flow's own, on extracted wires, with sign-off's in brackets where it ran.

=====================  ================  ================
figure                 first run         last run
=====================  ================  ================
setup, slow (ps)       +15.6 (+13.4)     +7.0 (+25.4)
setup, fast (ps)       +103.9            +95.2
hold, slow (ps)        +17.0 (+19.7)     +9.8 (-4.9)
hold, fast (ps)        +4.1 (+5.5)       +4.4 (-5.8)
hold TNS (ps)          0 (0)             0 (-52)
global-route overflow  0                 0
router markers         3                 3
antenna violations     0                 0
tree latency (ps)      265 to 275        276 to 288
tree skew (ps)         10                12
hold buffers           not recorded      6,066
cell area (um2)        11,902            12,051
utilization            61%               61%
=====================  ================  ================

Cell area counts the memories (6,320 um2) and the taps. In the last run the hold buffers take
480 um2, 8% of the standard-cell area. Sign-off's slack and electrical checks ran on the last
layout, and its clock check on the one before, with the memories still hung on the leaves.

The full sign-off has not been run on the last layout, and its clock slew is unchecked. The structure check also failed on the
first run, for 30 configuration data inputs that the bank never reads and for a dead net named
``scan_out`` that the scan stitching leaves behind, and the mutant and gate-level simulation
checks failed in the testbench. None of these is a layout matter.

Rebuild from a clean clone
--------------------------

``make synth`` and ``make pnr`` ran from a fresh clone of commit 3540a29 in about seven minutes
on eight threads. The bank came out with the same figures as the last run above (slow setup
+7.0 ps, fast hold +4.4 ps, 3 router markers, 12,051 um2), so the stages repeat exactly. The
reorder engine routed with no marker (slow setup +1.3 ps and fast hold +10.2 ps at global
route). The top, placed on the views written from the routed partitions, met 941 ps with
+114.1 ps at the slow corner on estimated wires. The top is not routed.
