=====================================
Clocks and timing at partition edges
=====================================

Runs 12 to 15 laid out every level again, from the frozen RTL, to close what runs 9 and 11 left
open at the partitions' edges: the partitions' port registers were clocked up to 65.8 ps before
the top's, flat timing missed setup by 15.6 ps where the top's timing on the views passed, the
reorder engine's flow read 9 ps more setup than sign-off, and hold buffers took 10.3% of the
top's cell area. Each level was rebuilt from synthesis in a new build folder, and every figure
below is of these runs.

Slew for the B0 stepping
------------------------

The flow repaired slew to 80% of the limit of 160 ps (128 ps), which is over B0's 120 ps. It now
repairs to 70% (112 ps) at every level (run 12). The bank reached its ECO stage at +10.5 ps of
setup on the routed wires, against +5.1 ps in run 9, with the same 919 hold buffers.

Flow against sign-off
---------------------

The reorder engine's flow read +8.8 ps of setup at SS after the ECO where sign-off's timing read
+3.1 ps (run 12). Both extract with the kit's rules. Setting the kit's via resistance on the cut
layers before extraction, as sign-off does, changed nothing. Reading the constraints again after
extraction moved the flow to +3.5 ps of setup and +11.2 ps of hold, against sign-off's +3.1 and
+11.1 ps. The port budgets count from the register nearest the mean clock arrival, and the
constraints pick that register from the arrivals that the timer holds while they are read. The
flow read them before any wire was estimated, sign-off on its extracted wires, and the worst
path of the reorder engine starts at an input (``arr2_len[1]``).

The clock tree, global routing, final and ECO stages now read the constraints again once their
wires are estimated or extracted (``flow/budgets.tcl``), and run 13 was laid out that way.

===================================  ==============  ==============  ==============  ==============
slack at SS setup / FF hold (ps)     bank, flow      bank, sign-off  reorder, flow   reorder, sign-off
===================================  ==============  ==============  ==============  ==============
run 12, before                       +12.0 / +11.6   +14.1 / +9.6    +8.8 / +9.2     +3.1 / +11.1
run 13, after                        +12.4 / +10.6   see below       +12.2 / +11.5   +13.0 / +9.2
===================================  ==============  ==============  ==============  ==============

Clocks of the partitions' port registers
----------------------------------------

The top's tree builder balances a partition's clock pin by the ``max_clock_tree_path`` of its
view, which the timing model gives as the latest register, late derate included. At SS that is
41.3 ps (bank) and 43.2 ps (reorder engine) above the mean insertion of their port registers. The
views now carry the port registers' insertion, midway between early and late
(``flow/abstract.tcl``, run 12). The partitions' port registers then came 9 to 27 ps after the
top's mean instead of 66 ps before it, because the builder balances against the top's latest
registers, and the top's registers spread over 78 ps.

The bound in the specification is now stated on pairs: the registers at the two ends of every
register-to-register path across a partition's edge, 2,627 of them, are clocked within 30 ps.
Run 12 had 565 pairs over at SS, at worst 58.8 ps, from the top's reset register to
``u_bank0/reset_n``.

Each partition's clock pin has a leaf buffer of its own. Run 13 sized that buffer again, or took
it out, first on the estimates after the tree and again on the extracted wires in the ECO stage
(``flow/trim.tcl``). The estimates put the register leaves 24 ps later than extraction and the
partitions' branches only 9 to 13 ps later, so the first trim left the partitions 7 to 23 ps late
once routed. Taking the leaf out of ``u_bank0`` in the ECO left its pin on a net with a long wire
and three other loads, at a slew of 112 ps, and the bank's insertion grew by 20 ps. Run 14 kept
every leaf, sized it or hung it one level higher, and read the view's insertion at the pin's
slew. Hung higher, ``u_bank3``'s leaf took a longer wire than the estimates gave: it came 27.8 ps
before the top's mean where 11.3 ps was foreseen, and its input saw 171 ps of slew, which
sign-off's electrical check failed (limit 160 ps). Run 15 keeps the tree's shape and chooses each
leaf among the tree's buffers and larger SLVT ones (five cells).

