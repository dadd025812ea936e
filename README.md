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

The picture is the routed top level of run 54, drawn by `flow/picture.tcl` from the final DEF.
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

**Run 54 is `make signoff SIGNOFF_RECORD=1` from a clean checkout of 877f442, as one command,
and it recorded the figures of its sign-off runs in `runs/signoff.csv`. The design is not signed
off: the reorder engine's A0 sign-off failed four checks whose timing audit did not finish in
its time-out, the top's A0 sign-off was killed when the machine ran out of memory, the top's B0
sign-off fails only because the reorder engine's does, and the reorder engine's utilization is
missed.** Run 45 (c3301d5) is the last run that gave A0 SIGNOFF
PASS at every level, and run 41 (090fb4d), on the RTL before findings 60 to 66, the last that
gave B0 SIGNOFF PASS at every level.

- The A0 flow now holds threshold swaps under the SLVT cap at every level (record *Threshold
  swaps under the cap*): each setup repair before routing mends with sizes and buffers first and
  swaps thresholds only on the paths that still miss, below 20% SLVT, and the ECO on the routed
  database swaps first, below 23%. The reorder engine's SLVT share fell from 36.2% to 15.1%, and
  the target script passes the SLVT share at every level and the chip (7.1%). The top's ECO now
  repairs only the hold ends that miss its margin, as its repair on global routes does, and the
  top's hold buffers take 7.1% of the cell area.
- In run 54 the bank gives A0 SIGNOFF PASS (setup +8.2 ps, hold +11.0 ps). The reorder engine's
  A0 run passed 24 checks, slack among them (setup +4.6 ps, hold +11.3 ps), and failed `sdc`, `exceptions`, `clocks` and `constrained`: the timing audit
  at SS had not finished after 60 minutes, while three partitions' sign-off runs and the bench
  faults' compilers shared the machine; the reorder engine's configurations now give it 120
  minutes (ce5ec74), which no full run has tried. The top's A0 run was killed for memory after
  12 minutes, with 6 checks passed, while the bank's second B0 run (below) added to the load. Flat timing (A0 setup +20.4 ps, hold +6.1 ps), the scan shifts of both
  revisions, the four-state simulation, the bench and its faults pass.
- B0: the bank gives SIGNOFF PASS (setup +8.2 ps, hold +6.0 ps) in a second run of its
  sign-off, started by hand in the same build after the first lost its bench compiler to a lack
  of memory. The reorder engine's B0 run fails the same four audit checks, with 25 checks
  passed (setup +4.6 ps, hold +6.3 ps). The top's B0 run passes 29 checks (setup +26.3 ps, hold
  +6.4 ps, IR drop 1.32%) and fails only `levels`, because the reorder engine's B0 run failed.
  The B0 target script fails on the reorder engine's utilization alone, and the hand-off checks
  pass.
- The target script fails on the reorder engine's utilization at the floorplan, 60.0% against
  56% within half a point, listed in `signoff/pending`: the stale bit for every slot and the skip
  count do not fit the outline frozen at 56% before them, and the per-source state that the
  interface states fills the rest (the 64 tick timers alone take about six points). It could not
  read the top's figures, since the top's run was killed.
- The bench's runs `restart_burst` (16 restarts in a burst) and `restart_burst_pair` (two bursts
  of 9, 600 cycles apart) drop exactly the held frames and lose no frame of the streams at one
  arrival per cycle, and `empty_skip_streaming` and `empty_skip_timeout_write` count every skip
  with nothing held within 70 cycles of its timeout and keep it after a larger timeout is
  written. Each failed on d571c35, the RTL of run 41, and each bench-bad fault fails its run.
- The reorder engine's flow blocks m5 along the register files' pin edges, because a via
  dropped there shorted a pin's wire to the memory's supply stripe (run 44, as in run 40).

Release 1.2 (commit 817c8f0, tag `v1.2`, run 26) signed off both revisions before these mends,
release 1.1 (5f6f32b, tag `v1.1`) A0 alone, and release 1.0 (4ec09ef, tag `v1.0`) stays buildable
from its tag. No release has been cut from the mended RTL.

