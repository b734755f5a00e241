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
[doc/design_review.rst](doc/design_review.rst) and the notes of releases 1.0 to 1.6 in
[doc/release_notes.rst](doc/release_notes.rst).

![routed top level](doc/images/weymouth_routed.png)

The routed top (`make doc-pictures` from the final layout of run top_17_6, release 1.7): four
regions on the south edge, their SRAM stacks above them, and the concentrator, readout and
register file at north centre among their 121 spare clusters. The red band down the centre gap
carries the buses and the clock trunk. The routed region (run region_17_7) is in
[doc/images/region_routed.png](doc/images/region_routed.png).

## Release 1.7

Release 1.7 respins both levels at the causes that release 1.6 recorded, with the function,
outlines, pins, spare plans and port budgets unchanged. The trunk is judged against release
1.3's layout read on sign-off's extraction. The region's short tap nets get a second stage
inserted by the flow, and the tap drivers are sized again after the clock tree, on global
routes and in the ECO, so every one takes its branch. The duplicate check's guard is the
sizing's own cost on one database. The slot bank arrays are split so that one block writes
each, and Verilator's lint of the region is clean. Setup repair on global routes no longer
removes buffers or sizes cells down, which gives the top +1.083 ns of setup. The top's read
stations are placed with their own gates, which brings the top to 13,642 cells, under its bar.
The record is [runs/release_1_7.rst](runs/release_1_7.rst).

Layouts are from commit 873653f (runs region_17_7 and top_17_6). Its recorded run
(`make signoff THREADS=8 SIGNOFF_FLAGS=--record` from a clean checkout with an empty build
folder) gave SIGNOFF PASS for the region (28 checks) and the top (30). Release 1.7 is commit
260c42f, which adds the renewed `runs/signoff.csv`. Its release run (`make signoff THREADS=8 SIGNOFF_FLAGS=--release` from a clean checkout of 260c42f with an empty build folder, 62 minutes) gave SIGNOFF PASS for the region (29 checks) and the top (31, the record included), with final DEFs equal to the recorded run's (region 4f9fb89a..., top 57a730e5...), and its own checks ended as the recorded run's. Of the 27 own checks, 24 passed, two
ended OPEN on their pending rows (`check-trunk`, `check-region-insertion`) and `clock-report`
failed on the top's register skew, so `make signoff` exits 1. Later commits change documents,
run records, the pending list and the pictures only. CI (`.ci/run`, `make ci`) passed its 20
steps in 12.1 minutes on 873653f.

Open (each with its row in `signoff/pending`):

- The top's register skew at the slow corner is 0.419 ns against 0.40 ns, between read station
  inner0's slot words and the fast-command registers (`clock-skew`); found in the recorded run,
  not yet laid out again.
- The region views' insertion is 194 to 199 ps over 1.5's at the slow corner
  (`region-insertion`). The tree builder puts its root 217 um from the clock pin with 0.27 pF
  on it; ten attempts at the tree are in the record.
- The trunk reaches regions 0 and 1 81 and 83 ps after release 1.3's layout on the same
  extraction, against 50 ps (`trunk`), since the region's clock pin now loads it with 0.078 pF.
- The region's sign-off setup is +0.009 ns against +0.070 and hold +0.029 against +0.030 ns,
  on the `nbr_*_in` registers (`region-slack`).
- Removing only the all-regions step of the stub-mask test is caught by no run, and the region
  bench alone does not catch a slot bank narrowed by one slot (the first in `tb/README.rst`,
  the second in `runs/release_1_7.rst`).

## Rebuilding older releases

The testbench lock holds the model with the stub mask and the bench of release 1.5, which no
commit before 1.5 carries. Releases 1.0 to 1.4 are therefore rebuilt from their own commits
in a folder of its own that has no lock beside it, where sign-off reports `lock` as not applicable and compares nothing
(seen on checkouts of f30c5f3 and a126571). Each release record shows the lock passing at its
time.

