==================================
Southport-FSA integration notes
==================================

Southport-FSA is the fabric spray and reorder adapter of a switch line card, built in ASAP7 at
1.0625 GHz (941 ps). The block is placed in the line-card ASIC as one hard macro, ``fsa_top``.
It contains four instances of the bank partition ``fsa_bank`` (``u_bank0`` to ``u_bank3``), one
instance of the reorder partition ``fsa_reorder`` (``u_reorder``) and the top's own logic. The
ports, protocols and registers are given in *Southport-FSA interface*, and the design and its
budgets in *Southport-FSA specification*.

Both revisions are routed and pass sign-off at every level (run 41, commit 090fb4d), and the
figures below that depend on the clock tree or on routing are those of run 41. Two targets of
the specification are missed there (the reorder partition's utilization and the top's share of
hold buffers), so the block is not signed off. The run record *Intake at the full rate* and the
closure note give the verdicts.


Deliverables
============

Every view is rebuilt by make from the repository. Synthesis writes the netlists (``make
synth``), and the layout writes the databases and views of each level under
``build/pnr/LEVEL/`` (``make pnr``). The partitions are completed before the top, which places
them from their LEF and Liberty views.

.. list-table::
   :header-rows: 1
   :widths: 26 40 34

   * - View
     - Written to
     - State
   * - synthesized netlist
     - ``build/LEVEL/synth/LEVEL.v``
     - exists for every level
   * - netlist with scan chains stitched
     - ``build/pnr/LEVEL/5_global.v``
     - written by global placement, every level
   * - placed database and DEF
     - ``build/pnr/LEVEL/7_detail.odb``, ``7_detail.def``
     - every level
   * - partition LEF
     - ``build/pnr/LEVEL/LEVEL.lef``
     - ``fsa_bank`` and ``fsa_reorder``, from the routed database
   * - partition Liberty, per corner
     - ``build/pnr/LEVEL/LEVEL_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - ``fsa_bank`` and ``fsa_reorder``, from the routed database, one corner a session
   * - routed database and DEF
     - ``build/pnr/LEVEL/final.odb``, ``final.def``
     - every level; B0 in ``build/pnr/LEVEL-b0/``
   * - GDS
     - ``build/pnr/LEVEL/final.gds``
     - every level and revision, streamed from the routed DEF
   * - SPEF of ``fsa_top``
     - ``build/handoff/REVISION/fsa_top/``
     - written by ``make handoff``, see "Hand-off views"
   * - LEF and Liberty of ``fsa_top``
     - ``build/handoff/REVISION/fsa_top/``
     - written by ``make handoff``, see "Hand-off views"
   * - constraints
     - ``constraints/fsa_top.sdc``
     - one file for both modes, and one written file for each mode by ``make handoff``

The partition views are written from the routed databases, and their timing includes the clock
tree and the extracted wires. The memory macros have a typical Liberty view only, so every
timing figure that passes through them is an estimate.

The constraints select their mode from the environment variable ``SIGNOFF_MODE`` (``func`` or
``shift``). They read the SDC procedures of the sign-off installation, and
``at_mean_arrival`` among them gives the mean clock arrival from which the port budgets are counted.


Outline and pins
================

The outline below is that of the frozen RTL (run record *Layout of the frozen RTL*), and it is
fixed.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Value
     - Note
   * - die
     - 412.56 x 324.00 um
     -
   * - core
     - 408.24 x 319.68 um
     - margin of 2.16 um
   * - orientation of the partitions
     - R0
     -
   * - macro grid and halo
     - 2.16 um
     -

The partitions stand at fixed places inside the die. The four banks form a row along the south
edge, above a strip of 6.48 um that holds the link ports' buffers, with channels of 8.53 um
between them. The merge band of 38.88 um lies over the banks, and the reorder partition over
the west part of the band. The banks step by a multiple of 4.32 um and the partitions stand on
an 8.64 um grid in y, at which the router reaches every pin of the partitions. The spray engine and its flowlet table sit in the east part, under
the traffic manager's pins.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Instance
     - Size (um)
     - Lower left corner (um)
   * - ``u_bank0``
     - 95.148 x 220.32
     - 2.160, 8.640
   * - ``u_bank1``
     - 95.148 x 220.32
     - 105.840, 8.640
   * - ``u_bank2``
     - 95.148 x 220.32
     - 209.520, 8.640
   * - ``u_bank3``
     - 95.148 x 220.32
     - 313.200, 8.640
   * - ``u_reorder``
     - 202.554 x 54.00
     - 2.160, 267.840
   * - flowlet table (fakeregfile_128x64)
     - 8.36 x 33.60
     - 399.870, 276.480

