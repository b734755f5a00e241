# Weymouth-SF

Weymouth-SF is the stub finder of a pT-module front-end chip. Four hardened region
partitions take the hits of an inner and an outer sensor layer, pair them in strip, fine
time and time over threshold, and keep four stubs a bunch crossing each. The top merges the
sixteen stubs, sorts them by bend and sends eight on an 80-bit output, and keeps every
region's hits in eight SRAMs for 256 crossings, from which a trigger reads one crossing out.
It is built in sky130hd at 75 MHz. The specification is in [doc/specification.rst](doc/specification.rst),
the ports and registers in [doc/interface.rst](doc/interface.rst), the bus plan in
[doc/bus_plan.rst](doc/bus_plan.rst) and the review table in [doc/design_review.rst](doc/design_review.rst).

![routed top level](doc/images/weymouth_routed.png)

The routed top (`make doc-pictures` from the final layout of run top_route_15): four regions
on the south edge, their SRAM stacks above them, and the concentrator, readout and register
file at north centre. The routed region is in [doc/images/region_routed.png](doc/images/region_routed.png).

## Status

**Signed off: SIGNOFF PASS at both levels**, in the whole run of `make signoff` on commit
e4558a8 (only the specification's freeze text and the two pictures differed in the checkout,
neither read by sign-off): region 27 checks pass, top 30 checks pass, both modes (`func`,
`shift`) at every corner. The own checks of `make signoff` pass on the same layouts. Excerpts
of both runs are in [runs/signoff_region.txt](runs/signoff_region.txt) and
[runs/signoff_weymouth.txt](runs/signoff_weymouth.txt), their figures in
[runs/signoff.csv](runs/signoff.csv). [signoff/pending](signoff/pending) is empty.

RTL freeze is declared, with the die outline, in [doc/specification.rst](doc/specification.rst):
the RTL is that of commit 58844c8, and any later RTL change names its reason (a report, a
review or a failing test) in its commit.

Closed: the specification, the RTL of both levels at full size (`SLOTS` = 5), the testbench
with its reference model, constraints by mode, both levels routed to GDS, whole sign-off of
both levels, flat timing, the own checks, the hand-off views (`make handoff`).

Open, and weaknesses found:
- The placed-region equivalence job in CI runs with eqcheck's control rule off (scan readers),
  so glitches there are judged only at synthesis and by sign-off's `crossings`.
- The SRAM has a typical Liberty view only; every path that touches it is an estimate at the
  slow and fast corners (sign-off notes it), and the SDC gives its cells twice the derate.
- The region's clock slew at the typical corner is 145.6 ps against sign-off's 150 ps limit,
  the nearest any figure comes to its limit.
- Sign-off's `frozen` check is not used: the configuration freezes no database.

