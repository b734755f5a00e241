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

The routed top (`make doc-pictures` from the final layout of run top_spares_4, release 1.3): four
regions on the south edge, their SRAM stacks above them, and the concentrator, readout and
register file at north centre among their 121 spare clusters. The red band down the centre gap carries the buses and the clock trunk.
The routed region is in [doc/images/region_routed.png](doc/images/region_routed.png). The ECO of
release 1.4 changes signal metal only, so the picture stands for the ECO top's cells too.

## Release 1.4

Release 1.4 adds the per-region stub mask `CTRL.stub_mask` (bits 5:2) to the routed 1.3 top as
a metal-only ECO. While bit `r` is set, the stubs of `u_region<r>` count as invalid at the
concentrator's input and take no rank, while every region goes on finding stubs and storing
hits for the L1 readout. The 1.3 RTL, bench, constraints and flow stay as they are: the RTL and
bench changes are the patches in `eco/`, applied to a copy in `build/eco/src`, and the ECO stage
in `flow/eco/` rewires 71 spare cells of 22 top-logic clusters on the routed 1.3 database. No
cell is added, removed, resized or moved. The record, with the study, the six routed attempts
and the spares used and left, is [runs/release_1_4.rst](runs/release_1_4.rst).

Release 1.4 is the design of **a126571**. From a clean checkout of it with an empty build
folder, `make signoff THREADS=8 SIGNOFF_FLAGS=--release` took 72 minutes beside other runs and
gave **SIGNOFF PASS for the region** (29 checks), **the 1.3 top** (31 checks) **and the ECO top**
(32 checks, `frozen` and the record included). The region's and the 1.3 top's final DEFs are
1.3's byte for byte (fbcc24da..., b5399244...), and the ECO top's equals the recorded run's on
844101b (de08dd23...). On the ECO top, `frozen` reads 0 cells added, removed, resized or moved
and 125 nets rerouted, the ECO's own list, and setup is +1.067 ns, hold +0.079 ns, IR drop
0.357% and power 160.4 mW. Every own check passed on both tops but three, which end OPEN on
pending rows: the spare reach check on the placed and the routed 1.3 top (the trigger gate, as
in 1.3) and `check-eco-trunk` (below). `make signoff` therefore reports the run as not signed
off. Excerpts of the three runs are in [runs/signoff_region.txt](runs/signoff_region.txt),
[runs/signoff_weymouth.txt](runs/signoff_weymouth.txt) and
[runs/signoff_weymouth_eco.txt](runs/signoff_weymouth_eco.txt). The commits after a126571 add
`check-eco-netlist-runs` (which passes on the same netlists) and change documents, excerpts and
the CI figures, not the layouts.

Closed: the function with its tests (the twelve 1.3 runs and `+test=stub_mask` pass on the
patched RTL, coverage 610 of 610 lines and 230 of 230 branches, drawn mutants 30 of 30 and
20 of 20, the patch's own 29 mutants all caught by `make check-eco-mutants`, now in CI); the
ECO machinery of 1.2 brought back and adapted; the study before routing (every changed net
within 0.44 ns at 1.5 times the unit wire, worst 0.438 ns, with the select trees and one
read-back reworked in it); the ECO in spares alone, `frozen` with 0 cells added, removed,
resized or moved and `nets_rerouted` equal to the ECO's own 125 nets, no diode; every ECO net
within 0.5 ns on its extracted wires (worst 0.350 ns); the region's and the 1.3 top's final
DEFs those of 1.3; the ECO top's own checks (scan shift through all 20 chains, reset-X,
netlist latency, 69 buses, flat timing +0.093 / +0.086 ns, utilisation, clocks); hand-off
views from the ECO top; the spares left reported per cluster; and review rows P1 to P6 in
[doc/design_review.rst](doc/design_review.rst).