Each link's pins lie on the south edge under its own bank, so that the SerDes of plane N is
connected to bank N without crossing. The pins below were placed by the pin placer within the
edge regions that the floorplan gives each interface, and the placer chooses the order of the
pins within a region. The 512 egress data pins are spread in eight ordered slices. The spans
below are those of the frozen outline.

.. list-table::
   :header-rows: 1
   :widths: 30 12 10 26 22

   * - Pins
     - Count
     - Edge
     - Span (um)
     - Layers
   * - ``pl0_*``
     - 168
     - south
     - x 29.53 to 70.10
     - M5, M7
   * - ``pl1_*``
     - 168
     - south
     - x 133.21 to 173.78
     - M5, M7
   * - ``pl2_*``
     - 168
     - south
     - x 236.89 to 277.46
     - M5, M7
   * - ``pl3_*``
     - 168
     - south
     - x 340.57 to 381.14
     - M5, M7
   * - ``tm_*``
     - 724
     - north
     - x 209.05 to 411.80
     - M5, M7
   * - ``clk``, ``rst_n``, ``ts_clk``, ``ts_rst_n``
     - 4
     - north
     - x 192.98 to 208.98
     - M5, M7
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - 15
     - west
     - y 229.02 to 267.80
     - M4, M6
   * - ``VDD``, ``VSS``
     -
     - whole die
     - M7 straps
     - M7

The clock and reset pins share the north edge with the traffic manager, just west of its
pins. The scan pins lie on the west edge beside the merge band, along which the partitions'
chains run.


Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 14 20 20 46

   * - Clock
     - Functional mode
     - Shift mode
     - Domain
   * - ``clk``
     - 941 ps
     - 10 ns
     - every level
   * - ``ts_clk``
     - 8 ns
     - 10 ns
     - timebase of the top, asynchronous to ``clk``

Timing is checked at the slow corner (SS, 0.63 V, 100 C) for setup and at the slow and fast
corners for hold, with 5% on-chip variation. The uncertainty is 28 ps for setup and 5 ps for
hold on both clocks. The only crossing between the clocks is the timebase toggle, which enters
the core domain through a two-flop synchronizer, so ``ts_clk`` needs no phase relation to
``clk`` and can stop. The ticks then fall back to the core clock.

Each level has a separate clock tree, and the top balances its tree to the partitions'
insertion delay as their timing views give it. Every tree is built and routed, and the A0 ECO
sizes each partition's leaf buffer at the top to the routed wires. In run 41, the top's
registers are clocked 429.6 ps after ``clk`` at its pin on average at SS (252.9 ps at FF), and
the mean of each partition's port registers lies within 18.7 ps of that at SS (30.9 ps at FF).
None of the 2,651 pairs of registers across a partition's edge is clocked more than 30 ps apart
(worst 25.8 ps at SS and 27.9 ps at FF). The B0 ECO leaves the trees as they are.


Resets
======

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - Reset
     - Assertion
     - Release
   * - ``rst_n``
     - asynchronous, active low, held low for at least 4 cycles of ``clk`` with ``clk`` running
     - synchronized to ``clk``, ends at the top about three edges after ``rst_n`` rises and in
       each partition two edges later
   * - ``ts_rst_n``
     - asynchronous, active low, at any time
     - synchronized to ``ts_clk``, resets the timebase domain alone

By the fourth rising edge of ``clk`` after ``rst_n`` falls, every port of the block is idle.
After the core reset, ``tm_dsc_ready`` rises only when the flowlet table has been cleared, at
least 128 cycles after the reset ends. Each ``plN_ready`` rises when its bank leaves reset, and
the bank then returns its 128 page credits, one per cycle. A reset of the timebase alone leaves
every port running. After a scan shift the state of the block is undefined, and a core reset
must follow before traffic. The first cycle after each reset is specified in *Southport-FSA
interface*, section "Resets".

The wire from each reset pin to its synchronizer is bounded to 941 ps, and the reset pins have
no hold check.


Timing at the pins
==================

The budgets below are the part of the 941 ps period that the far end uses outside the block.
They are counted from the mean arrival of ``clk`` at the block's clock pins, and apply as the
input delay of each block input and the output delay of each block output. The minimum delay
outside is 0 for both directions.

.. list-table::
   :header-rows: 1
   :widths: 36 20 44

   * - Pins
     - Budget outside
     - Note
   * - ``pl0_*`` to ``pl3_*``
     - 470 ps
     - plane links, from the SerDes
   * - ``tm_*``
     - 375 ps
     - traffic manager
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - a quarter of the period
     - chain 1 on ``ts_clk``, the rest on ``clk``
   * - ``rst_n``, ``ts_rst_n``
     - asynchronous
     - 941 ps from the pin to the synchronizer

Every input is constrained with a BUFx2_ASAP7_75t_R driver and every output with a load of 5 fF.
The maximum transition is 160 ps.

