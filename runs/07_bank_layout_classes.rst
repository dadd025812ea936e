=============================
Layout classes of the bank
=============================

The bank's first full sign-off (run 6) failed on three router markers, one clock pin slew at the
typical corner, hold at FF on the link inputs and two structure items. Run 8 rebuilt the bank
from its floorplan with the fixes below and ran the sign-off checks of the layout (placement,
macros, routing, structure, clocks, electrical and slack).

Causes and fixes
----------------

The three M4 markers lay at the joints of the macro columns, where stacked memories abutted and a
pin of the upper memory lay against the obstruction of the lower one. The memories of a column
now stand at least one macro grid step (2.16 um) apart, in the same order, orientation and pin
faces. The gaps come out at 2.40 um after an 84 um memory and 3.36 um after the 42 um one, since
every memory stays on the grid, and the halos at the column ends reach into the core margin, so
the die is unchanged at 95.1 x 220.3 um.

The structure check found a second driver on ``scan_out``. The netlist ties the port low through
a buffer, and the scan stitcher removed only the tie cell. The stitcher now removes every cell
that drove only the dead net, two cells at each level. The 30 configuration data bits that the
bank does not read are listed in its sign-off configuration with their reason.

Hold repair had worked on the ``scan_en`` paths, which sign-off holds constant in every mode, and
setup repair then lost 47 ps on the scan enable pins. Those paths are now left out of hold
repair. Sign-off reads hold on the input ports up to 10 ps worse than the flow, and the B0
stepping adds 5 ps of hold uncertainty, so the inputs are repaired with 25 ps more margin than
the rest (12 ps). A larger input margin bought nothing, because the inputs' hold buffers then
broke setup. The reorder engine takes the same settings.

The clock pin slew of 62.9 ps came from an older tree. The current tree gave 26.7 ps without a
change.

Results
-------

Sign-off's figures, ``--only placement,macros,routing,structure,clocks,electrical,slack``:

=================================  ===========================  ===========================
figure                             run 6                        run 8
=================================  ===========================  ===========================
setup SS / TT / FF (ps)            +25.4 / +83.4 / +102.8       +7.4 / +70.9 / +97.5
hold SS / TT / FF (ps)             -4.9 / -5.7 / -5.8           +19.0 / +12.5 / +7.1
input port hold at FF (ps)         -5.8                         +9.0
clock latency SS / TT / FF (ps)    259 / 193 / 156              257 / 192 / 155
clock skew, port skew (ps)         29.9, 22.2                   30.7, 25.0
clock slew at TT (ps)              62.9                         26.7
router markers                     3                            0
hold buffers                       6,066, 480 um2 (8%)          4,868, 374 um2 (6.7%)
=================================  ===========================  ===========================

All seven checks passed. Setup at SS fell from +25.4 to +7.4 ps, because the hold buffers now sit
on input paths. The timing ECO stage of run 9 takes it back to +12.0 ps in the flow.

Sign-off now reads the bank's core as 69.8 x 216 um and its utilisation as 79.4%, because the
east column's halo spans the core's height and sign-off measures the core by its rows. The DEF's
core and die are unchanged. A second rebuild, after a comment edit, gave an identical DEF.
