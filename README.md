# Weymouth-SF

Weymouth-SF is the stub finder of a pT-module front-end chip. Four hardened region
partitions take the hits of an inner and an outer sensor layer, pair them in strip, fine
time and time over threshold, and keep four stubs a bunch crossing each. The top merges the
sixteen stubs, sorts them by bend and sends eight on an 80-bit output, and keeps every
region's hits in eight SRAMs for 256 crossings, from which a trigger reads one crossing out.
It is built in sky130hd at 75 MHz. The specification is in [doc/specification.rst](doc/specification.rst),
the ports and registers in [doc/interface.rst](doc/interface.rst), the bus plan in
[doc/bus_plan.rst](doc/bus_plan.rst) with its routed figures in
[doc/bus_plan_routed.rst](doc/bus_plan_routed.rst), the port budgets in
[doc/budgets.rst](doc/budgets.rst), the integration notes in
[doc/integration.rst](doc/integration.rst), the review table in
[doc/design_review.rst](doc/design_review.rst) and the notes of releases 1.0 to 1.4 in
[doc/release_notes.rst](doc/release_notes.rst).

![routed top level](doc/images/weymouth_routed.png)

The routed top (`make doc-pictures` from the final layout of run top_base_2, release 1.5): four
regions on the south edge, their SRAM stacks above them, and the concentrator, readout and
register file at north centre among their 121 spare clusters. The red band down the centre gap
carries the buses and the clock trunk. The routed region is in
[doc/images/region_routed.png](doc/images/region_routed.png).

## Release 1.5

Release 1.5 puts the stub mask `CTRL.stub_mask` (bits 5:2) into the base layers. It is written
in the RTL with exactly the function of release 1.4, and the bench runs its thirteen tests in
the twelve runs of `design.json`: `+test=masks` runs the trigger-mask and then the stub-mask
steps, with a core reset between them, and each part prints the counts of its own run. The
trigger gate gets a second stage, a clone among its far loads, so that every tap driver takes a
spare's 35 fF branch. The top is laid out again with the 1.3 flow and spare plan, and its ECO
stage now repairs on the wires as sign-off extracts them. The region is not rebuilt. The record
is [runs/release_1_5.rst](runs/release_1_5.rst).

Release 1.5 is commit 0f55bc7. Its release run (`make signoff THREADS=8
SIGNOFF_FLAGS=--release` from a clean checkout with an empty build folder, 60 minutes) gave
SIGNOFF PASS for the region (29 checks) and the top (31), and every own check passed but the
cell bar, which ends OPEN on its pending row, so `make signoff` exits 1. The recorded run
(`make signoff SIGNOFF_FLAGS=--record` on 6bc43a6) gave SIGNOFF PASS for the region (28 checks)
and the top (30), with the same final DEFs (region fbcc24da..., top 793ec3e8...). Later commits
change only documents, run records, CI and the order in which the spare reach tests run.
CI (`.ci/run`, `make ci`) passed its 27 steps in 21.2 minutes on c181635.