Open, and weaknesses found:
- The clock trunk reaches `u_region1/clk_core` 1 ps later at the slow and the fast corner and
  `u_region2/clk_core` 1 ps later at the slow one, against unchanged to the picosecond. The
  trunk's wiring is held; ECO wires crossing its met4 run add 0.24 fF. Three attempts are in
  the record; the item is pending (`eco-trunk`) and `make check-eco-trunk` ends OPEN on it,
  which CI takes and `make signoff` does not count as passed.
- Sign-off holds a design file to twelve runs, so `+test=stub_mask` is an extra bench of the
  ECO configuration, not the thirteenth run of `design_eco.json`. Sign-off's `bench` and
  `gatesim`, and the release bars, judge the twelve; `make bench-eco`, the mutant check and
  `make check-eco-netlist-runs` (both netlists of the ECO top, one start state) run the
  thirteenth.
- The study is calibrated on this ECO's own routes: its first, lumped form read long nets 1.5
  to 2 times slower than they routed.
- After the change the farthest top-logic cell from a cluster with a free flip-flop and
  `buf_4` is 136.9 um away (48.1 um before), at the register file's corner.
- The trigger gate's tap drive, the region's spare reach and flat setup stay pending, since a
  metal-only release cannot change base cells.

## Release 1.3

Release 1.3 is a new base-layer revision of the top. The trigger mask `CTRL.l1_mask` of release
1.2 is in the RTL and the bench now, with the same function, and `+test=mask` is the twelfth
bench run. The top logic gets 121 spare clusters planned for reach, the nets that an ECO would
tap get drivers sized for a branch, and the top is laid out again with the 1.1 flow. The region
is not rebuilt. The ECO machinery of 1.2 (patches, ECO stage, its configuration) left the
repository; f30c5f3 keeps it for the next ECO. The record is
[runs/release_1_3.rst](runs/release_1_3.rst).

Release 1.3 is the design of **111d60f**. From a clean checkout of it with an empty build folder,
`make signoff THREADS=8 SIGNOFF_FLAGS=--release` took 28 minutes beside a CI run and gave
**SIGNOFF PASS for the region** (29 checks) **and the top** (31 checks, the record included).
The region's final DEF is 1.1's byte for byte, and both final DEFs equal those of the recorded
run on 2402539. Every own check passed but the spare reach check, which ends OPEN on the one
pending tap driver below on the placed and the routed top, so `make signoff` reports the run
as not signed off. Top setup is +1.067 ns and hold +0.079 ns at sign-off, flat timing +0.093
/ +0.086 ns, IR drop 0.357% and power 160.4 mW. Excerpts of both runs are in
[runs/signoff_region.txt](runs/signoff_region.txt) and
[runs/signoff_weymouth.txt](runs/signoff_weymouth.txt) (as of 111d60f). The commits after 111d60f
up to release 1.4's work changed documents and excerpts only.

Closed: the mask in `rtl/` and `tb/` (lock 3 of 3, twelve bench runs, coverage 608 of 608 lines
and 230 of 230 branches, drawn mutants 30 of 30 and 20 of 20, the mask's own ten mutants all
caught by `make check-mask-mutants`, now in CI); spare clusters in the top logic with every
top-logic cell within 48.1 um of a cluster centre and every cluster cell within 9.8 um of its
own on the placed and the routed top; `buf_4` and `inv_2` driving 35 fF and three inputs in
0.233 and 0.374 ns; 212 of 213 tap drivers taking the 35 fF branch (204 resized at placement
for 583 um2, 5 in the ECO stage, and the top synthesized without the 32 weak inverting
functions of [flow/top/weak_cells.txt](flow/top/weak_cells.txt)); the spare reach check in CI
and in `make signoff`; 14,200 cells placed, which also meets the 15,400 aim of 1.1; the head
without ECO scripts; and review rows S1 to S4 of the Release 1.3 plan review in
[doc/design_review.rst](doc/design_review.rst).

