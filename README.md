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

The routed top (`make doc-pictures` from the final layout of run top_route_23): four regions
on the south edge, their SRAM stacks above them, and the concentrator, readout and register
file at north centre. The routed region is in [doc/images/region_routed.png](doc/images/region_routed.png).

## Release 1.0

Release 1.0 is the design of commit 877fc27. From a clean checkout of that commit, `make
signoff SIGNOFF_FLAGS=--release` built both levels and the hand-off views, ran the sign-off
command with the release bars on the region and then the top, and ran the own checks:
**SIGNOFF PASS at both levels** (region 29 checks, top 31 checks, modes `func` and `shift` at
every corner), and every own check passed. The run took 27 minutes at 8 threads and
gave the same DEFs, byte for byte, as the recorded run before it. Its record is
[runs/release_1_0.rst](runs/release_1_0.rst), and excerpts of both sign-off runs are in
[runs/signoff_region.txt](runs/signoff_region.txt) and
[runs/signoff_weymouth.txt](runs/signoff_weymouth.txt). The commits after 877fc27 change
documents, excerpts and CI only, and no input of the build.

RTL freeze is declared in [doc/specification.rst](doc/specification.rst): the RTL is that of
commit 58844c8, and no RTL change was made since.

Closed: the specification, the RTL of both levels at full size (`SLOTS` = 5), the testbench
with its reference model and the region's own bench, constraints by mode, both levels routed
to GDS on the specification's outline with an ECO stage at the top, whole sign-off of both
levels, flat timing, the own checks, the hand-off views with their read-back and manifest,
the port budgets, the routed bus plan and the integration notes.

Open, and weaknesses found:
- The top has 19,428 cells against about 14,000 planned, 86,744 in all against about
  82,000. It stands in [signoff/pending](signoff/pending), with the three attempts that did not
  lower it in [runs/outline_closure.rst](runs/outline_closure.rst).
- Hold margins are thin: sign-off reads +0.014 ns at the top and flat timing +0.012 ns, since
  the top's ECO keeps 10 ps in hand.
- Region control mutant 92 (`u_input.phase` never reset) survives. It changes nothing at any
  port of the region, argued cycle by cycle in row M4 of the review table. The other three
  former survivors are killed by the region's own bench, which sign-off counts outside a
  release only, so the release figure is 16 of 20.
- The SRAM has a typical Liberty view only; every path that touches it is an estimate at the
  slow and fast corners, and the SDC gives its cells twice the derate.
- The placed-region equivalence job in CI runs with the equivalence tool's control rule off
  (scan readers), so glitches there are judged only at synthesis and by sign-off's
  `crossings`.
- Sign-off's IR figure feeds every met5 strap as a source. The drop along the straps is a hand
  estimate (about 0.5%) in the integration notes, run in no tool. Metal density is not
  checked.
- Sign-off's `frozen` check is not used: no ECO configuration freezes a database.

## Targets