| release | commit | command, in a clean checkout with an empty build folder | record |
|---|---|---|---|
| 1.0 | 877fc27 | `make signoff SIGNOFF_FLAGS=--release` | [runs/release_1_0.rst](runs/release_1_0.rst) |
| 1.1 | 5bb26fa | `make signoff SIGNOFF_FLAGS=--release` | [runs/release_1_1.rst](runs/release_1_1.rst) |
| 1.2 | f30c5f3 | `make signoff SIGNOFF_FLAGS=--release` (the ECO top fails `frozen` on `base_layers`, as recorded) | [runs/release_1_2.rst](runs/release_1_2.rst) |
| 1.3 | 111d60f | `make signoff SIGNOFF_FLAGS=--release` (the spare reach check ends OPEN, as recorded) | [runs/release_1_3.rst](runs/release_1_3.rst) |
| 1.4 | a126571 | `make signoff SIGNOFF_FLAGS=--release` (the spare reach checks and `check-eco-trunk` end OPEN, as recorded). Its `signoff/weymouth_eco.toml` includes the locked `signoff/weymouth_eco.limits.toml`, which the current lock no longer holds, so this release too needs a folder of its own. On a checkout of a126571, `signoff run` with `--only lock` on `signoff/weymouth_eco.toml` and on `signoff/weymouth.toml` gave `lock` as not applicable, with no lock beside the folder and nothing compared. Each of those runs ends SIGNOFF FAIL, as a run that "judges nothing" does | [runs/release_1_4.rst](runs/release_1_4.rst) |
| 1.5 | 0f55bc7 | `make signoff SIGNOFF_FLAGS=--release` (the cell bar ends OPEN, as recorded). Its checkout passes `lock` at both levels beside the current lock | [runs/release_1_5.rst](runs/release_1_5.rst) |
| 1.6 | 15403bd | `make signoff SIGNOFF_FLAGS=--release` (four own checks end OPEN, as recorded). A checkout of 15403bd passes `lock` at both levels beside the current lock | [runs/release_1_6.rst](runs/release_1_6.rst) |

## Targets

The figures are release 1.7's, from its recorded run on 873653f, with release 1.6's beside
them. Where a figure misses its target, the miss is in bold and pending.

