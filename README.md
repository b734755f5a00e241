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
[doc/integration.rst](doc/integration.rst) and the review table in
[doc/design_review.rst](doc/design_review.rst).

![routed top level](doc/images/weymouth_routed.png)

The routed top (`make doc-pictures` from the final layout of run top_route_55): four regions
on the south edge, their SRAM stacks above them, and the concentrator, readout and register
file at north centre. The red band down the centre gap carries the buses and the clock trunk.
The routed region is in [doc/images/region_routed.png](doc/images/region_routed.png).

## Release 1.2

Release 1.2 adds one register field, `CTRL.l1_mask`, which holds off L1 triggers while the
run control rewrites `L1_LATENCY` or clears the counters, without stopping stub finding. It is
made as an ECO on the routed 1.1 top: the 1.1 RTL, bench, constraints and flow stay as they
are, the RTL and bench changes are patches in [eco/](eco), and the ECO stage in
[flow/eco/](flow/eco/README.rst) rewires the top's database. The spares could not carry the
change within the slew limit, so it is **not metal-only**: two spare cells (the mask register
and its hold mux) and three new cells in place of four fill cells (a buffer that drives the
mask to the register file, the trigger gate and the read-back). The record, with the study and
the five routed attempts, is [runs/release_1_2.rst](runs/release_1_2.rst).

From a clean checkout of e7210e7 with an empty build folder, `make signoff
SIGNOFF_FLAGS=--record` took 62 minutes at 8 threads, beside a CI run. It gave **SIGNOFF PASS
for the region** (28 checks) **and the 1.1 top** (30 checks) and **SIGNOFF OPEN for the ECO
top**: 30 checks pass and `frozen` is open on `base_layers` alone. Every own check passed on
both tops, `check-eco-mutants` included. The region's and the 1.1 top's final DEFs are those of
release 1.1, byte for byte, and excerpts of the three runs are in
[runs/signoff_region.txt](runs/signoff_region.txt),
[runs/signoff_weymouth.txt](runs/signoff_weymouth.txt) and
[runs/signoff_weymouth_eco.txt](runs/signoff_weymouth_eco.txt), from the release run below.

The release run, `make signoff THREADS=8 SIGNOFF_FLAGS=--release` from a clean checkout of
**f30c5f3** with an empty build folder, took 58 minutes. It gave SIGNOFF PASS for the region (29
checks) and the 1.1 top (31 checks), and **SIGNOFF FAIL for the ECO top**: 31 checks pass, the
record against [runs/signoff.csv](runs/signoff.csv) among them, and `frozen` fails on
`base_layers`, since the release bars admit no open item. Every own check passed on both tops,
and the final DEFs of all three layouts matched the recorded run byte for byte (ECO top
b50a9873cb5d...). `check-eco-nets`, added after f30c5f3, passes on that run's report. Release 1.2
is therefore the design of f30c5f3, not signed off at the ECO top. The commits after it change
documents, excerpts and CI and add `check-eco-nets`, not the layouts.

Closed: the function with its tests (twelve bench runs, ten mutants of the patch's own lines all
caught), the patches applied to a copy with the 1.1 sources and layouts unchanged, the ECO's
reference netlist, the feasibility study, the ECO stage with its nets routed apart from every
other net (`nets_rerouted` 13, the ECO's own nets; trunk to each region pin unchanged to the
ps), no diode, the ECO top's sign-off configuration with its `[frozen]` table, its own checks,
hand-off views from the ECO top, and review rows E1 to E5 in
[doc/design_review.rst](doc/design_review.rst).

Open, and weaknesses found:
- The ECO top fails `frozen`'s `base_layers` with three new cells, listed with their places in
  [signoff/pending](signoff/pending). With it open, the ECO top cannot pass the release bars.
  The next derivative's spare mix needs a buf_4-strength driver, an and2b and an o2bb2a within
  30 um of the register file's read mux and of the trigger's loads.
- The write select, a 1.1 inv_1 that now also drives the spare hold mux 150 um away, is at
  0.449 ns, 1 ps inside the ECO's own limit of 0.45 ns (the SDC's is 0.5 ns).
- The bench leaves triggers inside the window of a mask-changing write unchecked, which the
  window rule allows either way.
