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

The picture is the routed top level of run 41, drawn by `flow/picture.tcl` from the final DEF.
The M7 supply straps run over the whole die. The partitions' pictures, placed and routed, are in
`doc/images/`, from the same run.

## Status

The RTL was frozen at commit c99fcc8 and has changed since only for defects found in
simulation, each a finding of the design review. The bank's drop walker changed at 1a7d1d1
(finding 23), and commit 4189548 mended five defects at the top's ports (findings 34 to 38).
The latest change mends the reorder intake at the full arrival rate, one arrival in every cycle
from four streaming links (findings 47 to 59, record *Intake at the full rate*). A skip with
nothing held is taken in the classification of the source's next arrival. Every timed-out
source steps in the same cycle. A restart lists the frames that it drops for a walk instead of
reading them out while the intake waits. Drops go to the banks on ports of their own without
credits, and an arrival that finds its intake queue full is dropped and counted. Every level was
laid out again on the frozen outlines and pins. There are two revisions: A0 with the
specification's base figures, and B0, with 10 ps of hold uncertainty and 120 ps of maximum
transition, reached by a timing ECO on the routed A0 databases (`make b0`).

**Both revisions pass sign-off at every level at commit 090fb4d, and two targets of the
specification are missed, so the design is not signed off.** Run 41 is `make signoff
SIGNOFF_RECORD=1` from a clean checkout of 090fb4d, as one command, and it recorded the figures
in `runs/signoff.csv`.

- A0 and B0 give **SIGNOFF PASS** at every level. Flat timing, the register pairs across the
  partitions' edges, the scan shifts, the four-state simulation, the bench and the hand-off
  checks pass on both.
- The target script fails on two targets, listed in `signoff/pending`: the reorder engine's
  utilization at the floorplan is 57.2% against 56% (within half a point), and hold buffers take
  10.8% of the top's cell area (11.0% in B0) against 10%. The record *Intake at the full rate*
  gives what is known of each cause.
- `make bench-bad` failed in the run when a compiler was killed for want of memory beside a CI
  run. Run again alone in the same checkout it passed.
- The B0 ECO adds 241 cells to the top and none to the partitions.
- Commits ef079b1 and 0a0b1aa add three bench tests for four mutant survivors and give the
  partitions' sign-off the same run list as the top's (in run 41 their restart chain lacked
  `restart_burst` and the new tests). `make bench` and `make bench-bad` pass. Sign-off's bench,
  coverage and mutant checks, run again on run 41's build at 0a0b1aa, pass: the reorder engine
  catches 29 of 30 (coverage 100% / 99.5%), the bank 29 of 30, the top 28 of 30.
- CI (`.ci/run`) from a clean clone of 0a0b1aa with an empty home folder: 18 passed, 0 failed,
  in 487 s. The commits after 0a0b1aa change only documents, run records and `signoff/pending`.

Release 1.2 (commit 817c8f0, tag `v1.2`, run 26) signed off both revisions before these mends,
release 1.1 (5f6f32b, tag `v1.1`) A0 alone, and release 1.0 (4ec09ef, tag `v1.0`) stays buildable
from its tag. No release has been cut from the mended RTL.