==========================================  =============  =============  =============  =============
at SS (ps)                                  run 12         run 13         run 14         run 15
==========================================  =============  =============  =============  =============
port registers from the top's mean, bank 0  +26.7          +15.9          -5.0           +18.6
bank 1                                      +19.1          +17.0          -5.4           -3.9
bank 2                                      +8.9           +11.8          -2.7           -1.3
bank 3                                      +26.5          +18.3          -27.8          +14.2
reorder engine                              +15.1          +13.1          -9.4           -1.8
register pairs over 30 ps, SS               565 (58.8)     27 (45.0)      211 (32.7)     52 (40.9)
register pairs over 30 ps, FF               54 (38.6)      1 (30.3)       0 (21.6)       8 (32.7)
flat timing, setup at SS                    +1.3           +0.4           +26.0          +9.3
hold buffers, share of the top's cell area  6.27%          7.84%          7.96%          7.93%
clock slew over the limit                   none           none           171 ps         none
==========================================  =============  =============  =============  =============

In run 15 the pairs over 30 ps start at the top's reset and configuration registers
(``bank_rst_n``, ``u_config.part_index``) and end in ``u_bank0`` and ``u_bank3``, whose port
registers are still 14 to 19 ps late with the fastest leaf. The trim's steps are the leaf's
sizes and threshold voltages, a few picoseconds each, and the estimates that would choose a
change of the tree's shape differ from extraction by up to 17 ps on the longer wires. A finer
lever needs a choice made on routed wires. Four attempts (the views' insertion, and three
trims) have missed the bound at SS, and it stays on the pending list with run 15's figure.

Hold buffers take 7.93% of the top's cell area in run 15, against 10.3% in run 11. Before the
views changed, the partitions' outputs reached the top's registers over 40 ps early, and each of
those paths needed buffers.

Flat timing against the views
-----------------------------

Run 11's flat miss of 15.6 ps on ``u_bank0/pl_ready`` is gone from run 12 on, and flat timing
passes in both modes at both corners (run 15: setup +9.3 ps at SS, hold +11.4 ps at FF; mode
shift +773 ps and +11.4 ps). To find where flat timing and the views part, flat timing now
writes the worst slack of every path across a partition's edge, keyed by the first and last pin
that lie in the top, and ``flow/view_boundary.tcl`` writes the same on the top's database with
the partitions' views (``scripts/boundary.py`` sets them side by side).

In run 15 every one of the 20 worst paths between registers, in both modes, agrees within
0.9 ps. Every path from or to a port of the top differs by about one amount: 12.6 ps in run 13,
and in run 15 5.0 to 5.8 ps of setup and 6.2 to 8.0 ps of hold in mode func (up to 24.6 ps of
setup on the scan ports in mode shift, whose budget is a quarter of 10 ns). The port budgets
count from the register nearest the mean clock arrival. Flat timing takes that mean over every
register of the chip, the top's timing on the views over the top's own, and the partitions'
registers, about four in five, were clocked apart from the top's by the offsets above. The
difference follows the partitions' offsets, so it comes from the clocking of the partitions and
neither from the views nor from the hold buffers. Run 11's miss on ``pl0_ready`` was of that kind:
its bank was clocked 66 ps early, so flat timing's reference was early, and the output's required
time with it.

Run 15, mode func (``build/measure/boundary_func.txt``), worst of each kind::

    setup, all: flat, views, difference (ps), first and last pin in the top
          9.3    15.0   -5.7  pl0_len[9] hold19616/Y
    hold, all: flat, views, difference (ps), first and last pin in the top
         15.3     9.1   +6.2  pl3_data[125] input8370/Y
    setup, registers: flat, views, difference (ps), first and last pin in the top
        111.7   111.2   +0.5  rebuffer1109/A u_merge.u_pair_low.level_data[38]$_DFF_P_/D
    hold, registers: flat, views, difference (ps), first and last pin in the top
         40.0    39.9   +0.1  _32734_/B1 u_merge.u_pair_high.level_data[427]$_DFF_P_/D

Paths from one partition to another on wires alone (1,110 for setup and 86 for hold) have no pin
in the top and are not compared.

Utilization
-----------

The specification now takes utilization on the synthesized netlist, with every flop at the size
of its scan flop, and the macros, over the core, which is where the floorplan sizes the outline.
The target script judges it there: 55.98% in the bank and 55.99% in the reorder engine. Placed,
the bank is at 58.2% and the reorder engine at 60.0%, and routed at 61.0% and 62.9%, which are
reported and not judged.

Not run
-------

The full sign-off of every level in this state is the closure run, recorded separately. The
partitions' physical checks ran on run 13 (every check but the function group); the top's
timing on run 14.