Open, and weaknesses found:
- The trigger gate `_01761_` (`and3b_4`, the largest `and3b`, seven loads over 150 um) reaches
  0.579 ns with the 35 fF branch on the routed top, against 0.5 ns. Sizing alone left 43 tap
  drivers short, sizing their own drivers gained nothing, and the weak-cell list left this
  one. It is in [signoff/pending](signoff/pending), and the spare reach check ends OPEN on it:
  CI takes that, `make signoff` does not count it as passed.
- The region's nine spare clusters stand 149 to 154 um apart with size-1 cells, as in 1.1. The
  region is not rebuilt, so their reach is open (pending row `region-spares`).
- Flat setup stays at +0.093 ns on the region's own path (pending since 1.1).
- `mux2i`, `xor2` and `xnor2` fall short of the branch too but stay in the top's library,
  since without `mux2i` the read stations took about 950 more repair buffers and global
  routing overflowed (run top_spares_2). No tap net is driven by one of them in this netlist.
- The reach check judges distances, drive and lumped branch loads, not routes. The metal-only
  ECO that proves the spares is the next release's and was not run.
- The plan spoke of about 60 clusters. Rows within 50 um and a lattice that reaches past the
  guide on every side take 121 for a guide that came out 446 um high.
- The bench leaves triggers inside the window of a mask-changing write unchecked, which the
  window rule allows either way.

## Rebuilding older releases

The testbench lock now holds the bench and model of release 1.2, which the older commits do
not carry. Each older release is therefore rebuilt from its own commit in a folder of its own
that has no lock beside it, where sign-off reports `lock` as not applicable (seen on a
checkout of f30c5f3, where sign-off found no lock beside the folder and compared nothing). Each release
record shows the lock passing at its time.

| release | commit | command, in a clean checkout with an empty build folder | record |
|---|---|---|---|
| 1.0 | 877fc27 | `make signoff SIGNOFF_FLAGS=--release` | [runs/release_1_0.rst](runs/release_1_0.rst) |
| 1.1 | 5bb26fa | `make signoff SIGNOFF_FLAGS=--release` | [runs/release_1_1.rst](runs/release_1_1.rst) |
| 1.2 | f30c5f3 | `make signoff SIGNOFF_FLAGS=--release` (the ECO top fails `frozen` on `base_layers`, as recorded) | [runs/release_1_2.rst](runs/release_1_2.rst) |
| 1.3 | 111d60f | `make signoff SIGNOFF_FLAGS=--release` (the spare reach check ends OPEN, as recorded) | [runs/release_1_3.rst](runs/release_1_3.rst) |
| 1.4 | a126571 | `make signoff SIGNOFF_FLAGS=--release` at the head's folder, next to the lock | [runs/release_1_4.rst](runs/release_1_4.rst) |

## Release 1.2

Release 1.2 adds one register field, `CTRL.l1_mask`, which holds off L1 triggers while the
run control rewrites `L1_LATENCY` or clears the counters, without stopping stub finding. It is
made as an ECO on the routed 1.1 top: the 1.1 RTL, bench, constraints and flow stay as they
are, the RTL and bench changes are patches in `eco/`, and the ECO stage in `flow/eco/`
rewires the top's database (both in f30c5f3; release 1.3 took them out). The spares could not carry the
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
[runs/signoff_weymouth_eco.txt](runs/signoff_weymouth_eco.txt), from the release run below (the
first two now hold release 1.3's excerpts, and f30c5f3 keeps 1.2's).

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

Release 1.3 puts the mask into the RTL, so these items of the ECO top no longer apply at the
head.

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
[runs/signoff_weymouth.txt](runs/signoff_weymouth.txt) as of 5bb26fa. The commits after 5bb26fa change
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

## Release 1.0

Release 1.0 is the design of commit 877fc27, signed off at both levels from a clean checkout
with `make signoff SIGNOFF_FLAGS=--release` in 27 minutes. Its record is
[runs/release_1_0.rst](runs/release_1_0.rst), and the closure of its outline is in
[runs/outline_closure.rst](runs/outline_closure.rst).

