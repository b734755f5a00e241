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
[doc/design_review.rst](doc/design_review.rst) and the notes of releases 1.0 to 1.5 in
[doc/release_notes.rst](doc/release_notes.rst).

![routed top level](doc/images/weymouth_routed.png)

The routed top (`make doc-pictures` from the final layout of run top_16_3, release 1.6): four
regions on the south edge, their SRAM stacks above them, and the concentrator, readout and
register file at north centre among their 121 spare clusters. The red band down the centre gap
carries the buses and the clock trunk. The routed region (run region_16_5) is in
[doc/images/region_routed.png](doc/images/region_routed.png).

## Release 1.6

Release 1.6 rebuilds the region on its 1.1 outline and pins and lays the top out again on the
new region's views with the 1.5 flow. The region's slot banks are now a shift pair, so no
select stands between them and the pair array, and flat setup goes from +0.093 to +0.239 ns.
The core is held at 166 rows, the region's spares stand on a lattice of 41 clusters planned
for an 80 um reach, and the drivers of its tap nets are sized for a 37 fF branch. The top's
final SPEF now comes from the extraction that sign-off uses. CI keeps the checks of the RTL,
the bench and the placed region, and the routed work runs in `make signoff`. The record is
[runs/release_1_6.rst](runs/release_1_6.rst).

Release 1.6 is commit 15403bd. Its recorded run (`make signoff SIGNOFF_FLAGS=--record` from a
clean checkout of 54f5e0a, whose layouts later commits do not change) gave SIGNOFF PASS for the
region (28 checks) and the top (30). Its release run (`make signoff THREADS=8 SIGNOFF_FLAGS=--release` from a
clean checkout of 15403bd with an empty build folder, about 45 minutes) gave SIGNOFF PASS for
the region (29 checks) and the top (31, the record included), with final DEFs equal to the
recorded run's (region a54f6ec6..., top a7390724...). Its own checks ended as the recorded run's. Of its 24 own checks, 20 pass and four end
OPEN on their pending rows (the trunk, the region insertion, the routed region reach and the
cell bar), so `make signoff` exits 1. CI (`.ci/run`, `make ci`) passed its 19 steps
in 13.0 minutes on f162a98.

Open (each with its row in `signoff/pending`):

- The region views' insertion is 71 to 78 ps over 1.5's at the slow corner (`region-insertion`).
  The latest sinks are the window registers sized for the tap branch; ten other cluster
  settings gave later trees.
- The trunk reads 1.630 to 1.664 ns at the region pins on sign-off's extraction, 97 to 115 ps
  over release 1.3's figures, which were read on the router's extraction; on that extraction
  the same layout is within 17 ps of them (`trunk`). The trunk's cells are held.
- Four region tap drivers cannot take the branch at their largest size, without added cells
  (`region-reach`).
- The region's sign-off setup and hold are 3 ps under their targets (`region-slack`), and the
  duplicate check's slack is under 1.5's, though 9.46 ns positive (`duplicate-slack`).
- The top's sign-off setup is +0.859 ns against +1.0 ns, on the hit ports into the regions'
  `nbr_b_in` pins, whose arcs come from the rebuilt region (`top-setup`).
- The top's placed cells stay over their bar, 15,084 against 14,227 (`cell-bar`); the top's
  netlist and flow are held in this release.
- Removing only the all-regions step of the stub-mask test is caught by no run, as in 1.4 and
  1.5 (`tb/README.rst`).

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

## Targets

The figures are release 1.6's, from its recorded run on 54f5e0a, with release 1.5's
beside them. Where a figure misses its target, the miss is in bold and pending.

