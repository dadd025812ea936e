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

The picture is the routed top level of run 45, drawn by `flow/picture.tcl` from the final DEF.
The M7 supply straps run over the whole die. The partitions' pictures, placed and routed, are in
`doc/images/`, from the same run.

## Status

The RTL was frozen at commit c99fcc8 and has changed since only for defects found in
simulation, each a finding of the design review. The bank's drop walker changed at 1a7d1d1
(finding 23), commit 4189548 mended five defects at the top's ports (findings 34 to 38), and the
reorder intake was mended for the full arrival rate, one arrival in every cycle from four
streaming links (findings 47 to 59, record *Intake at the full rate*). The latest change
(findings 60 to 66, record *Restarts and skips at the full rate*) keeps a stale bit for every
slot, so that a restart never waits however many come together, and latches a due skip with
nothing held and counts it within 64 cycles, so that no arrival is lost and every skip is
counted whatever the arrival rate. Every timed-out source steps in the same cycle, drops go to
the banks on ports of their own without credits, and nothing holds the intake register. Every
level was laid out again on the frozen outlines and pins. There are two revisions: A0 with the
specification's base figures, and B0, with 10 ps of hold uncertainty and 120 ps of maximum
transition, reached by a timing ECO on the routed A0 databases (`make b0`).

**Run 45 is `make signoff SIGNOFF_RECORD=1` from a clean checkout of c3301d5, as one command,
and it recorded the figures of the finished sign-off runs in `runs/signoff.csv`. A0 passes
sign-off at every level, B0 passes in both partitions, the top's B0 sign-off had not finished
when the run was stopped, and two targets of the reorder engine are missed, so the design is not
signed off.**

- A0 gives **SIGNOFF PASS** at every level, and B0 gives SIGNOFF PASS in the bank and the
  reorder engine. Flat timing
  of both revisions, the register pairs across the partitions' edges, the scan shifts of both
  revisions, the four-state simulation, the bench and its faults pass.
- The run was stopped at six hours so that the work could land, while the top's B0 sign-off
  was running. The B0 target script and the hand-off checks wait for it and had not started.
  Run 41 (090fb4d) is the last run whose B0 sign-off finished at every level, on the RTL before
  findings 60 to 66.
- The target script fails on two targets of the reorder engine, listed in `signoff/pending`:
  its utilization at the floorplan is 60.0% against 56% (within half a point), because the
  stale bit for every slot and the skip count do not fit the outline frozen at 56%, and 36.2% of
  its cells are SLVT against 25%, from the placement repair's threshold swaps. The top's hold
  buffers now meet their target (8.4% of the cell area, not measured in B0), since the top's
  hold repair mends only the ends that miss its margin (record *Restarts and skips at the full
  rate*, run 43).
- The B0 ECO adds 145 cells to the top and none to the partitions.
- The bench's runs `restart_burst` (16 restarts in a burst) and `restart_burst_pair` (two bursts
  of 9, 600 cycles apart) drop exactly the held frames and lose no frame of the streams at one
  arrival per cycle, and `empty_skip_streaming` and `empty_skip_timeout_write` count every skip
  with nothing held within 70 cycles of its timeout and keep it after a larger timeout is
  written. Each failed on d571c35, the RTL of run 41, and each new bench-bad fault fails its run.
- A review of the change by a reviewer who had no part in it found findings 62 to 66, of which
  64, the skip count's lowest-first choice, changed the RTL before run 45.
- The reorder engine's flow blocks m5 along the register files' pin edges, because a via
  dropped there shorted a pin's wire to the memory's supply stripe (run 44, as in run 40).

Release 1.2 (commit 817c8f0, tag `v1.2`, run 26) signed off both revisions before these mends,
release 1.1 (5f6f32b, tag `v1.1`) A0 alone, and release 1.0 (4ec09ef, tag `v1.0`) stays buildable
from its tag. No release has been cut from the mended RTL.