## Targets of release 1.4

Figures of the recorded run on 844101b and the release run on a126571 (sign-off and own checks, equal in both) and of run eco_stub_5 (layout).

| target | 1.3 top | ECO top | run |
|---|---|---|---|
| sign-off | PASS (region, top) | PASS for the region, the 1.3 top and the ECO top under the release bars, from a clean checkout | release run |
| base layers | routed 1.3 top | `frozen` passes: `cells_added`, `cells_removed`, `cells_resized`, `cells_moved` all 0; met5 and via4 unchanged | sign-off `frozen` |
| wiring | routed 1.3 top | `nets_rerouted` 125, the ECO's own 125 nets; no diode | sign-off `frozen`, `antenna`; `make check-eco-nets` |
| region and 1.3 top | signed off | final DEFs identical to 1.3's (fbcc24da..., b5399244...) | recorded and release runs |
| setup, slow, top sign-off | +1.067 ns | +1.067 ns (at least +1.0) | sign-off `slack` |
| hold, fast, top sign-off and flat | +0.079 / +0.086 ns | +0.079 / +0.086 ns (at least +0.030) | sign-off, `make eco-checks` |
| flat setup, slow | +0.093 ns | +0.093 ns (no worse) | `make eco-checks` |
| trunk to each region pin | 1.549, 1.528, 1.533, 1.554 ns slow; 0.619, 0.608, 0.610, 0.621 ns fast | **missed by 1 ps at three arrivals**: 1.549, 1.529, 1.534, 1.554 ns slow; 0.619, 0.609, 0.610, 0.621 ns fast. **Pending** | `make check-eco-trunk` |
| nets tapped or made by the ECO | -- | all 125 within 0.5 ns at the slow corner on extracted wires, worst 0.350 ns (study 0.438 ns against 0.44) | `build/eco/reports/nets.rpt`, sign-off `electrical` |
| function | twelve runs | twelve runs of `design_eco.json` on the patched RTL and both netlists, `+test=stub_mask` as an extra bench on the patched RTL and both netlists; coverage 610/610 lines, 230/230 branches; the patch's 29 mutants all caught | sign-off, `make check-eco-mutants`, `make bench-eco`; in CI |
| scan | 20 chains | unchanged in length and order; scan shift passes on the ECO top | `make eco-checks` |
| every other target of 1.3 | met | met: IR 0.357%, power 160.4 mW, reset-X, netlist latency 14 cycles with spread 0, 69 buses, utilisation, clocks | sign-off, `make eco-checks` |
| spares left | 1,606 | 1,535; 104 clusters with a free flip-flop and `buf_4`, the farthest top-logic cell 136.9 um from one | `build/eco/reports/spares.rpt` |

## Targets of release 1.3