- `check-eco-mutants` (about 5 minutes) runs in `make signoff`, not in CI.
- The 1.1 items below stay open: top cell count and flat setup.

## Release 1.1

Release 1.1 is the design of commit 5bb26fa. It keeps the function, floorplan, pins and
port budgets of 1.0 and rebuilds the top's clock, buffering and test-signal distribution by
plan: a fixed `clk_core` trunk of inverters with taps for the regions and for groups of top
sinks, planned repeaters on the long buses and a shorter read-bus order, planned trees for
`scan_en`, `test_mode` and the resets with a scan mode of the flow's own, spare-cell clusters
at both levels, and the top's IR drop fed at both ends of every met5 strap. From a clean
checkout of that commit with an empty build folder, `make signoff SIGNOFF_FLAGS=--release`
gave **SIGNOFF PASS at both levels** (region 29 checks, top 31 checks) and every own check
passed. The run took 29 minutes at 8 threads, beside a CI run, and gave the same final DEFs at both levels, byte for byte, as the recorded run. The record is [runs/release_1_1.rst](runs/release_1_1.rst), with the
before-and-after table against 1.0, and excerpts of both sign-off runs are in
[runs/signoff_region.txt](runs/signoff_region.txt) and
[runs/signoff_weymouth.txt](runs/signoff_weymouth.txt). The commits after 5bb26fa change
documents, excerpts, comments of the ECO script (its rebuilt DEF is the same) and the budget
table's reader, not the layouts. The testbench, its model and the
region's bench are locked; the only RTL change since the freeze is the read-bus order, named
in [doc/specification.rst](doc/specification.rst).

Closed: the clock trunk (region pins at 1.564 to 1.591 ns slow and 0.621 to 0.633 ns fast,
each within 38 ps over runs 44 to 55), balancing of every top register with the regions',
planned repeaters and read-bus order, the scan mode and test-signal trees, the top-logic guide
judged at global route, spare cells, the strap-end IR feed, hold of at least +0.030 ns at both
levels and flat, setup no worse at both levels' sign-off, and review rows T1 to T7 in
[doc/design_review.rst](doc/design_review.rst).

Open, and weaknesses found:
- The top has 15,480 cells against at most 15,400 (best 15,413), from 19,428 in 1.0. It stays
  in [signoff/pending](signoff/pending) with what limits it.
- Flat setup is +0.093 ns against +0.189 ns in 1.0, on the regions' own path. The region's
  extraction now counts via resistance and its ECO pads hold to 0.05 ns; the share of each was
  not measured. It stays in [signoff/pending](signoff/pending).
- Region control mutant 92 survives, argued in review row M4; at the release sign-off counts
  the top's bench alone (16 of 20 control mutants of the region).
- The SRAM has a typical Liberty view only; every path that touches it is an estimate.
- The placed-region equivalence job in CI runs on a netlist copy without the spare cells, with
  the control rule off.
- Sign-off's mutant check sets aside four top mutants by rule, without proof.
- Metal density is not checked.

To rebuild release 1.1 alone, check out 5bb26fa into a folder next to the lock and run `make
signoff SIGNOFF_FLAGS=--release` there. On later commits, `make region top` still gives its final
DEFs byte for byte, and `make signoff` signs the 1.1 top off with `signoff/weymouth.toml` beside
the ECO top.

## Release 1.0

Release 1.0 is the design of commit 877fc27, signed off at both levels from a clean checkout
with `make signoff SIGNOFF_FLAGS=--release` in 27 minutes. To rebuild it, check out 877fc27
into a folder next to the lock and run the same command there. Its record is
[runs/release_1_0.rst](runs/release_1_0.rst), and the closure of its outline is in
[runs/outline_closure.rst](runs/outline_closure.rst).

## Targets of release 1.2

