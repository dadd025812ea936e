# Southport-FSA

Southport-FSA is the fabric spray and reorder adapter of a switch line card, in ASAP7 at
1.0625 GHz (941 ps). On the way into the fabric it assigns each frame descriptor to one of four
switch planes by flowlet and byte deficit and stamps it with a sequence number for its
destination card. On the way out it stores each plane's frames in its own bank and returns them
to the traffic manager in sequence order for each of 64 source cards, one 512-bit beat per cycle.
The design is a top level (`fsa_top`) with two hardened partitions: the bank (`fsa_bank`, placed
four times) and the reorder engine (`fsa_reorder`).

![Routed top level: four banks along the south edge, the merge band above them, the reorder
engine on the west and the spray engine under the north pins](doc/images/fsa_top_routed.png)

The picture is the routed top level of run 11, drawn by `flow/picture.tcl` from the final DEF; the
M7 supply straps run over the whole die.

## Status

The RTL is frozen at commit c99fcc8 (its last change is 0f40237). From there on an RTL change
needs a reason from a report, a review or a failing test, written in its commit. Every level
goes from RTL to a routed database and GDS with `make pnr`, and the last violations are
repaired by a scripted timing ECO on the routed database. Run 9 took the frozen RTL through the
whole flow and a full sign-off of every level, and run 11 laid out and signed off the top again
on the partitions' final views, as `make signoff` now does. The design is not signed off. The
reorder engine gives SIGNOFF PASS. The bank fails only its mutant check, and the top gives
SIGNOFF OPEN: it passes every check but the one that needs each partition's own run to pass,
which the bank's mutant check holds open. The project's own flat timing and target script fail on the items below. All of these
stand on the pending list.

| target (specification) | limit | measured | run, commit |
|---|---|---|---|
| setup at SS, 941 ps, 5% OCV, 28 ps uncertainty | met | bank +14.2 ps, reorder +0.6 ps (run 9, 9b1db15), top +50.6 ps (sign-off) | run 11, 611d7e3 |
| hold at FF, 5 ps uncertainty | met | bank +10.6 ps, reorder +11.4 ps (run 9, 9b1db15), top +15.4 ps (sign-off) | run 11, 611d7e3 |
| flat timing across the hierarchy, SS setup and FF hold, both modes | met | setup -15.6 ps (u_bank0 pl_ready to port pl0_ready), hold +5.2 ps | run 11, 611d7e3 |
| max transition | 160 ps | no slew, capacitance or fanout miss at any level (sign-off) | run 9, 9b1db15 |
| egress throughput, workload run | at least 950 beats per 1,000 cycles | 957 | run 9, 9b1db15 |
| latency, last link beat to first egress beat | at most 24 cycles | 20 | run 9, 9b1db15 |
| coverage of lines and branches | at least 90% | top 99.5% and 98.8%, reorder 99.6% and 98.3%, bank 100% | run 9, c99fcc8 |
| mutants caught, all / control | 26 of 30 / 14 of 20 | bank 25 / 17, reorder 26 / 14, top 26 / 18 | runs 9 and 11 |
| utilization of each partition | 56% | 56% at the floorplan; bank 61.0%, reorder 62.9% once routed | run 9, 9b1db15 |
| channels between partitions | at most 10 um | 8.53 um between banks; the merge band (38.88 um) holds logic | run 9, 9b1db15 |
| SLVT share of cells | at most 25% | bank 6.5%, reorder 10.1%, top 12.7%, chip 8.5% | run 11, 611d7e3 |
| hold buffers | under 10% of cell area | bank 7.9%, reorder 2.7%, top 10.3% | run 11, 611d7e3 |
| clock of the partitions' port registers against the top's | balanced (project bound 30 ps) | 65.8 ps early at SS, 41.9 ps at FF | run 11, 611d7e3 |
| static IR drop | 3% per rail, 1.0% in each partition and 1.9% at the top | bank 0.24%, reorder 0.47%, top 1.34% (partition and top together at most 1.81%) | run 11, 611d7e3 |
| routing layers | partitions M6, top M7 | as set; 0 router markers at every level | run 9, 9b1db15 |
| cells, bank / reorder / top | 42,000 / 40,000 / 26,000 | 22,137 / 29,673 / 24,557 (synthesis) | run 11, 611d7e3 |
| total cells and macros at WINDOW 8 | about 117,000 and 25 (plan) | 142,778 and 23 (synthesis) | run 11, 611d7e3 |

