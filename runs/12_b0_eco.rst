===============================
The B0 stepping by a timing ECO
===============================

Run 17 took each routed A0 database to the B0 limits, 10 ps of hold uncertainty and a maximum
transition of 120 ps, by the ECO script ``flow/b0_eco.tcl`` (``make b0``). The B0 constraints in
``constraints/b0/`` read the A0 files and set the two figures again. The script keeps the clock
tree, the macros, the pins and the outline, repairs transition, setup and hold on the extracted
wires, and routes again only the nets on new, resized or moved cells. The partitions' B0 views
then time the top, whose GDS takes the partitions' B0 layouts.

The A0 databases were laid out again during the run, the partitions twice and the top three
times. The figures below are from the last of them, written at 10:08 (bank), 10:10 (reorder
engine) and 11:42 (top).

Placement of the new cells
--------------------------

On the first A0 top the ECO left setup at -11.5 ps and 42 nets over the limit once the new wires
were routed. The hold repair had put the buffers for the banks' link inputs into the channels
between the banks, up to 75 um from their nets::

    1   17.6  142.6   77.7 1019.4 ^ input8241/Y (BUFx2_ASAP7_75t_R)
    1   17.8  148.6  123.7 1143.1 ^ hold24566/Y (BUFx2_ASAP7_75t_R)
              161.3   24.2 1167.3 ^ u_bank3/pl_data[91] (fsa_bank)
                                  -11.5   slack (VIOLATED)

The rows under the banks form the port strip, a placement region that only its group may use, so
the legalizer could not place the new buffers there. The script now moves each new cell to the
centre of the pins that it joins, adds it to a region's group when it joins a member and stands
within 5 um of the region, and legalizes only the new, resized and moved cells. A further round
then mends the nets that the new wires put over the limit. On a later A0 top this gave +14.5 ps
of setup, +5.1 ps of hold and no net over the limit after two rounds, with 322 new cells (0.57%).

Hold repair also pads every end that meets the margin narrowly. In the bank that took 1,811
buffers (4.99% of the instances) where no end missed, and the script stopped on its bound of 3%.
Only missed ends are now repaired.

Results
-------

Figures are the script's own, on extracted wires, in ps. Hold is at FF with 10 ps of uncertainty,
in mode func and mode shift alike, and slew is counted with ``scan_en`` free.

=====================================  ===============  ===============  ===============
B0 ECO                                 bank             reorder          top
=====================================  ===============  ===============  ===============
nets over 120 ps, SS / FF, before      0 / 0            3 / 0            75 / 1
nets over 120 ps, SS / FF, after       0 / 0            0 / 0            0 / 0
hold ends failing, before / after      0 / 0            0 / 0            0 / 0
setup SS, before / after               +12.4 / +12.4    +12.2 / +12.2    +15.0 / +11.8
hold FF, before / after                +5.7 / +5.7      +6.5 / +6.5      +3.1 / +5.2
hold SS, after                         +22.6            +22.3            +27.4
cells added                            0                4                393
cells resized                          0                10               225
cells moved                            0                1                146
A0 instances (fill cells aside)        36,202           38,052           56,207
rounds                                 0                1                2
=====================================  ===============  ===============  ===============

The bank met B0 as it stood, so its B0 layout is the A0 layout. On the top, the first round left
setup at -3.7 ps and three nets over the limit, which the second round mended with 35 more cells.
The previous A0 top had a clock net over the limit (``clkbuf_leaf_0_clk/A`` at 168 ps, over A0's
160 ps too), which the ECO must not touch. Sign-off's electrical check failed that B0 top on it,
while its slack, placement and frozen checks passed. The last A0 top has no such net.

The project's flat timing on the B0 layouts passed in both modes, with 10 ps of hold
uncertainty: setup +6.0 ps at SS (``pl0_data[118]`` into ``u_bank0``) and hold +6.4 ps at FF.

Sign-off
--------

Each level was run with ``--only timing,frozen,goals,placement``, and the partitions also with
``routing`` and ``antenna`` (N/A, the kit has no antenna rules). The reorder engine's and the
top's runs ended on SIGTERM (exit 143) before their remaining checks had judged. The top's figures are from the timing sessions that had finished. The bank's run
failed only on ``frozen`` and on the two goals that need its figures.

============================  ==========  =============================================  ===================
sign-off figure               bank        reorder                                        top
============================  ==========  =============================================  ===================
checks judged                 all run     frozen, placement, routing, slack, electrical  frozen, placement
setup SS, func (ps)           +12.2       +12.3                                          +11.6
hold FF, func and shift (ps)  +4.4        +4.2                                           +4.6 (func)
slew and capacitance          pass        pass                                           none over (reports)
frozen                        error       pass                                           pass
placement, routing            pass, pass  pass, pass                                     pass, not run
============================  ==========  =============================================  ===================

What failed or was not run
--------------------------

- The bank's ``frozen`` check stops with ``frozen.start is the final layout itself``, because its
  B0 layout equals the A0 layout.
- The target script fails on B0: it reads each partition's placed DEF (``7_detail.def``) from the
  B0 folder, which has none, and it finds no whole sign-off run of B0 for the IR drop figures.
  It also counts 210 pairs of registers across a partition's edge clocked over 30 ps apart at SS,
  which the frozen clock tree keeps.
- The scan shift passed on the B0 netlists of all three levels. The top's first try did not
  finish within its hour while the machine was fully loaded, and it passed in 2,470 s with a
  time-out of two hours.
- No whole sign-off run, DRC, LVS, IR drop, power or mutant check was run on B0.