| target | 1.1 top | ECO top | run |
|---|---|---|---|
| base layers | routed 1.1 top | **missed**: three new cells in place of four fill cells (buf_4, and2b_4, o2bb2a_1); ports, pins, pin order, outline, placement and clock tree kept. **Pending** | sign-off `frozen` |
| wiring | routed 1.1 top | `nets_rerouted` 13, the ECO's own 13 nets; no diode | sign-off `frozen`, `antenna` |
| cells | 15,480 placed, 187 spares | 15,483 placed (three new), 185 spares; used and left by cluster in `build/eco/reports/spares.rpt` | `make eco-top` |
| setup, slow, top sign-off | +1.068 ns | +1.068 ns, equal to the 1.1 top's in the same run (at least +1.048) | sign-off `slack` |
| hold, fast, top sign-off and flat | +0.083 / +0.097 ns | +0.083 / +0.097 ns (at least +0.030) | sign-off, `make eco-checks` |
| flat setup, slow | +0.093 ns | +0.093 ns (no worse) | `make eco-checks` |
| trunk to each region pin | 1.586, 1.564, 1.569, 1.591 ns slow | the same at each pin to the ps, at both corners (within 10 ps) | `make eco-top` clock reports |
| ECO nets' slew, slow | -- | worst 0.449 ns (the ECO's own limit 0.45 ns, the SDC's 0.5 ns) | `build/eco/reports/nets.rpt`, sign-off `electrical` |
| region | signed off | final DEF identical to 1.1's, sign-off PASS | release run |
| function | locked bench passes | twelve runs pass on the patched RTL; the patch's own mutants 10 of 10; coverage 608 of 608 lines, 230 of 230 branches; drawn mutants 30 of 30 and 20 of 20 | sign-off, `make check-eco-mutants`; in CI |
| sign-off | PASS, PASS | FAIL under the release bars (OPEN with `--record`), with the region and the 1.1 top PASS: 31 checks pass and `frozen` fails on `base_layers` | release run on f30c5f3 |
| every other target of 1.1 | met | met on the ECO top: scan shift of 20 chains with the used spare flip-flop, reset-X, netlist latency 14 cycles with spread 0, 69 buses, utilisation, clocks | `make eco-checks` |

## Targets