| target (specification) | limit | A0 | B0 | run, commit |
|---|---|---|---|---|
| setup at SS, 941 ps, 5% OCV, 28 ps uncertainty | met | bank +8.2 ps, reorder +4.6 ps (slack check of a failed run), top +21.8 ps (flow; sign-off killed) | bank +8.2 ps, reorder +4.6 ps (slack check of a failed run), top +26.3 ps (slack check of a failed run) | run 54, 877f442 |
| hold at FF (uncertainty 5 ps in A0, 10 ps in B0) | met | bank +11.0 ps, reorder +11.3 ps, top +5.3 ps (flow) | bank +6.0 ps, reorder +6.3 ps, top +6.4 ps | run 54, 877f442 |
| flat timing, SS setup / FF hold, both modes | met | +20.4 ps / +6.1 ps | +20.4 ps / +6.1 ps | run 54, 877f442 |
| max transition | 160 ps (A0), 120 ps (B0) | met in the bank and the reorder engine (sign-off), 0 nets over 160 ps at the top (flow) | 0 nets over 120 ps at every level (B0 ECO report) | run 54, 877f442 |
| B0 new cells / moved cells | under 3% / under 5% of instances | | bank 0 / 0, reorder 0 / 0, top 133 / 47 of 56,511 (ECO report) | run 54, 877f442 |
| egress throughput, workload run | at least 950 beats per 1,000 cycles | 957 | 957 | run 54, 877f442 |
| latency, last link beat to first egress beat | at most 24 cycles | 20 | 20 | run 54, 877f442 |
| coverage of lines and branches | at least 90% | bank 100% / 100%, reorder 100% / 99.5% | top 99.7% / 99.2% (its B0 run), partitions as A0 | run 54, 877f442 |
| mutants caught, all / control | 26 of 30 / 14 of 20 | bank 29 / 17, reorder 30 / 17 | top 27 / 20 (its B0 run), partitions as A0 | run 54, 877f442 |
| utilization of each partition, at the floorplan | 56% | bank 56.14%, **reorder 60.00% (missed)**; routed 61.4% and 73.2%, not judged | as A0 | run 54, 877f442 |
| channels between partitions | at most 10 um | 8.53 um between banks; the merge band (38.88 um) holds logic | as A0 | run 54, 877f442 |
| SLVT share of cells | at most 25% | bank 4.2%, reorder 15.1%, top 7.9%, chip 7.1% | bank 4.2%, reorder 15.1%, top 7.7% (B0 ECO report) | run 54, 877f442 |
| hold buffers | under 10% of cell area | bank 7.4%, reorder 1.6%, top 7.1% | top 7.2%, partitions as A0 | run 54, 877f442 |
| register pairs across a partition's edge | within 30 ps | 0 of 2,651 over at SS (worst 29.7 ps) and at FF (worst 21.9 ps) | as A0 (the tree is frozen) | run 54, 877f442 |
| static IR drop | 3% per rail, 1.0% in each partition and 1.9% at the top | bank 0.38%, reorder 0.47%; top not read, its sign-off killed | top 1.32% on the same grid | run 54, 877f442 |
| routing layers | partitions M6, top M7 | as set; 0 router violations in the bank and the reorder engine (sign-off routing check), 0 at the top (flow) | as A0 | run 54, 877f442 |
| cells, bank / reorder / top | 42,000 / 40,000 / 26,000 | 22,463 / 32,583 / 24,521 (synthesis) | as A0 | run 54, 877f442 |
| total cells and macros at WINDOW 8 | about 117,000 and 25 (plan) | 146,956 and 23 (synthesis) | as A0 | run 54, 877f442 |

The outlines are fixed with the RTL, and each is a goal of the sign-off limits:

| level | die (um) | core (um) |
|---|---|---|
| `fsa_bank` | 95.1 x 220.3 | 90.8 x 216.0 |
| `fsa_reorder` | 202.6 x 54.0 | 198.2 x 49.7 |
| `fsa_top` | 412.6 x 324.0 | 408.2 x 319.7 |

`signoff/pending` lists the target that run 54 missed, with its figure and cause.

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
(finding 64). The bench bounds the count of a skip with nothing held at 70 cycles from its
timeout, one or two cycles over the worst case of the turns, and its reads of `SKIP_COUNT` are
coarse. The intake queues' depth of 2 is guarded by the RTL's assertion, not by a bench run that
fills a queue on purpose. The reorder engine's worst setup, +4.6 ps in A0, lies on input paths
that carry the hold buffers of its input margin. Sign-off's mutant draw in run 54 caught all 30
of the reorder engine's mutants, run 45's survivors 14 and 27 among them (the bench run
`stale_slot_arrivals`), and left survivor 20 of the bank (a clear of the link table in reset,
which no port sequence can show), and the top's draw, in its B0 run, left survivors 5, 6 and 11
(the plane cost's reset, the walk's capture bit through a reset, and an intake queue's entry
written while the queue is full), within the bars.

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