| target | 1.1 top | 1.3 top | run |
|---|---|---|---|
| sign-off | PASS (region, top) | PASS for the region and the top under the release bars, from a clean checkout | release run |
| region | signed off | not rebuilt: final DEF identical to 1.1's (fbcc24da1fb7...), sign-off PASS | recorded and release runs |
| setup, slow, top sign-off | +1.068 ns | +1.067 ns (at least +1.0) | sign-off `slack` |
| hold, fast, top sign-off and flat | +0.083 / +0.097 ns | +0.079 / +0.086 ns (at least +0.030) | sign-off, `make flat-timing` |
| flat setup, slow | +0.093 ns | +0.093 ns (no worse) | `make flat-timing` |
| trunk to each region pin, slow | 1.586, 1.564, 1.569, 1.591 ns | 1.549, 1.528, 1.533, 1.554 ns (within 50 ps; 37 ps at most) | `make clock-top`, run top_spares_4 |
| cells placed (spares, taps, fill aside) | 15,480 | 14,200 (at most 15,480 plus the mask's cells; the 15,400 aim met too) | `make cell-growth`, run top_spares_4 |
| top spares | 187 in 17 clusters, 120 to 330 um from the top logic | 1,606 in 135 clusters, 121 in the top logic; every top-logic cell within 48.1 um of a centre | `make check-spare-reach`, `check-spare-reach-routed` |
| spare drive | size-1 cells | `buf_4` 0.233 ns, `inv_2` 0.374 ns into 35 fF and three inputs | `make check-spare-drive` |
| tap drivers | read select `and3_1` short at 15.6 fF | 212 of 213 take 35 fF within 0.5 ns; the trigger gate 0.579 ns, **pending** | spare reach check |
| function | locked 1.1 bench | locked 1.2 bench, twelve runs on RTL and netlists; coverage 608/608 lines, 230/230 branches; mask mutants 10 of 10 | sign-off, `make check-mask-mutants`; in CI |
| every other target of 1.1 | met | met: IR 0.357%, power 160.4 mW, 20 scan chains flushed with the spare flip-flops, reset-X, netlist latency 14 cycles with spread 0, 69 buses, utilisation and channels | sign-off, own checks |

## Targets of release 1.2

These are the figures of f30c5f3, whose ECO targets left the head in release 1.3.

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

| target | limit | measured (Release 1.4, the ECO top) | run |
|---|---|---|---|
| core clock, region | 13.333 ns at ss_100C_1v60 | setup +0.070 ns, hold +0.037 ns (1.0: +0.067, +0.023) | sign-off |
| core clock, top | 13.333 ns | setup +1.067 ns, hold +0.079 ns (1.1: +1.068, +0.083) | sign-off, with the region's views |
| flat timing, both levels | no negative slack, hold at least +0.030 ns, setup no worse than 1.0 | setup +0.093 ns (1.0: +0.189), hold +0.086 ns. **Setup below 1.0, pending** | `make flat-timing` |
| top cells as placed | at most 15,400 (spares, taps, fill, macros aside) | 14,200 (1.1: 15,480, 1.0: 19,428) | `make cell-growth` |
| clock trunk to the region pins | about 1.5 ns slow, within 50 ps run to run | 1.529 to 1.554 ns slow, 0.609 to 0.621 ns fast (1.3: 1.528 to 1.554, 0.608 to 0.621; 1.1: 1.564 to 1.591, 0.621 to 0.633) | `make eco-top` clock reports, `runs/runs.csv` |
| top registers against the mean | within 300 ps on port paths | worst 0.183 ns (slow); region registers 0.09 to 0.12 ns ahead of the top's mean | sign-off `clocks`, `make clock-report` |
| static IR drop | region 1%, top 2% fed at the strap ends | region 0.006%; top 0.357% (1.1 fed at one end only: 1.27%, a study) | sign-off `ir`, `runs/ir_feed_study.rst` |
| hits per slot per crossing | at least 8 | 8 (40 hits a crossing at `SLOTS` = 5) | sign-off goals |
| hit to stub | at most 16 cycles, equal in all regions | 14 cycles, spread 0 | sign-off goals; `make check-netlist-latency` |
| coverage | 90% of lines and branches | ECO top 610 of 610 lines, 230 of 230 branches (1.3 top 608 and 230); region 234 of 234 and 79 of 79 | sign-off; in CI |
| mutants | 85% of all, 70% of control | top 30 of 30 and 20 of 20; region 30 of 30 and 19 of 20 (16 of 20 by the top's bench alone at a release) | sign-off; in CI |
| DRC, LVS, antenna, routing | clean at both levels | clean at both levels | sign-off |
| die area | region at most 360,000 um2, top at most 6,600,000 um2 | region 353,939 um2; top 6,567,499 um2 (unchanged) | sign-off goals |
| region utilization | 50% | 50.3% with taps, 48.7% without, with 99 spare cells | `make check-utilisation` |
| channels between partitions | at most 30 um | 29.44 um | `make check-utilisation` |
| spare cells | clusters at both levels | 9 clusters (99 cells) a region; at the top 121 clusters in the top logic and 14 at the stations (1,606 cells, 71 used by the stub mask), in the scan chains | `make cell-growth`, spare reach check, `doc/integration.rst` |
| scan | full scan | 20 chains flushed, spare flip-flops included | `make check-scan-shift` |
| reset | no control output unknown after reset | none | `make check-reset-x`; in CI |
| bus plan | every bus as planned, positive segment slack | 69 buses pass, with their planned repeaters | `make check-bus-plan`, `doc/bus_plan_routed.rst` |
| sign-off | SIGNOFF PASS at both levels | PASS for the region, the 1.3 top and the ECO top, with the release bars | release run |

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
| `make signoff` | `make`, then the sign-off command on the region, the 1.3 top and the ECO top (one run at a time), then the own checks on both tops; fails unless all three are SIGNOFF PASS and every own check passes (an own check that ends OPEN does not pass; `SIGNOFF_FLAGS=--release` applies the release bars) |
| `make ci` | the test command, which CI runs: lock, design, bench, coverage and mutants through sign-off for the 1.3 top and the ECO top, the trigger mask's and the stub mask's own mutants, the bench from random start states, the region's bench, synthesis, region placement with its guards, equivalence of the placed region, early sign-off of both levels, both layouts and the ECO top, the hand-off views with their read-back, sign-off's slack, electrical, clock, structure and crossing checks on the layouts, `frozen` on the ECO top with the ECO's net and trunk checks, utilization and channels, the spare reach check on the placed top with its tests, flat timing and the bus plan, the strap-end feed list, the budget table, and the tests of the own checks |
| `make synth-region synth-top` | synthesis of both levels |
| `make eco-src synth-eco eco-study eco-top eco-checks` | the patched copy, its reference synthesis, the study on the routed 1.3 top, the ECO top to GDS with its clock reports, and the own checks on it |
| `make check-eco-mutants check-eco-nets check-eco-trunk check-eco-netlist-runs bench-eco bench-eco-sim` | the patch's mutants, `nets_rerouted` against the ECO's list, the trunk against the 1.3 top, the stub mask's run on the ECO top's netlists (inside `eco-checks`), and the thirteen runs on the patched copy in Verilator and the simulator |
| `make region`, `make top` | each level to GDS; the region with its timing views, abstract and parasitics; the top through its ECO stage |
| `make handoff` | the region's and the ECO top's GDS, LEF, Liberty of each corner, netlist, SPEF of each corner and SDC of each mode in `build/handoff/`, each read back, with a manifest of commit and run |
| `make flat-timing clock-report check-bus-plan check-utilisation check-scan-shift check-netlist-latency check-reset-x check-mask-mutants check-spare-reach check-spare-reach-routed` | the own sign-off scripts |
| `make check-spare-drive check-spare-reach-tests weak-cells` | the spare output stage's drive, the weak-cell list against the Liberty and the region's clusters; the reach check's tests; the weak-cell list written again |
| `make budgets bus-plan-table cell-growth worst-paths` | the generated budget table and routed bus plan, and the reports of the run records |
| `make strap-ends check-strap-ends ir-feed-study` | the top's IR feed points at both ends of every met5 strap, from the final layout, their check against the committed list, and the study fed at one end |
| `make slew-gap slew-gap-groute run-row RUN=name` | estimated against extracted slew, which sets repair's slew margins, and the `runs/runs.csv` row of the last top run |
| `make signoff-excerpts`, `make doc-pictures` | the committed excerpts of the last whole runs, and the pictures in `doc/images` |
| `make bench bench-start bench-region bench-sim bench-selftest` | the bench in Verilator, from random start states, the region's bench, in the simulator, and the self-test |

CI (`.ci/run`, which runs `make ci` from a clean checkout with an empty HOME) took 38 minutes
for its 32 steps on commit 659d7ab, beside two sign-off runs; the stub mask's mutants take 15
of them.

`build/` holds every result and is never committed. Layout runs are pinned at 8 threads,
since results differ between thread counts.
