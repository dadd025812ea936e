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

The picture is the routed top level of run 18, drawn by `flow/picture.tcl` from the final DEF; the
M7 supply straps run over the whole die. The partitions' routed pictures are in `doc/images/`.

## Status

The RTL is frozen at commit c99fcc8 (its last change is 0f40237). From there on an RTL change
needs a reason from a report, a review or a failing test, written in its commit. There are two
revisions: A0 with the specification's base figures, and B0, with 10 ps of hold uncertainty and
120 ps of maximum transition, reached by a timing ECO on the routed A0 databases (`make b0`).

Run 18 is `make signoff` from a clean checkout of commit 4873af9, as one command. **The design
is not signed off**, and release 1.0 is not marked. A0: the bank and the reorder engine give
SIGNOFF PASS, and the top fails its electrical check alone, on 14 link inputs of `u_bank3` (up to 179 ps
of transition against 156.5 ps at SS). B0: the reorder engine gives SIGNOFF PASS, the bank stays
open on sign-off's frozen check, which cannot compare its unchanged layout, and the top gives
SIGNOFF OPEN on that alone (details in the [closure note](doc/closure.rst)). The bench run `intake_stall` fails on the RTL (finding
23 of the design review). Each miss stands on the pending list below.

| target (specification) | limit | A0 | B0 | run, commit |
|---|---|---|---|---|
| setup at SS, 941 ps, 5% OCV, 28 ps uncertainty | met | bank +12.2 ps, reorder +13.0 ps, top +8.7 ps | bank +12.2 ps, reorder +12.3 ps, top +11.6 ps | run 18, 4873af9 |
| hold at FF (uncertainty 5 ps in A0, 10 ps in B0) | met | bank +9.4 ps, reorder +9.2 ps, top +7.0 ps | bank +4.4 ps, reorder +4.2 ps, top +4.6 ps | run 18, 4873af9 |
| flat timing, SS setup / FF hold, both modes | met | +9.3 ps / +11.4 ps | +6.0 ps / +6.4 ps | run 18, 4873af9 |
| max transition | 160 ps (A0), 120 ps (B0) | partitions met; top: 14 pins over, up to 179 ps | every net under 120 ps after the ECO (script's count) | run 18, 4873af9 |
| B0 new cells / moved cells | under 3% / under 5% of instances | | bank 0 / 0, reorder 0.01% / 0.00%, top 0.70% / 0.26% | run 18, 4873af9 |
| egress throughput, workload run | at least 950 beats per 1,000 cycles | 957 | 957 | run 18, 4873af9 |
| latency, last link beat to first egress beat | at most 24 cycles | 20 | 20 | run 18, 4873af9 |
| coverage of lines and branches | at least 90% | bank 100% / 100%, reorder 99.6% / 98.3%, top 99.5% / 98.7% | as A0 | run 18, 4873af9 |
| mutants caught, all / control | 26 of 30 / 14 of 20 | bank 28 / 17, reorder 26 / 14, top 27 / 18 | as A0 | run 18, 4873af9 |
| utilization of each partition, at the floorplan | 56% | bank 55.98%, reorder 55.99% (routed 61.1% and 62.9%, not judged) | as A0 | run 15, abc3aba |
| channels between partitions | at most 10 um | 8.53 um between banks; the merge band (38.88 um) holds logic | as A0 | run 15, abc3aba |
| SLVT share of cells | at most 25% | bank 5.5%, reorder 10.1%, top 12.0%, chip 7.7% | top 12.3% | runs 15 and 18 |
| hold buffers | under 10% of cell area | bank 7.7%, reorder 2.2%, top 7.9% | as A0, with the ECO's few | run 15, abc3aba |
| register pairs across a partition's edge | within 30 ps | 52 pairs over at SS (worst 40.9 ps), 8 at FF (32.7 ps) | as A0 (the tree is frozen) | run 15, abc3aba |
| static IR drop | 3% per rail, 1.0% in each partition and 1.9% at the top | bank 0.25%, reorder 0.47%, top 1.34% (partition and top together at most 1.81%) | as A0 | run 18, 4873af9 |
| routing layers | partitions M6, top M7 | as set; 0 router markers at every level | as A0 | run 18, 4873af9 |
| cells, bank / reorder / top | 42,000 / 40,000 / 26,000 | 22,137 / 29,673 / 24,549 (synthesis) | as A0 | run 18, 4873af9 |
| total cells and macros at WINDOW 8 | about 117,000 and 25 (plan) | 142,778 and 23 (synthesis) | as A0 | run 18, 4873af9 |

The outlines are fixed with the RTL, and each is a goal of the sign-off limits:

| level | die (um) | core (um) |
|---|---|---|
| `fsa_bank` | 95.1 x 220.3 | 90.8 x 216.0 |
| `fsa_reorder` | 202.6 x 54.0 | 198.2 x 49.7 |
| `fsa_top` | 412.6 x 324.0 | 408.2 x 319.7 |

Pending, each with its figure and cause in `signoff/pending` and the run records:

- The bench run `intake_stall` fails: when one bank's drop path is full, the reorder engine's
  intake stops for every bank and an intake queue overflows (132 of 600 in-order frames lost).
  The fix changes the bank's drop path and the frozen RTL. Sign-off's bench takes twelve runs, so
  this one runs in `make bench` only.
- The A0 top's electrical check: 14 link inputs of `u_bank3` see up to 179 ps of transition,
  because their hold buffers stand outside the port strip and the A0 ECO repairs no slew on the
  routed wires.
- Register pairs across a partition's edge: 52 over 30 ps at SS (worst 40.9 ps), after four
  attempts (run record *Clocks and timing at partition edges*). The same pairs stand in B0.
- The target script's cross-check of its own utilization with sign-off's fails in the bank,
  because sign-off reads a smaller core there. The judged figure, at the floorplan, passes.
- The B0 bank: its layout is unchanged from A0, which sign-off's frozen check refuses to
  compare, so its goals on cells added and moved have nothing to judge (a fault of the command's
  reach, marked `tool:`). The B0 top's check of its levels follows from it.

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
