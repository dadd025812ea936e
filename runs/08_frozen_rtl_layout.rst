==========================
Layout of the frozen RTL
==========================

Run 9 took the frozen RTL (c99fcc8) through the whole flow at every level and ran the full
sign-off on each, partitions first, then the project's flat timing, target and scan shift
scripts. The reorder engine was synthesized again for the resynchronization bit (7,204
registers, 64 more) and the top for the table sweep and the count limit (10,105 registers, 49
more). The bank's RTL did not change, and its layout is that of run 8 with the ECO stage added.

The reorder engine's new outline
--------------------------------

At 56% of its synthesized area the reorder core came out at 198.2 x 49.7 um, against 190.6 x
51.8 before. The top places the partitions by their LEF, so it took the new outline without a
change of script, and the top's die became 412.6 x 324.0 um. These outlines are fixed with the
RTL.

The reorder engine's first sign-off
-----------------------------------

The routed reorder engine passed every check but one::

    FAIL  slack        35 of 36 items passed
            fail setup/func/SS: -0.006636 ns (at least 0), ord_hold to hold$_SDFF_PP0_/D;
                 1 of 14952 endpoints miss, by 0.006636 ns in all

The path from the ``ord_hold`` input to its register carried four hold buffers, put there by
the 25 ps of extra hold margin on input ports (run 8). With 10 or 18 ps the flow still missed by
5 to 6 ps, so the margin was kept and the miss repaired on the routed database. The new stage
``12_eco`` (``flow/eco.tcl``) repairs setup and hold with the wires extracted, removes the wires
of only the nets whose cells changed or moved, and routes them again. With a setup margin of
5 ps the path came out at +1.5 ps once rerouted, and with 12 ps at +9.9 ps, which the stage now
uses.

================================  =================  =================  =================
flow, extracted wires (ps)        bank               reorder            top
================================  =================  =================  =================
setup SS, before the ECO          +5.1               -6.5               -27.3
setup SS, after                   +12.0              +9.9               +15.0
hold FF, before                   +7.8               +10.2              +14.0
hold FF, after                    +12.0              +12.0              +16.9
cells added, nets rerouted        919, 344           69, 121            102, 32
router violations after           0                  0                  0
================================  =================  =================  =================

The top
-------

The top's clock tree reaches the partitions' clock pins by the insertion that their views give,
and its placement band, pin slices and hold repair are those of its own commit (7cc2b56). On the
frozen netlist global routing left setup at -6.2 ps at SS, and detailed routing at -27.3 ps
(TNS -150.8 ps) before the ECO stage. The routed top measured 0 router markers and 0 antenna
violations.

Sign-off
--------

Each level's full sign-off ran on its final database, the partitions first. The reorder
engine's second run, after the ECO, gave ``SIGNOFF PASS``. The bank failed only on its mutant
check (run record *Mutants of the bank*). The top passed every check but ``levels``, which needs
each partition's own run to pass::

    FAIL  levels       0 of 2 items passed
            fail fsa_bank: no run of its own has judged this GDS
            fail fsa_reorder: no run of its own has judged this GDS

The reorder engine's run had not finished when the top's began. Run with ``--only levels``
afterwards, the check passed the reorder engine and failed the bank, whose run says FAIL.

==============================  =================  =================  =================
sign-off figure                 bank               reorder            top
==============================  =================  =================  =================
verdict                         FAIL (mutants)     PASS               FAIL (levels)
setup SS, func (ps)             +14.2              +0.6               +22.4
hold FF, func and shift (ps)    +10.6              +11.4              +13.6
clock latency at SS (ps)        257                238                500
clock skew, port skew (ps)      30.7, 25.0         38.0, 17.4         24.7, 7.1
clock slew (ps)                 26.7               34.4               24.1
IR drop (%)                     0.24               0.47               0.93
router markers, DRC             0, 0               0, 0               0, 0
mutants, all / control          25 / 17            26 / 14            26 / 18
coverage, lines / branches      100 / 100          99.6 / 98.3        99.5 / 98.7
==============================  =================  =================  =================