| target | limit | release 1.5 | release 1.6 | run |
|---|---|---|---|---|
| core clock, region | 13.333 ns at ss_100C_1v60; setup no worse than +0.070 ns, hold at least +0.030 ns | setup +0.070, hold +0.037 ns | setup +0.067, hold +0.027 ns. **3 ps under both, pending `region-slack`** | sign-off |
| core clock, top | setup at least +1.0 ns, hold at least +0.030 ns | setup +1.055, hold +0.086 ns | setup +0.859, hold +0.087 ns. **Setup under +1.0 ns, pending `top-setup`** | sign-off, with the region's views |
| flat timing, both levels | setup at least +0.189 ns (slow), hold at least +0.030 ns (fast) | +0.093 / +0.089 ns | +0.239 / +0.087 ns | `make flat-timing` |
| region outline and pins | 1.1's, die 765.44 x 462.40 um | 1.1's | 1.1's: 166 rows, 605 pins as listed, antenna figures of 455 pins changed | `make check-lef-outline` |
| region insertion | within 20 ps of 1.5's at each corner | -- | slow +71 to +78 ps, typical +19 to +26 ps, fast +8 to +19 ps. **Slow and typical over, pending `region-insertion`** | `make check-region-insertion` |
| clock trunk to the region pins | within 50 ps of 1.3's 1.549, 1.528, 1.533, 1.554 ns (slow) | 1.553 to 1.582 ns (router's extraction) | 1.630 to 1.664 ns on sign-off's extraction, 1.535 to 1.566 ns on the router's. **97 to 115 ps over on the former, pending `trunk`** | `make check-trunk` |
| region spare reach | every region cell within 80 um of a cluster's flip-flop and `buf_4` | 9 clusters 149 to 154 um apart | 41 clusters, 77.4 um routed | `make check-region-reach-routed` |
| region tap drivers | 37 fF within 0.5 ns, placed and routed; duplicate check's slack not under 1.5's | not sized | 255 placed, all pass; 252 of 256 routed. **Four short, pending `region-reach`**; duplicate check +9.460 against +10.080 ns, **pending `duplicate-slack`** | region reach check |
| region utilization | 50% within one point, spares counted | 50.3% with taps | 50.1% with taps (48.4% without), 287 spare cells | `make check-utilisation` |
| top spare reach and taps | within 50 um; every tap driver takes 35 fF | 48.1 um, 402 of 402 | 48.1 um, 400 of 400 (worst 0.488 ns) | `make check-spare-reach-routed` |
| top cells as placed | bar 14,227 (spares, taps, fill aside) | 15,074 | 15,084. **Over, pending `cell-bar`** | `make cell-growth` |
| function | twelve runs on the RTL and in `gatesim` on both netlists; coverage at least 90%; every mutant of the changed lines caught | twelve runs, 610/610 lines, 230/230 branches | twelve runs on the RTL and in `gatesim` on both netlists; lines and branches 100% at both levels; sign-off mutants 100% (region control 95%, 80% by its own bench alone); 48 of 48 mutants of the changed region lines (nine equivalent, listed) | sign-off; `make check-region-mutants` |
| hit to stub | 14 cycles, spread 0 on both netlists | 14, spread 0 | 14, spread 0 | `make check-netlist-latency` |
| scan | every chain flushed | 20 chains | 20 chains flushed; region chains 552 each (1.5: 546 or 547) | `make check-scan-shift` |
| static IR drop, power | region 1%, top 2% | region 0.006%, top 0.356%, 160.0 mW | region 0.005%, 15.91 mW (1.5: 15.92 mW); top 0.356%, 160.1 mW | sign-off `ir`, `power` |
| bench self-test | passes | fails on the mask runs | passes (eight planted faults, each caught) | `make bench-selftest` |
| CI | within 20 minutes, step times against budgets | 21.2 min | 13.0 min (777 s) for 19 steps on f162a98, run beside a sign-off run; budgets 1,015 s in all | `.ci/run`, `make ci` |
| channels between partitions | at most 30 um | 29.44 um | 29.44 um | `make check-utilisation` |
| DRC, LVS, antenna, routing | clean at both levels | clean | clean at both levels | sign-off |
| sign-off | SIGNOFF PASS at both levels, release bars | PASS 29 / 31 | PASS for the region (29) and the top (31) under the release bars | release run |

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
| `make ci` | the test command, which CI runs with a time budget for each step: lock, design, bench, coverage and mutants through sign-off for the top, the mask mutants, lock, design and bench for the region with the mutants of its changed lines, the bench from random start states, the region's bench and its self-test, synthesis, region placement with its guards, equivalence of the placed region, early sign-off of both levels, the region's floorplan, LEF outline and reach checks on the placed region with their tests, the tests of the own checks, the budget table and reset-X |
| `make synth-region synth-top` | synthesis of both levels |
| `make region`, `make top` | each level to GDS; the region with its timing views, abstract and parasitics |
| `make handoff` | the region's and the top's GDS, LEF, Liberty of each corner, netlist, SPEF of each corner and SDC of each mode in `build/handoff/`, each read back, with a manifest of commit and run |
| `make flat-timing clock-report check-trunk check-bus-plan check-utilisation check-scan-shift check-netlist-latency check-reset-x check-mask-mutants check-region-mutants check-lef-outline check-region-insertion check-region-reach check-region-reach-routed check-spare-reach check-spare-reach-routed cell-growth check-strap-ends` | the own sign-off scripts (with their `-tests` targets where they have them), which `make signoff` runs after the routed layouts and their sign-off |
| `make check-spare-drive check-spare-reach-tests weak-cells` | the spare output stage's drive, the weak-cell list against the Liberty and the region's clusters; the reach check's tests; the weak-cell list written again |
| `make budgets bus-plan-table cell-growth worst-paths` | the generated budget table and routed bus plan, and the reports of the run records |
| `make strap-ends check-strap-ends ir-feed-study` | the top's IR feed points at both ends of every met5 strap, from the final layout, their check against the committed list, and the study fed at one end |
| `make slew-gap slew-gap-groute run-row RUN=name` | estimated against extracted slew, which sets repair's slew margins, and the `runs/runs.csv` row of the last top run |
| `make signoff-excerpts`, `make doc-pictures` | the committed excerpts of the last whole runs, and the pictures in `doc/images` |
| `make bench bench-start bench-region bench-sim bench-selftest` | the bench in Verilator, from random start states, the region's bench, in the simulator, and the self-test |

CI (`.ci/run`) runs `make ci` from a clean checkout with an empty HOME.

`build/` holds every result and is never committed. Layout runs are pinned at 8 threads,
since results differ between thread counts.
