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

The routed top (run top_route_11): four regions on the south edge, their SRAM stacks above
them, and the concentrator, readout and register file at north centre.

## Status

Not signed off. Closed: the specification, the RTL of both levels at full size
(`SLOTS` = 5), the testbench with its reference model, constraints by mode, both levels
through placement with CI guards, both levels routed to GDS. Open: the region's whole
sign-off still fails gatesim (the bench judged outputs before reset) and has no recorded
run; the top has had no whole sign-off run, only slack and electrical; the top's layout
must be rerun on the rebalanced region views (its global route was 1 track over after the
change); RTL freeze has not been declared. The open items stand in
[signoff/pending](signoff/pending).

| target | limit | measured | run, commit |
|---|---|---|---|
| core clock, region | 13.333 ns at ss_100C_1v60 | setup +0.043 ns, hold +0.021 ns (sign-off slack, all corners, both modes) | region route after rebalance, f8dfb03 |
| core clock, top | 13.333 ns | setup +0.306 ns, hold +0.082 ns; the region view's minimum period then missed by 0.053 ns | top_route_11, 26ebf48 plus layout scripts of b168e34 |
| flat timing, both levels | no negative slack | setup +0.022 ns (slow), hold +0.047 ns (fast) | `make flat-timing` on top_route_11 and the first routed region, a75e667 |
| hits per slot per crossing | at least 8 | 8 (40 hits a crossing at `SLOTS` = 5) | bench workload on RTL, 26ebf48 |
| hit to stub | at most 16 cycles, equal in all regions | 14 cycles, spread 0, on RTL and on the synthesized and routed netlists | bench workload; `make check-netlist-latency`, a75e667 |
| bench, coverage, mutants | bench passes, 90% lines and branches, 26 of 30 and 14 of 20 mutants | 11 runs pass, coverage passed, 50 of 50 drawn mutants caught | `signoff --only lock,design,bench,coverage,mutants`, 26ebf48 |
| region DRC, LVS, antenna, routing | clean | clean | region whole sign-off, 48f63c8 |
| static IR drop, region | 1% | 0.005% at 15.7 mW | region whole sign-off, 48f63c8 |
| static IR drop, top | 2% | not run | |
| region utilization | 50% | 52.4% with taps, 50.7% without | region whole sign-off; `make check-utilisation` |
| channels between partitions | at most 30 um | 30.36 um (one met4 pitch of snapping) | `make check-utilisation`, a75e667 |
| die W:H | 1.5 to 1.6 | 3,214 x 2,010 um, 1.599 | top_route_11 |
| cells | about 17,000 a region, 82,000 in all | region 14,272 synthesized, 16,824 placed; top 8,803 synthesized, 19,964 after routing (about 5,000 of them a `scan_en` tree that a flow-only constraint fix removes, not yet rerun) | region whole sign-off; top_route_11 |
| clock skew, insertion | own limits in scripts/clock_limits.tcl | region 0.23 ns skew, 2.16 ns insertion; top 0.28 ns, 5.48 ns; region registers within 0.16 ns of the top's mean | `make clock-report`, a75e667 |
| scan | full scan, four chains a region and four at the top | 20 chains flushed in a netlist simulation | `make check-scan-shift`, a75e667 |
| bus plan | every bus as planned, positive segment slack | 69 buses pass | `make check-bus-plan` on top_route_11 |
| sign-off | SIGNOFF PASS at both levels | region: FAIL on gatesim, slack (since mended), structure (since listed) and record; top: not run whole | build/signoff reports, not committed |

The figures of each layout run are in [runs/runs.csv](runs/runs.csv), with records of the
runs that decided something in [runs/](runs).

## Building

The project needs the installed tools listed in [tools/README.rst](tools/README.rst) (synthesis,
layout, simulation, equivalence), OpenROAD and KLayout for pictures and the GDS merge,
Verilator, Yosys, the sky130A PDK with its SRAM macros, and the `signoff` command, which is
the project's sign-off.

| command | what it does |
|---|---|
| `make ci` | the test command, which CI runs: bench, coverage and mutants through sign-off at both levels, synthesis, region placement with its guards, equivalence of the placed region, early sign-off of both levels and the own checks |
| `make synth-region synth-top` | synthesis of both levels |
| `make region` | the region to GDS, with its timing views, abstract and parasitics |
| `make top` | the top to GDS |
| `make flat-timing clock-report check-bus-plan check-utilisation check-scan-shift check-netlist-latency` | the own sign-off scripts |
| `signoff run signoff/region.toml`, then `signoff/weymouth.toml` | the whole sign-off of each level |

`build/` holds every result and is never committed. Layout runs are pinned at 8 threads,
since results differ between thread counts.