| target | limit | measured | run, commit |
|---|---|---|---|
| core clock, region | 13.333 ns at ss_100C_1v60 | setup +0.043 ns, hold +0.030 ns (sign-off slack, all corners, both modes) | whole sign-off, e4558a8 |
| core clock, top | 13.333 ns | setup +0.829 ns, hold +0.097 ns (sign-off slack with the region's views) | whole sign-off, e4558a8 |
| flat timing, both levels | no negative slack | setup +0.178 ns (slow), hold +0.084 ns (fast), both netlists with extracted parasitics | `make flat-timing` in `make signoff`, e4558a8 |
| hits per slot per crossing | at least 8 | 8 (40 hits a crossing at `SLOTS` = 5) | sign-off goals, e4558a8 |
| hit to stub | at most 16 cycles, equal in all regions | 14 cycles, spread 0, on RTL, synthesized and final netlists | sign-off goals; `make check-netlist-latency`, e4558a8 |
| coverage | 90% of lines and branches | top 605 of 605 lines, 230 of 230 branches; region 234 and 79 of 79 | whole sign-off, e4558a8; in CI |
| mutants | 85% of all, 70% of control | top 30 of 30 and 20 of 20; region 30 of 30 and 16 of 20 | whole sign-off, e4558a8; in CI |
| DRC, LVS, antenna, routing | clean at both levels | clean at both levels (the region's tree in the top's GDS is its own GDS) | whole sign-off, e4558a8 |
| static IR drop | region 1%, top 2% | region 0.005% at 15.6 mW; top 0.043% at 157.9 mW (typical corner, bench workload) | whole sign-off, e4558a8 |
| region utilization | 50% | 52.6% with taps, 50.9% without | `make check-utilisation`, e4558a8 |
| channels between partitions | at most 30 um | 30.36 um (one met4 pitch of snapping) | `make check-utilisation`, e4558a8 |
| die W:H | 1.5 to 1.6 | 3,213.56 x 2,015.52 um, 1.594 | top floorplan, e4558a8 |
| cells | about 17,000 a region, 82,000 in all | region 14,412 synthesized, 16,937 final besides taps and fill; top 8,819 synthesized, 18,605 final besides taps, fill and macros; 86,353 in all | sign-off figures; final databases, e4558a8 |
| clock skew, insertion | own limits in scripts/clock_limits.tcl | region 0.140 ns skew, 1.79 ns insertion (slow); top 0.259 ns, 4.47 ns; region registers -0.10 to -0.19 ns from the top's mean; SRAM clock pins -0.124 to +0.105 ns from it | `make clock-report`, e4558a8 |
| scan | full scan, four chains a region and four at the top | 20 chains flushed in a netlist simulation (2,192 cycles) | `make check-scan-shift`, e4558a8 |
| reset | no control output unknown after reset | none in a four-state simulation | `make check-reset-x`, e4558a8; in CI |
| bus plan | every bus as planned, positive segment slack | 69 buses pass | `make check-bus-plan`, e4558a8 |
| sign-off | SIGNOFF PASS at both levels | PASS, PASS | `make signoff`, e4558a8 |

The figures of each layout run are in [runs/runs.csv](runs/runs.csv), with records of the
runs that decided something in [runs/](runs); the last closure is in
[runs/top_closure.rst](runs/top_closure.rst).

## Building

The project needs the installed tools listed in [tools/README.rst](tools/README.rst) (synthesis,
layout, simulation, equivalence), OpenROAD and KLayout for pictures and the GDS merge, ImageMagick's `convert` for the pictures in the documents,
Verilator, Yosys, the sky130A PDK with its SRAM macros, and the `signoff` command, which is
the project's sign-off.

| command | what it does |
|---|---|
| `make` | both levels from the RTL to GDS, with their views, and the hand-off views |
| `make signoff` | `make`, then the sign-off command on the region and then the top (one run at a time), then the own checks; fails unless all pass (28 minutes from a clean checkout at `THREADS=8`, where it passed with the same layouts) |
| `make ci` | the test command, which CI runs: bench, coverage and mutants through sign-off, the bench from random start states, synthesis, region placement with its guards, equivalence of the placed region, early sign-off of both levels, both layouts with sign-off's slack, electrical, clock, structure and crossing checks, and the own checks' tests |
| `make synth-region synth-top` | synthesis of both levels |
| `make region`, `make top` | each level to GDS; the region with its timing views, abstract and parasitics |
| `make handoff` | each level's GDS, LEF, Liberty of each corner, netlist, SPEF of each corner and SDC of each mode in `build/handoff/`, with a manifest |
| `make flat-timing clock-report check-bus-plan check-utilisation check-scan-shift check-netlist-latency check-reset-x` | the own sign-off scripts |
| `make signoff-excerpts`, `make doc-pictures` | the committed excerpts of the last whole runs, and the pictures in `doc/images` |
| `make bench bench-start bench-sim bench-selftest` | the bench in Verilator, from random start states, in the simulator, and its self-test |

`build/` holds every result and is never committed. Layout runs are pinned at 8 threads,
since results differ between thread counts.