| target (specification) | limit | A0 | B0 | run, commit |
|---|---|---|---|---|
| setup at SS, 941 ps, 5% OCV, 28 ps uncertainty | met | bank +12.3 ps, reorder +5.2 ps, top +50.8 ps | bank +12.3 ps, reorder +5.2 ps, top +50.8 ps | run 41, 090fb4d |
| hold at FF (uncertainty 5 ps in A0, 10 ps in B0) | met | bank +8.9 ps, reorder +11.7 ps, top +5.9 ps | bank +3.9 ps, reorder +6.7 ps, top +6.8 ps | run 41, 090fb4d |
| flat timing, SS setup / FF hold, both modes | met | +41.1 ps / +11.6 ps | +41.1 ps / +6.6 ps | run 41, 090fb4d |
| max transition | 160 ps (A0), 120 ps (B0) | met at every level (sign-off) | met at every level (sign-off) | run 41, 090fb4d |
| B0 new cells / moved cells | under 3% / under 5% of instances | | bank 0 / 0, reorder 0 / 0, top 241 / 14 (sign-off) | run 41, 090fb4d |
| egress throughput, workload run | at least 950 beats per 1,000 cycles | 957 | 957 | run 41, 090fb4d |
| latency, last link beat to first egress beat | at most 24 cycles | 20 | 20 | run 41, 090fb4d |
| coverage of lines and branches | at least 90% | bank 100% / 100%, reorder 99.6% / 97.9%, top 99.7% / 99.2% | as A0 | run 41, 090fb4d |
| mutants caught, all / control | 26 of 30 / 14 of 20 | bank 28 / 17, reorder 28 / 16, top 28 / 19 | as A0 | run 41, 090fb4d |
| utilization of each partition, at the floorplan | 56% | bank 56.14%, **reorder 57.16% (missed)**; routed 61.2% and 64.5%, not judged | as A0 | run 41, 090fb4d |
| channels between partitions | at most 10 um | 8.53 um between banks; the merge band (38.88 um) holds logic | as A0 | run 41, 090fb4d |
| SLVT share of cells | at most 25% | bank 5.2%, reorder 11.5%, top 9.4%, chip 7.2% | bank 5.2%, reorder 11.5%, top 9.4%, chip 7.2% | run 41, 090fb4d |
| hold buffers | under 10% of cell area | bank 7.5%, reorder 1.5%, **top 10.8% (missed)** | bank 7.5%, reorder 1.5%, **top 11.0% (missed)** | run 41, 090fb4d |
| register pairs across a partition's edge | within 30 ps | 0 of 2,651 over at SS (worst 25.8 ps) and at FF (worst 27.9 ps) | as A0 (the tree is frozen) | run 41, 090fb4d |
| static IR drop | 3% per rail, 1.0% in each partition and 1.9% at the top | bank 0.28%, reorder 0.47%, top 1.32% (partition and top together at most 1.78%) | as A0 | run 41, 090fb4d |
| routing layers | partitions M6, top M7 | as set; 0 router violations at every level (sign-off routing check) | as A0 | run 41, 090fb4d |
| cells, bank / reorder / top | 42,000 / 40,000 / 26,000 | 22,463 / 31,270 / 24,407 (synthesis) | as A0 | run 41, 090fb4d |
| total cells and macros at WINDOW 8 | about 117,000 and 25 (plan) | 145,529 and 23 (synthesis) | as A0 | run 41, 090fb4d |

The outlines are fixed with the RTL, and each is a goal of the sign-off limits:

| level | die (um) | core (um) |
|---|---|---|
| `fsa_bank` | 95.1 x 220.3 | 90.8 x 216.0 |
| `fsa_reorder` | 202.6 x 54.0 | 198.2 x 49.7 |
| `fsa_top` | 412.6 x 324.0 | 408.2 x 319.7 |

`signoff/pending` lists the two targets that run 41 missed, each with its figure and what is known of
its cause.

Runs are described in [runs/](runs/README.rst). WINDOW is 8, chosen by the specification's rule
from the cell counts of the first synthesis (run 1). No window brings the total near 117,000,
because the reorder engine and the top keep their per-source state and the egress queues in
flops. Known weaknesses of the design are open findings 28, 29, 32, 33, 40, 46 and 54 of the
design review: the one-bit restart flag, one source's window under a long hold, a frame's bytes
lost from the count of a plane that is enabled again (found by reading and not simulated), the
edges of the first link beat and credit after a reset, and two limits of the reorder intake. A
burst of more than 8 restarts of sources with frames held, while arrivals come at the full rate,
makes the further restarts wait, and arrivals that then find their intake queue full are
dropped and counted (`restart_burst`: 12 restarts, 31 frames lost). A skip with nothing held is
taken by the source's next arrival or a free cycle, so while the links stream and the source
sends nothing, `SKIP_COUNT` and the skip event wait. Sign-off's mutant check leaves survivor 9
of the reorder engine (a free cycle's skip given to source 29), which hand-made copies of that
mutant fail, survivor 20 of the bank (a clear of the link table in reset, which no port sequence
can show) and 6 and 20 of the top's draw, within its bars. The top's survivor 6, the plane cost's
renormalization, has no known port sequence (record *Tests of every source*).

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