| target | limit | measured (Release 1.1) | run |
|---|---|---|---|
| core clock, region | 13.333 ns at ss_100C_1v60 | setup +0.070 ns, hold +0.037 ns (1.0: +0.067, +0.023) | sign-off |
| core clock, top | 13.333 ns | setup +1.068 ns, hold +0.083 ns (1.0: +1.064, +0.014) | sign-off, with the region's views |
| flat timing, both levels | no negative slack, hold at least +0.030 ns, setup no worse than 1.0 | setup +0.093 ns (1.0: +0.189), hold +0.097 ns. **Setup below 1.0, pending** | `make flat-timing` |
| top cells as placed | at most 15,400 (spares, taps, fill, macros aside) | 15,480 (1.0: 19,428). **Pending** | `make cell-growth` |
| clock trunk to the region pins | about 1.5 ns slow, within 50 ps run to run | 1.564 to 1.591 ns slow, 0.621 to 0.633 ns fast; each pin within 38 ps over runs 44 to 55 | `make clock-top`, `runs/runs.csv` |
| top registers against the mean | within 300 ps on port paths | worst 0.183 ns (slow); region registers 0.09 to 0.12 ns ahead of the top's mean | sign-off `clocks`, `make clock-report` |
| static IR drop | region 1%, top 2% fed at the strap ends | region 0.006%; top 0.356% (one end only 1.27%, a study) | sign-off `ir`, `runs/ir_feed_study.rst` |
| hits per slot per crossing | at least 8 | 8 (40 hits a crossing at `SLOTS` = 5) | sign-off goals |
| hit to stub | at most 16 cycles, equal in all regions | 14 cycles, spread 0 | sign-off goals; `make check-netlist-latency` |
| coverage | 90% of lines and branches | top 605 of 605 lines, 230 of 230 branches; region 234 of 234 and 79 of 79 | sign-off; in CI |
| mutants | 85% of all, 70% of control | top 30 of 30 and 20 of 20; region 30 of 30 and 19 of 20 (16 of 20 by the top's bench alone at a release) | sign-off; in CI |
| DRC, LVS, antenna, routing | clean at both levels | clean at both levels | sign-off |
| die area | region at most 360,000 um2, top at most 6,600,000 um2 | region 353,939 um2; top 6,567,499 um2 (unchanged) | sign-off goals |
| region utilization | 50% | 50.3% with taps, 48.7% without, with 99 spare cells | `make check-utilisation` |
| channels between partitions | at most 30 um | 29.44 um | `make check-utilisation` |
| spare cells | clusters at both levels | 9 clusters (99 cells) a region, 17 clusters (187 cells) at the top, in the scan chains | `make cell-growth`, `doc/integration.rst` |
| scan | full scan | 20 chains flushed, spare flip-flops included | `make check-scan-shift` |
| reset | no control output unknown after reset | none | `make check-reset-x`; in CI |
| bus plan | every bus as planned, positive segment slack | 69 buses pass, with their planned repeaters | `make check-bus-plan`, `doc/bus_plan_routed.rst` |
| sign-off | SIGNOFF PASS at both levels | PASS, PASS, with the release bars | release run |

The figures of each layout run are in [runs/runs.csv](runs/runs.csv), including the trunk's
delay and the region pins' lead at both corners, the sign-off figures in
[runs/signoff.csv](runs/signoff.csv), and the records of the runs that decided something in
[runs/](runs).

## Building

The project needs the installed tools listed in [tools/README.rst](tools/README.rst) (synthesis,
layout, simulation, equivalence), OpenROAD and KLayout for pictures, the GDS merge and the GDS
read-back, ImageMagick's `convert` for the pictures in the documents, Verilator, Yosys, the
sky130A PDK with its SRAM macros, and the `signoff` command, which is the project's sign-off.

| command | what it does |
|---|---|
| `make` | both levels from the RTL to GDS, with their views, the ECO top, and the hand-off views |
| `make signoff` | `make`, then the sign-off command on the region, the 1.1 top and the ECO top (one run at a time), then the own checks on both tops; fails unless all pass (`SIGNOFF_FLAGS=--release` applies the release bars) |
| `make eco-src synth-eco eco-study eco-top eco-checks check-eco-mutants` | the trigger-mask ECO: the patches applied to a copy, its reference netlist, the study on the routed 1.1 top, the ECO top to GDS with its clock reports, the own checks on it, and the mutants of the patch's own lines |
| `make ci` | the test command, which CI runs: the bench through sign-off on the 1.1 sources, the patches applied and the bench, coverage and mutants through sign-off on the patched sources, the bench from random start states, the region's bench, synthesis, region placement with its guards, equivalence of the placed region, early sign-off of both levels, both layouts and the ECO top, the hand-off views with their read-back, sign-off's slack, electrical, clock, structure and crossing checks on the layouts and its `frozen` check on the ECO top, utilization and channels, flat timing and the bus plan, the strap-end feed list, the budget table, and the tests of the own checks |
| `make synth-region synth-top` | synthesis of both levels |
| `make region`, `make top` | each level to GDS; the region with its timing views, abstract and parasitics; the top through its ECO stage |
| `make handoff` | the region's and the ECO top's GDS, LEF, Liberty of each corner, netlist, SPEF of each corner and SDC of each mode in `build/handoff/`, each read back, with a manifest of commit and run |
| `make flat-timing clock-report check-bus-plan check-utilisation check-scan-shift check-netlist-latency check-reset-x` | the own sign-off scripts |
| `make budgets bus-plan-table cell-growth worst-paths` | the generated budget table and routed bus plan, and the reports of the run records |
| `make strap-ends check-strap-ends ir-feed-study` | the top's IR feed points at both ends of every met5 strap, from the final layout, their check against the committed list, and the study fed at one end |
| `make slew-gap slew-gap-groute run-row RUN=name` | estimated against extracted slew, which sets repair's slew margins, and the `runs/runs.csv` row of the last top run |
| `make signoff-excerpts`, `make doc-pictures` | the committed excerpts of the last whole runs, and the pictures in `doc/images` |
| `make bench bench-start bench-region bench-sim bench-selftest` | the bench in Verilator, from random start states, the region's bench, in the simulator, and the self-test |

CI (`.ci/run`, which runs `make ci` from a clean checkout with an empty HOME) took 11 minutes
for its 28 steps on commit 226338f.

`build/` holds every result and is never committed. Layout runs are pinned at 8 threads,
since results differ between thread counts.