Sign-off read the reorder engine's setup 9 ps worse than the flow's +9.9 ps, which leaves it
+0.6 ps. The top's DRC ran on 278 of its 1,386 windows, as the command draws them.

Flat timing and targets
-----------------------

Flat timing (``make flat-timing``) links the top's final netlist with the partitions' and reads
each level's extracted parasitics by instance. It missed setup at SS by 6.6 ps in mode ``func``::

    PATH func setup slow -6.6 u_bank0/pl_ready$_DFF_P_/QN pl0_ready
    FIGURE func_hold_fast_wns_ps 4.4
    FIGURE func_hold_fast_crossing_wns_ps 9.0

The top's own timing on the partitions' views passes the same path by 19.9 ps. Ten hold
buffers lie on it at the top, where the output's hold is judged against the top's registers,
so the view and the flat netlist part by some 26 ps on a path that has no margin to give. Mode
``shift`` passed. A partition's own hold read the same flat as alone (bank +12.0 ps, reorder
+12.0 ps), so the 4 to 6 ps that flat timing can lose inside a block were not seen.

The target script (``make targets``) measured:

=========================  ==============  ==============  ==============
figure                     bank            reorder         top
=========================  ==============  ==============  ==============
utilization, routed        61.0%           62.9%           78.7%
SLVT share of cells        6.5%            10.1%           10.7%
hold buffers, cell area    7.9%            2.7%            12.5%
=========================  ==============  ==============  ==============

The chip's SLVT share, with each bank counted four times, is 8.0% of 224,773 cells. The
channels between the banks are 8.53 um, and the band over them 38.88 um. At SS the partitions'
port registers are clocked 28 to 40 ps before the top's registers (49.8 ps for the earliest
register), because the top's tree balances each partition by the longest insertion of its
view. At FF the spread is 26.3 ps.

The IR drop of each partition added to the top's is at most 1.39% (reorder engine and top, VDD),
against the 3% per rail that the specification shares out as 1.0% in each partition and 1.9% at
the top.

The scan shift simulation passed on every chain of each routed netlist: the bank's 9,008 flops,
the reorder engine's 7,204, and the top's chain 0 of 10,099 flops and chain 1 of one.

The top on the partitions' final views (run 11)
-----------------------------------------------

Run 9's top netlist had been synthesized, timed by the partitions' slow views, while the reorder
engine's view was still that of its layout before the ECO, so a clean ``make synth pnr`` did not
give the same top. ``make signoff`` now lays out the partitions first, synthesizes the top again
on their final views (``make synth-top-views``) and then lays out the top. A clean clone and the
work tree gave the same netlist (24,563 cells) and the same final DEF, byte for byte. The
partitions' final DEFs from the clean clone equal those of run 9 too.

==============================  =================  =================
top                             run 9              run 11
==============================  =================  =================
synthesized cells               24,526             24,557
flow setup SS, before the ECO   -27.3 ps           -6.8 ps
flow setup SS, after the ECO    +15.0 ps           +18.1 ps
sign-off verdict                FAIL (levels)      OPEN (levels)
sign-off setup SS, func         +22.4 ps           +50.6 ps
sign-off hold FF                +13.6 ps           +15.4 ps
clock latency, skew at SS       500, 24.7 ps       470, 25.4 ps
IR drop                         0.93%              1.34%
mutants, all / control          26 / 18            26 / 18
hold buffers, cell area         12.5%              10.3%
SLVT share of cells             10.7%              12.7%
flat timing, setup SS           -6.6 ps            -15.6 ps
flat timing, hold FF            +4.4 ps            +5.2 ps
port registers from the top     49.8 ps (SS)       65.8 ps (SS), 41.9 ps (FF)
==============================  =================  =================

Run 11's top is open only on ``levels``, which the bank's own run holds. The flat miss is still
on the path from bank 0's ``pl_ready`` to the ``pl0_ready`` port, and it grew with the new
netlist. Its cause was not found in this run: the top's timing on the bank's view passes the path,
so the view and the flat netlist part on a path that carries the top's hold buffers. The IR drop
of each partition added to the top's is at most 1.81% (reorder engine and top, VSS), against
3%.

Not run
-------

The B0 stepping's limits were not applied in this run.
