=====================================
Slew in the A0 ECO, and extraction
=====================================

Run 18 left the A0 top failing sign-off on 14 input pins of ``u_bank3``'s link (up to 179 ps
against the view's 156.5 ps), and the top's flow reading setup 6.3 ps better than sign-off. Both
were taken up on the run 18 databases, with the ECO stage run alone on the top's
``11_final.odb``, before the closure run that follows.

Slew at the link inputs
-----------------------

The rows under the banks form the port strip, a placement region that only its own group may
use. The A0 ECO stage inserted hold buffers on the link inputs and then legalized every cell, so
the new buffers went to the nearest free rows outside the strip, up to 75 um from their nets. The
stage repaired no slew on the routed wires, so nothing mended the long nets that followed.

The A0 stage now takes three steps from the B0 ECO, whose procedures both stages source from
``flow/eco_cells.tcl``:

- ``repair_design`` on the extracted wires, to the flow's slew margin (112 ps), with ``scan_en``
  free so that its buffer tree is held too.
- New cells are moved to the centre of the pins that they join, and a new cell within 5 um of a
  region whose group it joins is added to that group.
- Only new and changed cells are legalized. The rest are locked for the placer and set back after.

Two slew margins were tried on the same database, each run alone:

==================================  ===============  ===============  ===============
ECO stage on run 18's top           run 18           margin 0         margin 30
==================================  ===============  ===============  ===============
slew repairs found                  not run          167              534
buffers from slew repair            0                286              690
hold buffers                        154              154              154
flow setup SS, router's extraction  +15.0            +1.0             +9.3
flow hold FF                        +8.1             +10.9            +5.5
sign-off setup SS, func             +8.7             not run          +4.3
sign-off hold FF, func              +7.0             not run          +5.7
sign-off electrical                 FAIL, 14 pins    not run          passes
==================================  ===============  ===============  ===============

The stage keeps the flow's margin of 30 ps. Sign-off's electrical check then passed, with
nothing left under the two pending slew rows::

    FAIL  electrical   13 of 15 items passed, 650 s
            fail pending/slew/func/SS: nothing fails under the pending row fsa_top:electrical:slew/func/SS: remove the row
            fail pending/slew/shift/SS: nothing fails under the pending row fsa_top:electrical:slew/shift/SS: remove the row
    PASS  slack        42 of 42 items passed, 656 s

The rows were removed. On the partitions the stage found no slew to repair, and their slack moved
by 0.1 ps at most (bank +12.3 ps, reorder engine +12.2 ps at SS in the flow).

The top's setup fell from +8.7 ps to +4.3 ps at sign-off, because the 690 buffers lengthen paths
that had met.

A second round
--------------

A clean run of commit 4ce98a9 (``make signoff``) rebuilt the partitions with the new stage, and
their views moved the top's routed database a little. There the first round repaired setup to
+11.6 ps on the repair's own estimate, but once its 539 slew buffers and 184 hold buffers were
routed, the top read -0.4 ps on the router's extraction and -1.4 ps on sign-off's::

    pl3_data[11] (in)                 930.5
    input8470/Y (BUFx2_ASAP7_75t_SL)  958.2
    load_slew26353/Y (BUFx2_ASAP7_75t_L)  1006.4
    hold23852/Y, hold23853/Y          1080.0
    load_slew26512/Y, load_slew26736/Y (BUFx5_ASAP7_75t_R)  1145.6
    u_bank3/pl_data[11] (fsa_bank)    1159.6   required 1158.2   slack -1.4

That run was stopped before its sign-off runs ended. The stage now runs a second round when the
rerouted wires leave less than half the setup margin (6 ps), a hold miss at FF or a net over its
transition limit. The second round repairs on the newly extracted wires and reroutes only what it
changed. Slew is now repaired with ``scan_en`` free, as intended: the stage's constraints had held
it at 0 in the first version.

=====================================  ===============  ===============
top of the stopped run, stage alone    round 1          round 2
=====================================  ===============  ===============
cells added                            727              153
nets rerouted                          405              366
setup SS, router's extraction          -7.9             +6.3
hold FF, router's extraction           +13.4            +13.4
nets over the transition limit         0                0
setup SS, sign-off's extraction                         +3.9
hold FF, sign-off's extraction                          +12.3
=====================================  ===============  ===============

The bank met every condition after one round and came out as before (+12.3 ps). The closure run
that follows is of this version.

Flow against sign-off at the top
--------------------------------

On run 18's final top, the flow read +15.0 ps where sign-off read +8.7 ps. The same session,
with sign-off's SPEF read in place of the router's extraction, read +8.74 ps. The constraints,
the partitions' views, the derates and the port budgets are therefore the same in both, and the
gap lies in the parasitics. The worst path shows it (ps):

=========================================  ===============  ===============  ===========
pl0_seq[2] to u_bank0/pl_seq[2]            router's RC      sign-off's SPEF  sign-off
=========================================  ===============  ===============  ===========
budget reference register, late clock      444.29           451.86           451.8
input7995/Y (load)                         67.43 (13.8 fF)  68.66 (14.5 fF)  68.6
wire to hold19769/A                        8.82             10.31            (in arc)
hold19770/Y (load)                         65.25 (11.9 fF)  65.53 (12.2 fF)  65.5
wire to u_bank0/pl_seq[2]                  6.48             7.94             7.9
data arrival                               1132.46          1145.81          1145.8
slack                                      17.80            8.74             8.70
=========================================  ===============  ===============  ===========

Over all nets, sign-off's extraction has 7.1% less capacitance and 1.4% more resistance than the
router's, but more capacitance, with a larger coupled share, on the top's long link nets. The
difference is not a fixed offset: at the worst twelve ends the router's figure was 9.1 ps better
to 3.3 ps worse than sign-off's, so no margin stands in for it. Neither older extraction versions
of the router (+15.0 to +15.3 ps) nor its setting for solid blocks (+10.0 ps) came close.

OpenROAD's extraction of the DEF, with the kit's via resistances and rules, writes the same SPEF
as sign-off below its header. ``flow/extract.tcl`` now writes it for the final database, and
``flow/final_timing.tcl`` times the database on it. On the ECO top above it read +4.1 ps setup
and +5.3 ps hold, against sign-off's +4.3 ps and +5.7 ps.

Timing the ECO's repair on that SPEF was tried and dropped. With the parasitics read from a file,
the router's repair took the database for an unrouted one: it removed 5,786 buffers, resized
22,183 cells and rerouted 18,304 nets, and FF hold came out at -0.1 ps. The ECO therefore still
repairs on the router's extraction, and its margins of 12 ps (setup) and 5 ps (hold) cover the
difference, which the final report now shows.

Target script
-------------

Sign-off measures the core by its rows. In the bank, the east column's halo spans the core's
height, so the rows end 21 um short of the core's edge and sign-off's core is 69.8 x 216 um
(15,070 um2). The target script's cross-check now divides by the rows' bounding box too, and on
run 18's layout it reads 79.89% in the bank and 62.79% in the reorder engine, the same as
sign-off. The judged figure, at the floorplan over the core, is unchanged. The pending row was
removed, and a bad sign-off report (the bank's figure set to 50%) fails the check.

Sign-off's frozen check on the B0 bank
--------------------------------------

Sign-off 1.6d was tried again on run 18's B0 bank. It still refuses the A0 DEF as start, since
the B0 layout equals it, and it cannot read the A0 database (``final.odb``) as start, because its
OpenROAD reads database schema 0.129 and the layout's is 0.139. The ``tool:`` rows stay.