| target | 1.4 (ECO top on 1.3) | 1.5 top |
|---|---|---|
| sign-off | PASS (region, 1.3 top, ECO top) | PASS for the region and the top under the release bars |
| own checks | three end OPEN | all pass but the cell bar, OPEN on `cell-bar`; `make signoff` exits 1 |
| region | signed off | not rebuilt, final DEF fbcc24da... as in 1.3 |
| setup, slow, top sign-off | +1.067 ns | +1.055 ns |
| hold, fast, top sign-off / flat | +0.079 / +0.086 ns | +0.086 / +0.089 ns, judged by `make flat-timing` |
| flat setup, slow | +0.093 ns | +0.093 ns (0.0928), judged in whole ps |
| trunk to the region pins, slow | 1.529 to 1.554 ns | 1.574, 1.553, 1.560, 1.582 ns, 25 to 28 ps after 1.3's (`make check-trunk`) |
| cells placed (spares, taps, fill aside) | 14,200 | 15,074 against a bar of 14,227 (1.3's 14,200 plus 27 added cells by structure). **Missed, pending as `cell-bar`** |
| spare reach | farthest cell 136.9 um from a free flip-flop and `buf_4` | 48.1 um, all 1,606 spares free |
| tap drivers | 212 of 213 (trigger gate 0.579 ns) | all 402 on the routed top (194 register file, 208 command decode), worst 0.494 ns; placed 391, worst 0.492 ns |
| function | twelve runs plus an extra bench | thirteen tests in twelve runs, on the RTL and in `gatesim` on both netlists; coverage 610 of 610 lines, 230 of 230 branches; 44 mask mutants caught, all by `+test=masks` |
| bench time | -- | 60.6 s in sign-off's bench check against its 40 s note (3.0 s of simulation, the rest the build) |
| CI | 38 min | 21.2 min (1,269 s) for 27 steps on c181635, all passing; the longest are sign-off's bench, coverage and mutants run (319 s) beside the mask mutants (289 s), the routed top's sign-off (200 s) and its layout (168 s). **Over the 20-minute aim** |
| scan | 20 chains | 20 chains flushed |
| IR, power | 0.357%, 160.4 mW | 0.356%, 160.0 mW |

Open:

- The placed cells miss their bar by 847. The release 1.3 sources through this flow place
  14,203 cells, and these sources through the release 1.3 flow 15,177, so the growth comes with
  the new sources' synthesized netlist, whose global placement is 6% longer and whose global
  route needs 605 repair buffers against 74. No recovery within this release's changes was
  found (`signoff/pending`, `runs/release_1_5.rst`).
- The region's spare reach and flat setup stay pending, since the region is not rebuilt.
- Removing only the all-regions step of the stub-mask test is not caught by any run, as in 1.4;
  the run fails when the stub-mask part never masks all four regions (`tb/README.rst`).
- CI takes 21.2 minutes against its 20-minute aim. It took 27 minutes with every step in turn,
  and 21.2 with three pairs of steps side by side; sign-off's own coverage and mutants of the
  top take 319 s of it.
- `make bench-selftest` fails on the mask runs, because its behavioural top models neither
  mask, as before this release.

## Rebuilding older releases

The testbench lock now holds the model with the stub mask, which no older commit carries.
Each older release is therefore rebuilt from its own commit in a folder of its own that has
no lock beside it, where sign-off reports `lock` as not applicable and compares nothing
(seen on checkouts of f30c5f3 and a126571). Each release record shows the lock passing at its
time.

| release | commit | command, in a clean checkout with an empty build folder | record |
|---|---|---|---|
| 1.0 | 877fc27 | `make signoff SIGNOFF_FLAGS=--release` | [runs/release_1_0.rst](runs/release_1_0.rst) |
| 1.1 | 5bb26fa | `make signoff SIGNOFF_FLAGS=--release` | [runs/release_1_1.rst](runs/release_1_1.rst) |
| 1.2 | f30c5f3 | `make signoff SIGNOFF_FLAGS=--release` (the ECO top fails `frozen` on `base_layers`, as recorded) | [runs/release_1_2.rst](runs/release_1_2.rst) |
| 1.3 | 111d60f | `make signoff SIGNOFF_FLAGS=--release` (the spare reach check ends OPEN, as recorded) | [runs/release_1_3.rst](runs/release_1_3.rst) |
| 1.4 | a126571 | `make signoff SIGNOFF_FLAGS=--release` (the spare reach checks and `check-eco-trunk` end OPEN, as recorded). Its `signoff/weymouth_eco.toml` includes the locked `signoff/weymouth_eco.limits.toml`, which the current lock no longer holds, so this release too needs a folder of its own. On a checkout of a126571, `signoff run` with `--only lock` on `signoff/weymouth_eco.toml` and on `signoff/weymouth.toml` gave `lock` as not applicable, with no lock beside the folder and nothing compared. Each of those runs ends SIGNOFF FAIL, as a run that "judges nothing" does | [runs/release_1_4.rst](runs/release_1_4.rst) |

## Targets

The figures are release 1.5's, from its recorded run on 6bc43a6, whose layouts the release run
rebuilt unchanged.

| target | limit | measured at release 1.5 | run |
|---|---|---|---|
| core clock, region | 13.333 ns at ss_100C_1v60 | setup +0.070 ns, hold +0.037 ns (1.0: +0.067, +0.023) | sign-off |
| core clock, top | 13.333 ns | setup +1.055 ns, hold +0.086 ns (1.3: +1.067, +0.079) | sign-off, with the region's views |
| flat timing, both levels | no negative slack, hold at least +0.030 ns, setup no worse than 1.0 | setup +0.093 ns (1.0: +0.189), hold +0.089 ns. **Setup below 1.0, pending** | `make flat-timing` |
| top cells as placed | at most 15,400 (spares, taps, fill, macros aside) | 15,074 (1.3: 14,200, 1.1: 15,480, 1.0: 19,428) | `make cell-growth` |
| clock trunk to the region pins | about 1.5 ns slow, within 50 ps run to run | 1.553 to 1.582 ns slow, 0.616 to 0.630 ns fast (1.3: 1.528 to 1.554, 0.608 to 0.621; 1.1: 1.564 to 1.591, 0.621 to 0.633) | clock reports of the layout, `runs/runs.csv`, `make check-trunk` |
| top registers against the mean | within 300 ps on port paths | worst 0.138 ns (slow); region registers 0.08 to 0.11 ns ahead of the top's mean | sign-off `clocks`, `make clock-report` |
| static IR drop | region 1%, top 2% fed at the strap ends | region 0.006%; top 0.356% (1.1 fed at one end only: 1.27%, a study) | sign-off `ir`, `runs/ir_feed_study.rst` |
| hits per slot per crossing | at least 8 | 8 (40 hits a crossing at `SLOTS` = 5) | sign-off goals |
| hit to stub | at most 16 cycles, equal in all regions | 14 cycles, spread 0 | sign-off goals; `make check-netlist-latency` |
| coverage | 90% of lines and branches | top 610 of 610 lines, 230 of 230 branches; region 234 of 234 and 79 of 79 | sign-off; in CI |
| mutants | 85% of all, 70% of control | top 30 of 30 and 20 of 20; region 30 of 30 and 19 of 20 (16 of 20 by the top's bench alone at a release) | sign-off; in CI |
| DRC, LVS, antenna, routing | clean at both levels | clean at both levels | sign-off |
| die area | region at most 360,000 um2, top at most 6,600,000 um2 | region 353,939 um2; top 6,567,499 um2 (unchanged) | sign-off goals |
| region utilization | 50% | 50.3% with taps, 48.7% without, with 99 spare cells | `make check-utilisation` |
| channels between partitions | at most 30 um | 29.44 um | `make check-utilisation` |
| spare cells | clusters at both levels | 9 clusters (99 cells) a region; at the top 121 clusters in the top logic and 14 at the stations (1,606 cells, all free), in the scan chains | `make cell-growth`, spare reach check, `doc/integration.rst` |
| scan | full scan | 20 chains flushed, spare flip-flops included | `make check-scan-shift` |
| reset | no control output unknown after reset | none | `make check-reset-x`; in CI |
| bus plan | every bus as planned, positive segment slack | 69 buses pass, with their planned repeaters | `make check-bus-plan`, `doc/bus_plan_routed.rst` |
| sign-off | SIGNOFF PASS at both levels | PASS for the region and the top, with the release bars | release run |

The figures of each layout run are in [runs/runs.csv](runs/runs.csv), including the trunk's
delay and the region pins' lead at both corners, the sign-off figures in
[runs/signoff.csv](runs/signoff.csv), and the records of the runs that decided something in
[runs/](runs).

## Building

The project needs the installed tools of [tools/README.rst](tools/README.rst), which gives the
version of each and which tool runs each step (synthesis, layout, simulation, equivalence). It
also needs OpenROAD and KLayout for pictures, the GDS merge and the GDS read-back, ImageMagick's
`convert` for the pictures in the documents, Verilator, Yosys, the sky130A PDK with its SRAM
macros, and the installed `signoff` command, which is the project's sign-off.

| command | what it does |
|---|---|
| `make` | both levels from the RTL to GDS, with their views, and the hand-off views |
| `make signoff` | `make`, then the sign-off command on the region and the top (one run at a time), then the own checks on the top; fails unless both are SIGNOFF PASS and every own check passes (an own check that ends OPEN does not pass; `SIGNOFF_FLAGS=--release` applies the release bars) |
| `make ci` | the test command, which CI runs: lock, design, bench, coverage and mutants through sign-off for the top, the mask mutants, lock, design and bench for the region, the bench from random start states, the region's bench, synthesis, region placement with its guards, equivalence of the placed region, early sign-off of both levels, both layouts, the hand-off views with their read-back, sign-off's slack, electrical, clock, structure and crossing checks on the layouts, utilization and channels, the spare reach check on the placed top with its tests, the trunk check, the cell bar, flat timing with its bar tests and the bus plan, the strap-end feed list, the budget table, the tests of the own checks, and reset-X |
| `make synth-region synth-top` | synthesis of both levels |
| `make region`, `make top` | each level to GDS; the region with its timing views, abstract and parasitics |
| `make handoff` | the region's and the top's GDS, LEF, Liberty of each corner, netlist, SPEF of each corner and SDC of each mode in `build/handoff/`, each read back, with a manifest of commit and run |
| `make flat-timing check-flat-timing-tests clock-report check-trunk check-bus-plan check-utilisation check-scan-shift check-netlist-latency check-reset-x check-mask-mutants check-spare-reach check-spare-reach-routed check-spare-reach-tests cell-growth` | the own sign-off scripts, which `make signoff` runs on the top |
| `make check-spare-drive check-spare-reach-tests weak-cells` | the spare output stage's drive, the weak-cell list against the Liberty and the region's clusters; the reach check's tests; the weak-cell list written again |
| `make budgets bus-plan-table cell-growth worst-paths` | the generated budget table and routed bus plan, and the reports of the run records |
| `make strap-ends check-strap-ends ir-feed-study` | the top's IR feed points at both ends of every met5 strap, from the final layout, their check against the committed list, and the study fed at one end |
| `make slew-gap slew-gap-groute run-row RUN=name` | estimated against extracted slew, which sets repair's slew margins, and the `runs/runs.csv` row of the last top run |
| `make signoff-excerpts`, `make doc-pictures` | the committed excerpts of the last whole runs, and the pictures in `doc/images` |
| `make bench bench-start bench-region bench-sim bench-selftest` | the bench in Verilator, from random start states, the region's bench, in the simulator, and the self-test |

CI (`.ci/run`) runs `make ci` from a clean checkout with an empty HOME.

`build/` holds every result and is never committed. Layout runs are pinned at 8 threads,
since results differ between thread counts.
