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

The picture is the routed top level of run 33, drawn by `flow/picture.tcl` from the final DEF.
The M7 supply straps run over the whole die. The partitions' pictures, placed and routed, are in
`doc/images/`, from the same run.

## Status

The RTL was frozen at commit c99fcc8. Since then it has changed twice. The bank's drop walker
changed at 1a7d1d1, because the bench run `intake_stall` failed (finding 23 of the design
review). Commit 4189548 mends five defects found by simulation at the top's ports (findings 34
to 38, record *Intake and port defects*): the reorder intake now takes an arrival in every
cycle in which one is queued, a release that meets a resynchronization of its source keeps its
own number, the bank's link opens with `pl_ready`, the sweep stalls `tm_dsc_ready` only when it
must, and the skip assertion allows a span of 8,192. Every level was laid out again on the
frozen outlines and pins. There are two revisions: A0 with the specification's base figures,
and B0, with 10 ps of hold uncertainty and 120 ps of maximum transition, reached by a timing ECO
on the routed A0 databases (`make b0`).

**Both revisions are signed off at commit f57bf01.** Run 33 is `make signoff SIGNOFF_RECORD=1`
from a clean checkout of f57bf01, as one command, and it recorded the figures in
`runs/signoff.csv`. Every step passed.

- A0 and B0 give **SIGNOFF PASS** at every level. Every script of the project passes on both:
  flat timing, the targets (the register pairs across the partitions' edges included), the scan
  shift, the four-state simulation, the bench's own runs and the hand-off checks.
- The B0 ECO adds 23 cells to the reorder engine and 153 to the top, and leaves the bank as it
  is. `signoff/pending` is empty.
- CI (`.ci/run`) from another clean clone of f57bf01 with an empty home folder: 18 passed, 0
  failed. The commits after f57bf01 change only documents and run records.

Release 1.2 (commit 817c8f0, tag `v1.2`, run 26) signed off both revisions before these mends,
release 1.1 (5f6f32b, tag `v1.1`) A0 alone, and release 1.0 (4ec09ef, tag `v1.0`) stays buildable
from its tag. No release has been cut from the mended RTL.

| target (specification) | limit | A0 | B0 | run, commit |
|---|---|---|---|---|
| setup at SS, 941 ps, 5% OCV, 28 ps uncertainty | met | bank +11.8 ps, reorder +9.5 ps, top +47.2 ps | bank +11.8 ps, reorder +9.3 ps, top +47.2 ps | run 33, f57bf01 |
| hold at FF (uncertainty 5 ps in A0, 10 ps in B0) | met | bank +10.9 ps, reorder +3.9 ps, top +6.6 ps | bank +5.9 ps, reorder +5.8 ps, top +6.4 ps | run 33, f57bf01 |
| flat timing, SS setup / FF hold, both modes | met | +30.0 ps / +11.4 ps | +30.7 ps / +6.4 ps | run 33, f57bf01 |
| max transition | 160 ps (A0), 120 ps (B0) | met at every level (sign-off; worst 110.5 ps) | met at every level (sign-off) | run 33, f57bf01 |
| B0 new cells / moved cells | under 3% / under 5% of instances | | bank 0 / 0, reorder 23 / 21, top 153 / 37 (sign-off) | run 33, f57bf01 |
| egress throughput, workload run | at least 950 beats per 1,000 cycles | 957 | 957 | run 33, f57bf01 |
| latency, last link beat to first egress beat | at most 24 cycles | 20 | 20 | run 33, f57bf01 |
| coverage of lines and branches | at least 90% | bank 100% / 100%, reorder 100% / 98.7%, top 99.7% / 98.9% | as A0 | run 33, f57bf01 |
| mutants caught, all / control | 26 of 30 / 14 of 20 | bank 28 / 17, reorder 30 / 16, top 28 / 19 | as A0 | run 33, f57bf01 |
| utilization of each partition, at the floorplan | 56% | bank 55.99%, reorder 55.99% (routed 60.9% and 62.0%, not judged) | as A0 | run 33, f57bf01 |
| channels between partitions | at most 10 um | 8.53 um between banks; the merge band (38.88 um) holds logic | as A0 | run 33, f57bf01 |
| SLVT share of cells | at most 25% | bank 6.6%, reorder 10.9%, top 13.6%, chip 8.8% | bank 6.6%, reorder 10.9%, top 13.5%, chip 8.8% | run 33, f57bf01 |
| hold buffers | under 10% of cell area | bank 7.0%, reorder 1.6%, top 6.4% | bank 7.0%, reorder 1.7%, top 6.6% | run 33, f57bf01 |
| register pairs across a partition's edge | within 30 ps | 0 of 2,627 over at SS (worst 18.8 ps) and at FF (worst 27.3 ps) | as A0 (the tree is frozen) | run 33, f57bf01 |
| static IR drop | 3% per rail, 1.0% in each partition and 1.9% at the top | bank 0.71%, reorder 0.47%, top 1.32% (partition and top together at most 1.99%) | as A0 | run 33, f57bf01 |
| routing layers | partitions M6, top M7 | as set; 0 router markers at every level | as A0 | run 33, f57bf01 |
| cells, bank / reorder / top | 42,000 / 40,000 / 26,000 | 21,962 / 29,661 / 24,584 (synthesis) | as A0 | run 33, f57bf01 |
| total cells and macros at WINDOW 8 | about 117,000 and 25 (plan) | 142,093 and 23 (synthesis) | as A0 | run 33, f57bf01 |

The outlines are fixed with the RTL, and each is a goal of the sign-off limits:

| level | die (um) | core (um) |
|---|---|---|
| `fsa_bank` | 95.1 x 220.3 | 90.8 x 216.0 |
| `fsa_reorder` | 202.6 x 54.0 | 198.2 x 49.7 |
| `fsa_top` | 412.6 x 324.0 | 408.2 x 319.7 |

`signoff/pending` is empty.

Runs are described in [runs/](runs/README.rst). WINDOW is 8, chosen by the specification's rule
from the cell counts of the first synthesis (run 1). No window brings the total near 117,000,
because the reorder engine and the top keep their per-source state and the egress queues in
flops. Known weaknesses of the design are open findings 28, 29, 32, 33, 40 and 46 of the design
review: the one-bit restart flag, one source's window under a long hold, a frame's bytes lost
from the count of a plane that is enabled again (found by reading and not simulated), the two
waits that remain at the reorder intake, which can still overflow a queue if they recur while
arrivals come at the full rate, and the edges of the first link beat and credit after a reset.
A skip with nothing held waits while arrivals are queued in every cycle. Survivors 6 and 7 of
the top's mutants (a drop sent without a credit, and the plane cost's renormalization) have no
known port sequence (records *Bench: the intake stall, reset edges, drops* and *Tests of every
source*).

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
| `make bench` | builds the testbench and runs its thirteen runs: the twelve that sign-off runs, in which the run `window,...,skip_span_8192` holds seven tests and `models,...,resync_release` four, with a core reset between each two, and `workload_drops`, which runs here only |
| `make flat-timing` | times the routed chip flat across the hierarchy, both modes, SS setup and FF hold |
| `make targets` | measures the targets that the sign-off command does not (utilization, channels, SLVT share, hold buffers, port clocks, IR drop per level) |
| `make scan-shift` | shifts a pattern through every scan chain of each routed netlist |
| `make fourstate` | four-state simulation: no control output unknown after reset |
| `make b0` | the B0 stepping: a timing ECO on each level's routed A0 database, partitions first, into `build/pnr/LEVEL-b0/` |
| `make handoff` | both revisions' hand-off views and databases into `build/handoff/a0/` and `build/handoff/b0/`, each view checked |
| `make signoff` | all of the above from a clean checkout, with `make bench`, `make workload-drops-bad` and `make bench-bad`, then the sign-off command on every level and revision, partitions first, the project's scripts on both revisions and the hand-off views; steps run side by side where their inputs allow. `SIGNOFF_RECORD=1` records the figures in `runs/signoff.csv`; `SIGNOFF_RELEASE=1` applies the release bars, and the two go in runs of their own |
| `make model` | runs the protocol models (Debian package rumur; outside CI) |
| `make ci` | the continuous-integration checks; `.ci/run` installs what they need and runs them |

The test command is `make ci`. It needs the installed sign-off command `signoff`, which judges
every level from its configuration in `signoff/`, and the tools listed in
[tools/README.rst](tools/README.rst), where every tool-specific script and option lives. The
layout scripts in `flow/` and the constraints in `constraints/` use OpenROAD's commands and
SDC.

`build/` is not committed. Every result is rebuilt from the committed files by make.