| target | limit | measured | run, commit |
|---|---|---|---|
| core clock, region | 13.333 ns at ss_100C_1v60 | setup +0.067 ns, hold +0.023 ns (sign-off slack, all corners, both modes) | release run, 877fc27 |
| core clock, top | 13.333 ns | setup +1.064 ns, hold +0.014 ns (sign-off slack with the region's views) | release run, 877fc27 |
| flat timing, both levels | no negative slack | setup +0.189 ns (slow), hold +0.012 ns (fast), both netlists with extracted parasitics | `make flat-timing` in the release run, 877fc27 |
| hits per slot per crossing | at least 8 | 8 (40 hits a crossing at `SLOTS` = 5) | sign-off goals, 877fc27 |
| hit to stub | at most 16 cycles, equal in all regions | 14 cycles, spread 0, on RTL, synthesized and final netlists | sign-off goals; `make check-netlist-latency`, 877fc27 |
| coverage | 90% of lines and branches | top 605 of 605 lines, 230 of 230 branches; region 234 of 234 and 79 of 79 | release run, 877fc27; in CI |
| mutants | 85% of all, 70% of control | top 30 of 30 and 20 of 20; region 30 of 30 and 16 of 20 at the release (19 of 20 with the region's bench) | release run, 877fc27; in CI |
| DRC, LVS, antenna, routing | clean at both levels | clean at both levels | release run, 877fc27 |
| static IR drop | region 1%, top 2% | region 0.006% at 15.6 mW; top 0.043% at 157.7 mW (typical corner, bench workload) | release run, 877fc27 |
| die area | region at most 360,000 um2, top at most 6,600,000 um2 | region 765.44 x 462.40 um, 353,939 um2; top 3,210.80 x 2,045.44 um, 6,567,499 um2 | sign-off goals, 877fc27 |
| region utilization | 50% | 49.8% with taps, 48.2% without (final DEF) | `make check-utilisation`, 877fc27 |
| channels between partitions | at most 30 um | 29.44 um, all three | `make check-utilisation`, 877fc27 |
| die W:H | 1.5 to 1.6 | 1.570 | top floorplan, 877fc27 |
| cells | about 17,000 a region, 82,000 in all | region 14,412 synthesized, 16,829 final; top 8,819 synthesized, 19,428 final (taps, fill and macros aside); 86,744 in all. **Top over plan, pending** | `make cell-growth`, 877fc27 |
| clock skew, insertion | own limits in scripts/clock_limits.tcl | region 0.155 ns skew, 1.83 ns insertion (slow); top 0.322 ns, 5.35 ns; region registers -0.04 to -0.11 ns from the top's mean; SRAM clock pins -0.150 to +0.124 ns from it | `make clock-report`, 877fc27 |
| scan | full scan, four chains a region and four at the top | 20 chains flushed in a netlist simulation | `make check-scan-shift`, 877fc27 |
| reset | no control output unknown after reset | none in a four-state simulation | `make check-reset-x`, 877fc27; in CI |
| bus plan | every bus as planned, positive segment slack | 69 buses pass; routed lengths and segment slack in doc/bus_plan_routed.rst | `make check-bus-plan`, `make bus-plan-table`, 877fc27 |
| sign-off | SIGNOFF PASS at both levels | PASS, PASS, with the release bars | release run, 877fc27 |

The figures of each layout run are in [runs/runs.csv](runs/runs.csv), the sign-off figures in
[runs/signoff.csv](runs/signoff.csv), and the records of the runs that decided something in
[runs/](runs); the last closure is [runs/outline_closure.rst](runs/outline_closure.rst).

## Building

The project needs the installed tools listed in [tools/README.rst](tools/README.rst) (synthesis,
layout, simulation, equivalence), OpenROAD and KLayout for pictures, the GDS merge and the GDS
read-back, ImageMagick's `convert` for the pictures in the documents, Verilator, Yosys, the
sky130A PDK with its SRAM macros, and the `signoff` command, which is the project's sign-off.

| command | what it does |
|---|---|
| `make` | both levels from the RTL to GDS, with their views, and the hand-off views |
| `make signoff` | `make`, then the sign-off command on the region and then the top (one run at a time), then the own checks; fails unless all pass (`SIGNOFF_FLAGS=--release` applies the release bars) |
| `make ci` | the test command, which CI runs: bench, coverage and mutants through sign-off, the bench from random start states, the region's bench, synthesis, region placement with its guards, equivalence of the placed region, early sign-off of both levels, both layouts, the hand-off views with their read-back, sign-off's slack, electrical, clock, structure and crossing checks on the layouts, utilization and channels, flat timing and the bus plan, the budget table, and the tests of the own checks |
| `make synth-region synth-top` | synthesis of both levels |
| `make region`, `make top` | each level to GDS; the region with its timing views, abstract and parasitics; the top through its ECO stage |
| `make handoff` | each level's GDS, LEF, Liberty of each corner, netlist, SPEF of each corner and SDC of each mode in `build/handoff/`, each read back, with a manifest of commit and run |
| `make flat-timing clock-report check-bus-plan check-utilisation check-scan-shift check-netlist-latency check-reset-x` | the own sign-off scripts |
| `make budgets bus-plan-table cell-growth worst-paths` | the generated budget table and routed bus plan, and the reports of the run records |
| `make signoff-excerpts`, `make doc-pictures` | the committed excerpts of the last whole runs, and the pictures in `doc/images` |
| `make bench bench-start bench-region bench-sim bench-selftest` | the bench in Verilator, from random start states, the region's bench, in the simulator, and the self-test |

CI (`.ci/run`, which runs `make ci` from a clean checkout with an empty HOME) took 10 minutes
for its 22 steps on the commit after the release run, with the same final layouts.

`build/` holds every result and is never committed. Layout runs are pinned at 8 threads,
since results differ between thread counts.