| target (specification) | limit | A0 | B0 | run, commit |
|---|---|---|---|---|
| setup at SS, 941 ps, 5% OCV, 28 ps uncertainty | met | bank +12.3 ps, reorder +10.1 ps, top +47.1 ps | bank +12.3 ps, reorder +10.1 ps, top +45.0 ps (flow, sign-off not finished) | run 45, c3301d5 |
| hold at FF (uncertainty 5 ps in A0, 10 ps in B0) | met | bank +8.9 ps, reorder +11.0 ps, top +5.1 ps | bank +3.9 ps, reorder +6.0 ps, top +5.0 ps (flow, sign-off not finished) | run 45, c3301d5 |
| flat timing, SS setup / FF hold, both modes | met | +25.3 ps / +10.8 ps | +25.3 ps / +5.8 ps | run 45, c3301d5 |
| max transition | 160 ps (A0), 120 ps (B0) | met at every level (sign-off) | met at the bank and the reorder engine (sign-off), 0 nets over 120 ps at the top (flow) | run 45, c3301d5 |
| B0 new cells / moved cells | under 3% / under 5% of instances | | bank 0 / 0, reorder 0 / 0 (sign-off), top 145 / 7 of 55,112 (ECO report; sign-off not finished) | run 45, c3301d5 |
| egress throughput, workload run | at least 950 beats per 1,000 cycles | 957 | 957 | run 45, c3301d5 |
| latency, last link beat to first egress beat | at most 24 cycles | 20 | 20 | run 45, c3301d5 |
| coverage of lines and branches | at least 90% | bank 100% / 100%, reorder 100% / 99.5%, top 99.7% / 99.2% | as A0 | run 45, c3301d5 |
| mutants caught, all / control | 26 of 30 / 14 of 20 | bank 29 / 17, reorder 28 / 17, top 27 / 20 | as A0 | run 45, c3301d5 |
| utilization of each partition, at the floorplan | 56% | bank 56.14%, **reorder 60.00% (missed)**; routed 61.2% and 70.9%, not judged | as A0 | run 45, c3301d5 |
| channels between partitions | at most 10 um | 8.53 um between banks; the merge band (38.88 um) holds logic | as A0 | run 45, c3301d5 |
| SLVT share of cells | at most 25% | bank 5.2%, **reorder 36.2% (missed)**, top 12.0%, chip 12.5% | top 12.0% (ECO report), partitions as A0 | run 45, c3301d5 |
| hold buffers | under 10% of cell area | bank 7.5%, reorder 2.1%, top 8.4% | not measured (target script not run) | run 45, c3301d5 |
| register pairs across a partition's edge | within 30 ps | 0 of 2,651 over at SS (worst 24.4 ps) and at FF (worst 22.7 ps) | as A0 (the tree is frozen) | run 45, c3301d5 |
| static IR drop | 3% per rail, 1.0% in each partition and 1.9% at the top | bank 0.28%, reorder 0.47%, top 1.33% (partition and top together at most 1.79%) | as A0 | run 45, c3301d5 |
| routing layers | partitions M6, top M7 | as set; 0 router violations at every level (sign-off routing check) | as A0 | run 45, c3301d5 |
| cells, bank / reorder / top | 42,000 / 40,000 / 26,000 | 22,463 / 32,583 / 24,521 (synthesis) | as A0 | run 45, c3301d5 |
| total cells and macros at WINDOW 8 | about 117,000 and 25 (plan) | 146,956 and 23 (synthesis) | as A0 | run 45, c3301d5 |

The outlines are fixed with the RTL, and each is a goal of the sign-off limits:

| level | die (um) | core (um) |
|---|---|---|
| `fsa_bank` | 95.1 x 220.3 | 90.8 x 216.0 |
| `fsa_reorder` | 202.6 x 54.0 | 198.2 x 49.7 |
| `fsa_top` | 412.6 x 324.0 | 408.2 x 319.7 |

`signoff/pending` lists the two targets that run 45 missed, each with its figure and cause.

Runs are described in [runs/](runs/README.rst). WINDOW is 8, chosen by the specification's rule
from the cell counts of the first synthesis (run 1). No window brings the total near 117,000,
because the reorder engine and the top keep their per-source state and the egress queues in
flops. Known weaknesses of the design are open findings 28, 29, 32, 33 and 46 of the design
review: the one-bit restart flag, one source's window under a long hold, a frame's bytes lost
from the count of a plane that is enabled again (found by reading and not simulated), and the
edges of the first link beat and credit after a reset. The walk takes the lowest source with a
stale slot first, so a stale frame's pages have no stated bound on their return. Restarts come
at most once in 32 arrivals, and the walk clears a restart in two reads and its drops, so the
walk keeps up, but no bench run measures the longest wait. The turns of the skip count were
simulated with one due source at a time, not with many sources falling due again and again
(finding 64). Sign-off's mutant check leaves survivors 14 and 27 of the reorder engine, both in
the stale-slot logic (a frame that lands on a stale slot of slot 3, or of source 30's slot 6,
before the walk reads it), which the bench run `stale_slot_arrivals`, added after run 45, fails
with either planted (`make bench-bad`), though sign-off's mutant check has not run again with
it, survivor 20 of the bank (a clear of the link table in reset, which
no port sequence can show) and 5, 6 and 11 of the top's draw, all within the bars. The top's survivor 11 writes an intake queue's entry while the queue is full, which harms only a full queue that waits a cycle for the round robin, survivor 6 keeps the walk's capture bit through a reset, and survivor 5 lies in the plane cost's reset.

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
| `make bench` | builds the testbench and runs its thirteen runs: the twelve that sign-off runs, in which the run `restart,...,stale_slot_arrivals` holds nine tests, `window,...,skip_span_8192` seven and `models,...,held_skip_streaming` nine, with a core reset between each two, and `workload_drops`, which runs here only |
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