In run 41 sign-off's worst slack on the routed, extracted A0 layouts was +50.8 ps of setup at
SS and +5.9 ps of hold at FF at the top, +12.3 ps and +8.9 ps in the bank and +5.2 ps and
+11.7 ps in the reorder partition, with no slew, capacitance or fanout miss. Flat timing across
the hierarchy gave +41.1 ps and +11.6 ps.


Power
=====

The block has one supply, ``VDD`` and ``VSS``. The top places M7 straps over the whole die (0.544
um wide on a pitch of 8.64 um), which join the top's own grid and cross the partitions' supply
pins, the M6 straps of each partition. These M7 straps are the block's supply pins.

The static IR drop must stay under 3% on each rail. The drops of the levels add along the path
from the top's straps to a cell in a partition, so the limit is shared out as below.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Level
     - IR drop share
     - Macro power
   * - ``fsa_top`` own grid
     - 1.9%
     - 2 mW
   * - ``fsa_bank``, each
     - 1.0%
     - 18 mW
   * - ``fsa_reorder``
     - 1.0%
     - 4 mW
   * - margin
     - 0.1%
     -

The macro power is taken as 4 mW for each fakeram_256x128 and 2 mW for each other macro, which
is 78 mW for the 23 macros of the block. Sign-off analyses the static IR drop of each level on
its routed grid. In run 41 it found 0.28% in the bank (on VDD), 0.47% in the reorder
partition and 1.32% at the top (on VSS), so the partitions and the top together drop at most
1.78%, the reorder partition's VSS and the top's. Sign-off's power of each level's final
netlist, on the activity of a simulated workload, was 41.5 mW for the bank, 22.3 mW for the
reorder partition and 212.6 mW for the top in the same run.


Scan
====

Scan shifts at 100 MHz, with ``clk`` and ``ts_clk`` both at 10 ns. ``scan_en`` must be held at 0
in functional mode and at 1 for the shift. Chains stay within one level and one clock domain.

.. list-table::
   :header-rows: 1
   :widths: 12 26 18 44

   * - Chain
     - Level
     - Clock
     - Flops swapped for scan flops
   * - 0
     - ``fsa_top``
     - ``clk``
     - 10,051 with chain 1
   * - 1
     - ``fsa_top``
     - ``ts_clk``
     - (with chain 0)
   * - 2 to 5
     - ``u_bank0`` to ``u_bank3``
     - ``clk``
     - 9,008 each
   * - 6
     - ``u_reorder``
     - ``clk``
     - 7,140

Chain N runs from ``scan_in[N]`` to ``scan_out[N]``. The flops of the synchronizers' first
stages, and the second stage of each reset synchronizer, are left off the chains. The scan flop
has only an inverting output, so a bit leaves a chain inverted once for each flop it has passed.

``make scan-shift`` shifts a marked pattern through every chain of each routed netlist at 10 ns
and checks each chain's length and polarity against the layout's chain report. The simulation
has no delays, so it does not check hold on the shift paths (sign-off's timing in mode
``shift`` does), and capture is not simulated.


Routing layers
==============

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Level
     - Layers
     - Pin layers
   * - ``fsa_top``
     - M1 to M7
     - M4 to M7
   * - ``fsa_bank``, ``fsa_reorder``
     - M1 to M6
     - M4 to M6

Signal routing starts at M2, and M1 carries the cell rails. The block uses no layer above M7.
A partition's signal pins are on M5 on its north and south edges and on M4 or M6 on its west and
east edges, and its supply pins are on M6.


B0 stepping
===========

The B0 stepping follows revised aging guidance and changes two limits. Every other limit and
every figure above stays as in A0.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Limit
     - A0
     - B0
   * - hold uncertainty
     - 5 ps
     - 10 ps
   * - maximum transition
     - 160 ps
     - 120 ps

B0 is reached by a timing ECO on the routed A0 databases. The clock tree topology, the macros,
the outline and the pins stay frozen, so the integration of B0 is that of A0. New cells stay
under 3% and moved cells under 5% of the instances at each level. The A0 flow repairs slew to
112 ps and keeps 5 ps of hold margin, so in run 41 the B0 ECO found no net over 120 ps. It
repairs hold against 2 ps more than B0's uncertainty, and at the top's outputs against the
hold that flat timing reads. It added 241 cells to the top and moved 14, with the clock tree,
macros, outline and pins unchanged. The partitions' B0 databases, GDS and netlists are the same
as their A0 ones. Views
that carry constraints (the SDC, and the Liberty views written under them) come from B0's
constraints at every level.


Hand-off views
==============

