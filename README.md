# Southport-FSA

Southport-FSA is the fabric spray and reorder adapter of a switch line card, in ASAP7 at
1.0625 GHz (941 ps). On the way into the fabric it assigns each frame descriptor to one of four
switch planes by flowlet and byte deficit and stamps it with a sequence number for its
destination card. On the way out it stores each plane's frames in its own bank and returns them
to the traffic manager in sequence order for each of 64 source cards, one 512-bit beat per cycle.
The design is a top level (`fsa_top`) with two hardened partitions: the bank (`fsa_bank`, placed
four times) and the reorder engine (`fsa_reorder`).

![Placed top level: four banks along the south edge, the merge band above them, the reorder
engine on the west and the spray engine under the north pins](doc/images/fsa_top_placed.png)

The picture is the placed top level of run 3, drawn by `flow/picture.tcl` from the placed DEF.

## Status

The trial netlist is complete at full size: specification, protocol models, RTL of every level,
the self-checking testbench, constraints, synthesis, and placement of every level on a floorplan
designed from the data flow. The partitions also go through the clock tree, routing and GDS, and
the bank's first full sign-off run is recorded (run 6: it fails on hold at FF by 5.8 ps, three
router markers beside stacked memories, one clock pin slew and checks of structure and gate-level
simulation). The top is placed but not routed, and the design is not signed off.

| target (specification) | limit | measured | run, commit |
|---|---|---|---|
| setup at SS, 941 ps, placed | within 5% of the period (-47 ps) | bank +34.7 ps, reorder +63.8 ps, top +78.7 ps | run 3, bb40800 |
| egress throughput, workload run | at least 950 beats per 1,000 cycles | 962 | run 4, dbafaf0 |
| latency, last link beat to first egress beat | at most 24 cycles | 20 | run 4, dbafaf0 |
| testbench, twelve runs | all pass | all pass under the sign-off command | run 4, dbafaf0 |
| mutants caught, all / control | 26 of 30 / 14 of 20 | 26 of 30 / 18 of 20 | run 5, c880db1 |
| cells, bank / reorder / top | 42,000 / 40,000 / 26,000 | 22,142 / 30,436 / 23,806 | run 1, bb40800 |
| total cells and macros at WINDOW 8 | about 117,000 and 25 (plan) | 142,810 and 23 | run 1, bb40800 |
| utilization of each partition | 56% | bank 59%, reorder 60% after placement (56% at the floorplan) | run 3, bb40800 |
| SLVT share of cells | at most 25% | bank 0.7%, reorder 10.3%, top 2.2% (synthesis) | run 1, bb40800 |
| max transition | 160 ps | no slew, capacitance or fanout miss after placement | run 3, bb40800 |
| routing layers | partitions M6, top M7 | set in the flow and checked by the floorplan check | run 3, bb40800 |
| hold at FF, bank | 5 ps uncertainty | -5.8 ps on link inputs (sign-off) | run 6, 23d49e0 |
| hold buffers, bank | under 10% of cell area | 8% | run 6, 23d49e0 |
| static IR drop, bank | 1.0% | passed in sign-off | run 6, 23d49e0 |
| top: hold, IR drop, channel widths | | not run: the top is not routed | |

Runs are described in [runs/](runs/README.rst). The WINDOW of 8 was chosen by the
specification's rule from the cell counts of the first synthesis (run 1): no window brings the
total near 117,000, because the reorder engine and the top keep their per-source state and the
egress queues in flops.

The checks of the trial netlist (lock, design, bench, mutants and the early checks of every
level) pass, and no item is pending. A full sign-off run needs a routed database at every level
and has not been run on the top; the open classes are in the run records. Known weaknesses of
the design are in the design review table (finding 23 is open) and the mutant survivors in
run 5.

## Documents

- [Specification](doc/specification.rst): design, data flow, floorplan, clocks, budgets.
- [Interface](doc/interface.rst): ports, protocols, registers, and the outcome of requests that meet.
- [Design review](doc/design_review.rst): faults found in the plan and in later changes.
- [Integration notes](doc/integration.rst): what chip integration receives and how to connect it.
- [Protocol models](model/murphi/README.rst): the Murphi models of the sequence and window rules.

## Building

The flow is driven by make, one script per stage, with a database saved after each stage.

| command | what it does |
|---|---|
| `make synth` | synthesizes each level into `build/LEVEL/synth/` |
| `make pnr` | floorplan, power grid, taps, scan and placement of every level, clock tree, routing, GDS and views of the partitions, into `build/pnr/` |
| `make bench` | builds the testbench and runs its twelve runs |
| `make model` | runs the protocol models (Debian package rumur; outside CI) |
| `make ci` | the continuous-integration checks; `.ci/run` installs what they need and runs them |

The test command is `make ci`. It needs the installed sign-off command `signoff`, which judges
every level from its configuration in `signoff/`, and the tools listed in
[tools/README.rst](tools/README.rst), where every tool-specific script and option lives. The
layout scripts in `flow/` and the constraints in `constraints/` use OpenROAD's commands and
SDC.

`build/` is not committed. Every result is rebuilt from the committed files by make.