| target | limit | release 1.6 | release 1.7 | run |
|---|---|---|---|---|
| sign-off | SIGNOFF PASS at both levels, release bars | PASS 29 / 31 | PASS for the region (29) and the top (31) under the release bars, from a clean checkout of 260c42f | release run |
| own checks | every one passes, none OPEN | 20 pass, 4 OPEN | 24 of 27 pass. **`clock-report` fails, `check-trunk` and `check-region-insertion` OPEN** | `make signoff` |
| core clock, region | setup at least +0.070 ns, hold at least +0.030 ns | +0.067 / +0.027 ns | +0.009 / +0.029 ns. **Both under, pending `region-slack`** | sign-off |
| core clock, top | setup at least +1.0 ns, hold at least +0.030 ns | +0.859 / +0.087 ns | +1.083 / +0.078 ns | sign-off, with the region's views |
| flat timing, both levels | setup at least +0.189 ns (slow), hold at least +0.030 ns (fast) | +0.239 / +0.087 ns | +0.550 / +0.069 ns | `make flat-timing` |
| region outline and pins | 1.1's, by the LEF comparison | 1.1's | 1.1's (166 rows, 605 pins as listed) | `make check-lef-outline` |
| region insertion | within 20 ps of 1.5's at each corner and slew | slow +71 to +78 ps | slow +194 to +199, typical +78 to +93, fast +44 to +76 ps. **Over, pending `region-insertion`** | `make check-region-insertion` |
| trunk to the region pins | within 50 ps of 1.3's layout on sign-off's extraction (1.614 to 1.662 ns, slow) | -2 to +22 ps | +37 to +83 ps. **Regions 0 and 1 over, pending `trunk`** | `make check-trunk` |
| top register skew | at most 0.40 ns at each corner | within | 0.419 ns at the slow corner. **Over, pending `clock-skew`** | `make clock-report` |
| region tap drivers | 37 fF within 0.5 ns, second stages included, placed and routed | 252 of 256 routed | 252 of 252 placed (0.434 ns), 254 of 254 routed (0.446 ns), 29 second stages | region reach check |
| duplicate check | the tap sizing's cost at most 0.1 ns on one database | 0.065 ns between two layouts | -0.330 ns placed, -0.649 ns routed | region reach check |
| region spare reach | every cell within 80 um of a cluster's flip-flop and `buf_4` | 77.4 um | 77.8 um | region reach check |
| region utilization | 50% within one point | 50.1% with taps | 50.1% with taps (48.5% without) | `make check-utilisation` |
| top cells as placed | at most 14,227 (spares, taps, fill aside) | 15,084 | 13,642 (bar 14,226 with three second stages) | `make cell-growth` |
| top spare reach and taps | within 50 um, 35 fF within 0.5 ns | 48.1 um, 400 of 400 | 48.1 um, 398 of 398 (0.486 ns) | `make check-spare-reach-routed` |
| region lint | no several-driver warnings | five arrays | none | `make check-region-lint` |
| function | twelve runs on the RTL and in `gatesim` on both netlists; coverage at least 90%; every mutant of the changed lines caught | twelve runs, 100%, 48 of 48 | twelve runs on the RTL and in `gatesim` on both netlists; sign-off coverage and mutants pass at both levels; 50 of 50 mutants of the changed region lines (nine equivalent, listed) | sign-off; `make check-region-mutants` |
| hit to stub | 14 cycles, spread 0 on both netlists | 14, spread 0 | 14, spread 0 | `make check-netlist-latency` |
| scan | every chain flushed | 20 chains | 20 chains flushed | `make check-scan-shift` |
| static IR drop, power | against 1.6 | region 0.005%, 15.91 mW; top 0.356%, 160.1 mW | region 0.007%, 16.08 mW; top 0.356%, 160.6 mW | sign-off `ir`, `power` |
| bench self-test | passes | passes | passes | `make bench-selftest` |
| CI | within 20 minutes, each step within its budget | 13.0 min, 19 steps | 12.1 min (726 s), 20 steps, each within its budget (1,105 s in all) | `.ci/run`, `make ci` |
| DRC, LVS, antenna, routing | clean at both levels | clean | clean at both levels | sign-off |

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
| `make ci` | the test command, which CI runs with a time budget for each step: lock, design, bench, coverage and mutants through sign-off for the top, the mask mutants, lock, design and bench for the region with the mutants of its changed lines, the bench from random start states, the region's bench and its self-test, synthesis, region placement with its guards, equivalence of the placed region, early sign-off of both levels, the region's floorplan, LEF outline and reach checks on the placed region with their tests, the region's lint, the tests of the own checks, the budget table and reset-X |
| `make synth-region synth-top` | synthesis of both levels |
| `make region`, `make top` | each level to GDS; the region with its timing views, abstract and parasitics |
| `make handoff` | the region's and the top's GDS, LEF, Liberty of each corner, netlist, SPEF of each corner and SDC of each mode in `build/handoff/`, each read back, with a manifest of commit and run |
| `make flat-timing clock-report check-trunk check-bus-plan check-region-lint check-utilisation check-scan-shift check-netlist-latency check-reset-x check-mask-mutants check-region-mutants check-lef-outline check-region-insertion check-region-reach check-region-reach-routed check-spare-reach check-spare-reach-routed cell-growth check-strap-ends` | the own sign-off scripts (with their `-tests` targets where they have them), which `make signoff` runs after the routed layouts and their sign-off |
| `make check-spare-drive check-spare-reach-tests weak-cells` | the spare output stage's drive, the weak-cell list against the Liberty and the region's clusters; the reach check's tests; the weak-cell list written again |
| `make budgets bus-plan-table cell-growth worst-paths` | the generated budget table and routed bus plan, and the reports of the run records |
| `make strap-ends check-strap-ends ir-feed-study` | the top's IR feed points at both ends of every met5 strap, from the final layout, their check against the committed list, and the study fed at one end |
| `make slew-gap slew-gap-groute run-row RUN=name` | estimated against extracted slew, which sets repair's slew margins, and the `runs/runs.csv` row of the last top run |
| `make trunk-reference TRUNK_REFERENCE_BUILD=dir` | the trunk's reference list, `flow/top/trunk_reference.txt`, from the build folder of a clean checkout of 111d60f (release 1.3) after its `make signoff` |
| `make signoff-excerpts`, `make doc-pictures` | the committed excerpts of the last whole runs, and the pictures in `doc/images` |
| `make bench bench-start bench-region bench-sim bench-selftest` | the bench in Verilator, from random start states, the region's bench, in the simulator, and the self-test |

CI (`.ci/run`) runs `make ci` from a clean checkout with an empty HOME.

`build/` holds every result and is never committed. Layout runs are pinned at 8 threads,
since results differ between thread counts.