``make handoff`` writes the views of both revisions from their final databases, A0 into
``build/handoff/a0/`` and B0 into ``build/handoff/b0/``, with one folder for each level. A0 is
taken from ``build/pnr/LEVEL/`` and ``constraints/``, and B0 from ``build/pnr/LEVEL-b0/`` and
``constraints/b0/``. The target first looks for the layout results and constraints of both
revisions, and if any file is missing it lists the missing files and stops before anything is
written. ``make handoff-a0`` and ``make handoff-b0`` write and check one revision, and
``make handoff-check-a0`` or ``make handoff-check-b0`` checks the views already written. The
views are not committed.

Each file is named for its level, for example ``fsa_bank/fsa_bank.gds``, and ``SHA256SUMS`` in
the revision's folder lists every view with its checksum.

.. list-table::
   :header-rows: 1
   :widths: 16 22 30 32

   * - View
     - Files
     - Made from
     - Checked
   * - database and DEF
     - ``LEVEL.odb``, ``LEVEL.def``, every level
     - copies of ``final.odb`` and ``final.def``
     - the DEF's die area is read by the LEF and GDS checks, and the top's database by the
       SPEF and SDC checks
   * - GDS
     - ``LEVEL.gds``, every level
     - copy of ``final.gds``, streamed by KLayout with the partitions' layouts merged at the top
     - read by KLayout, one top cell named for the level, its box equal to the DEF's die, and at
       the top non-empty ``fsa_bank`` and ``fsa_reorder`` cells
   * - netlist
     - ``LEVEL.v``, every level
     - copy of ``final.v``, written with the final database, fill cells left out, no supply
       connections
     - linked by the router against the cells', memories' and partitions' LEF, its ports and
       their directions equal to the LEF's signal pins
   * - LEF
     - ``LEVEL.lef``, every level
     - the abstract of the final database, pins on their layers and every used layer blocked
       over the die
     - read by the router, one macro of class BLOCK, its size equal to the DEF's die
   * - Liberty
     - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``, every level
     - timing model of the final database with extracted wires, one corner a session, from the
       constraints in mode ``func`` without the input drivers
     - read by the timing tool, one cell whose pins and directions equal the LEF's, nominal
       voltage equal to that of the kit's libraries of the corner, and a mean clock-to-output
       delay that falls from slow to typical to fast
   * - SPEF
     - ``fsa_top_slow.spef``, ``fsa_top_typical.spef``, ``fsa_top_fast.spef``
     - extraction of the top's final database with the kit's rules
     - read onto the top's database, design name ``fsa_top``, and no driver with a load left
       without parasitics
   * - SDC
     - ``fsa_top_func.sdc``, ``fsa_top_shift.sdc``
     - the top's constraints read with ``SIGNOFF_MODE`` set to the mode on the final database,
       with propagated clocks, and written back with every value resolved
     - read back on the top's database beside the constraints that it came from, with the same
       clocks and periods, the same unconstrained ports and endpoints and the same worst setup
       and hold slack, the clocks of both scan domains, and ``scan_en`` held at 0 in ``func``
       and at 1 in ``shift``

The partitions' LEF and Liberty are those that the layout wrote for the top (``make pnr`` for
A0, ``make b0`` for B0), copied unchanged. The top's are written by the same script from the
top's final database, with the handed-off partition views of the same corner and revision. A
view with several corners loaded gets the slow corner's clock-to-output delays at the fast corner
too, which hides hold misses, so every Liberty view is written in a session of its own. The
input drivers of the constraints are left out when a view is written, because the timing model
would otherwise count the clock driver's delay into every arc. The views time the functional
mode, with ``scan_en`` held at 0, and so hold no shift timing.

In every Liberty view, ``max_clock_tree_path`` of ``clk`` gives the mean insertion delay of the
registers at the ports, so that a clock tree that is balanced to it clocks them with the
registers outside.

The written SDC holds each port budget with the clock pin of the register that it is counted
from, which is a pin inside the level. It is meant for timing the level's own netlist with its
SPEF, and not for the abstract. The input drivers and output loads are kept in it.

The kit's extraction rules hold one model, so the three SPEF files carry the same parasitics and
differ only in name.

Checks
------

After the views are written, the checks run and their lines are collected in
``build/handoff/REVISION/check.txt``. Every check fails on a missing file, on a file that the
tool cannot read, and when it stops without a verdict. ``make handoff-bad`` breaks one view at a
time in a copy of the A0 views, by cutting the file in half or removing it, and requires each
check to fail on its own line. The fast Liberty view is also replaced by the slow one under the
fast library's name, as a session with several corners would leave it, and the delay check must
fail on it.

The following are not checked by ``make handoff``:

- the partitions' databases (``.odb``) are copied and not read,
- the timing of a Liberty view is not compared with the timing of the netlist and SPEF that it
  models,
- the SPEF is not compared with the extraction of the sign-off command,
- the LEF pin shapes are not compared with the GDS, and the GDS is not run through DRC or LVS by
  this target (the sign-off command checks the same final GDS of each level), and
- ``SHA256SUMS`` is written, but only the receiving side checks it.