The outlines come from the floorplan at 56% utilization and are fixed with the RTL:

| level | die (um) | core (um) |
|---|---|---|
| `fsa_bank` | 95.1 x 220.3 | 90.8 x 216.0 |
| `fsa_reorder` | 202.6 x 54.0 | 198.2 x 49.7 |
| `fsa_top` | 412.6 x 324.0 | 408.2 x 319.7 |

Pending, each with its figure and cause in `signoff/pending` and the run records:

- The bank's mutant check catches 25 of 30, one short. No sequence at the top's ports shows the
  five survivors of its draw (run record *Mutants of the bank*).
- Flat timing misses setup by 15.6 ps on the bank's `pl_ready` output to the top's `pl0_ready`
  port, behind hold buffers at the top, which the top's own timing on the partitions' views
  passes.
- Utilization after routing is 61.0% in the bank and 62.9% in the reorder engine, against the
  56% that sets their outlines: the clock tree, the hold buffers and the scan flops come after.
- Hold buffers take 10.3% of the top's cell area (12.5% in run 9).
- The partitions' port registers are clocked up to 65.8 ps before the top's own at SS, because
  the top's tree balances each partition by the longest insertion of its view.
- The top's check of its levels needs each partition's own run to pass, and the bank's fails on
  its mutant check.

Runs are described in [runs/](runs/README.rst). WINDOW is 8, chosen by the specification's rule
from the cell counts of the first synthesis (run 1). No window brings the total near 117,000,
because the reorder engine and the top keep their per-source state and the egress queues in
flops. Known weaknesses of the design are open findings 23, 28, 29 and 32 of the design review
(intake stall behind one bank's drops, the one-bit restart flag, and one source's window under a
long hold).

## Documents

- [Specification](doc/specification.rst): design, data flow, floorplan, clocks, budgets.
- [Interface](doc/interface.rst): ports, protocols, registers, and the outcome of requests that meet.
- [Design review](doc/design_review.rst): faults found in the plan and in later changes.
- [Integration notes](doc/integration.rst): what chip integration receives and how to connect it.
- [Closure note](doc/closure.rst): each revision's verdict and figures, the violations that closure fixed, and what remains.
- [Protocol models](model/murphi/README.rst): the Murphi models of the sequence and window rules.

## Building

The flow is driven by make, one script per stage, with a database saved after each stage.

| command | what it does |
|---|---|
| `make synth` | synthesizes each level into `build/LEVEL/synth/` |
| `make synth-top-views` | synthesizes the top again, timed by the partitions' slow views once `make pnr` has written them |
| `make pnr` | floorplan, power grid, taps, scan, placement, clock tree, routing, timing ECO and GDS of every level, and the partitions' views, into `build/pnr/` |
| `make bench` | builds the testbench and runs its thirteen runs (sign-off runs twelve of them; `intake_stall` fails, see the pending list) |
| `make flat-timing` | times the routed chip flat across the hierarchy, both modes, SS setup and FF hold |
| `make targets` | measures the targets that the sign-off command does not (utilization, channels, SLVT share, hold buffers, port clocks, IR drop per level) |
| `make scan-shift` | shifts a pattern through every scan chain of each routed netlist |
| `make fourstate` | four-state simulation: no control output unknown after reset |
| `make b0` | the B0 stepping: a timing ECO on each level's routed A0 database, partitions first, into `build/pnr/LEVEL-b0/` |
| `make handoff` | both revisions' hand-off views and databases into `build/handoff/a0/` and `build/handoff/b0/`, each view checked |
| `make signoff` | all of the above from a clean checkout, then the sign-off command on every level and revision, partitions first, the project's scripts on both revisions and the hand-off views; steps run side by side where their inputs allow |
| `make model` | runs the protocol models (Debian package rumur; outside CI) |
| `make ci` | the continuous-integration checks; `.ci/run` installs what they need and runs them |

The test command is `make ci`. It needs the installed sign-off command `signoff`, which judges
every level from its configuration in `signoff/`, and the tools listed in
[tools/README.rst](tools/README.rst), where every tool-specific script and option lives. The
layout scripts in `flow/` and the constraints in `constraints/` use OpenROAD's commands and
SDC.

`build/` is not committed. Every result is rebuilt from the committed files by make.
