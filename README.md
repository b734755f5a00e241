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
[doc/design_review.rst](doc/design_review.rst) and the notes of releases 1.0 to 1.9 in
[doc/release_notes.rst](doc/release_notes.rst).

![routed top level](doc/images/weymouth_routed.png)

The routed top (`make doc-pictures` from the final layout of run top_20_3, release 1.10): four
regions on the south edge, their SRAM stacks above them, and the concentrator, readout and
register file at north centre among their spare clusters. The red band down the centre gap
carries the buses and the clock trunk. The routed region (run region_18_21) is in
[doc/images/region_routed.png](doc/images/region_routed.png), and its planned clock tree in
[doc/images/region_clock_tree.png](doc/images/region_clock_tree.png).

## Release 1.10

Release 1.10 mends one fault of the top's RTL: a core reset in the clk_reg cycle after the
edge that launches `reg_ack` clears it before the host's next edge, and the register port
kept that acknowledge, so a pending write was lost and a pending read returned its data from
before the reset. As the core reset reaches the port (`link_up` falls), an acknowledge taken
at that edge or at either of the two before it is now dropped and the access is carried out
after the reset. The bench's host now sees `reg_ack` at the rising edges of `clk_reg`, and
`+test=resets` puts a core reset in that cycle in a write and a read of each writable
register. The interface's fast-command sentence on triggers after a core reset now agrees
with the specification. The region's RTL, layout and views are release 1.8's; the top is laid
out again by the 1.9 flow, whose placement now rebuilds a tap driver of `xnor2` or `xor2` that
falls short of the spare branch as the buffered cell of its function. The record is
[runs/release_1_10.rst](runs/release_1_10.rst).

The recorded run on cd81794 (layouts of 20a01f3, runs region_18_21 and top_20_3) gave SIGNOFF
PASS for the region (28 checks) and the top (30) and renewed `runs/signoff.csv` (d5c5cd7). Of
its 32 own checks, 30 passed and `check-region-insertion` and `check-spare-reach-routed` ended
OPEN on their pending rows, so `make signoff` fails.

Release 1.10 is commit e2a3f2f. From a clean checkout of it with an empty build folder,
`make signoff THREADS=8 SIGNOFF_FLAGS=--release` took 41 minutes, beside CI, and gave SIGNOFF
PASS for the region (29 checks) and the top (31) with the recorded run's final DEFs; its own
checks ended as the recorded run's, 30 of 32 passing and the same two OPEN. Commits after
e2a3f2f change the README, the record and the excerpts only. No ECO or metal-change script was
written for this release or made obsolete by it, since the top is laid out again by the flow;
the ECO machinery of releases 1.2 and 1.4 runs at f30c5f3 and a126571 (table below).

Open (each with its row in `signoff/pending` where a check judges it):

- The region views' insertion is 215 ps over release 1.5's at the slow corner on the max
  path and 116 ps on the min path (`region-insertion`, so `make check-region-insertion` ends
  OPEN and `make signoff` exits non-zero): the planned tree needs six stages to reach its
  leaves, and four planned trees were laid out before 1.8's. The region is 1.8's.
- The region's sign-off setup is +0.028 ns against +0.070 ns on the `nbr_*_in` registers
  (`region-slack`; hold +0.036 ns meets +0.030 ns): the windows between setup and hold there
  are 0.07 to 0.13 ns, and one hold buffer moves hold by about 0.045 ns.
- The top's register-file tap list holds 181 nets against the floor of 187 (`spare-tap-list`,
  so the routed spare reach check ends OPEN): the write decode of 1.9's RTL has fewer gates,
  and every tap driver takes the branch (worst 0.442 ns of 400).
- Side a's capture clocks sit 19 ps after the registers' mean at the fast corner, 4 ps over
  the 15 ps mark (noted by the region clock report, judged in the record).
- Sign-off's region control mutant 95 (`u_input.phase` never reset) survives both benches;
  review row M4 gives why it changes no port of the region.
- Removing only the all-regions step of the stub-mask test is caught by no run
  (`tb/README.rst`); the best-match search was not reworked.
- A core reset that falls within a flip-flop's resolution time of the host's first edge after
  `reg_ack` is launched may count either way: the access is then acknowledged after the reset
  with its data from before it, or carried out again. After a register-port reset that came
  while `clk_core` was stopped, an access started before `clk_core` runs again may be performed
  twice. The interface says neither (found by reasoning, not simulated;
  `runs/release_1_10.rst`).
- The bench's self-test (`make bench-selftest`, outside CI and `make signoff`) fails
  `+test=resets` on its clean stand-in, as on 70b7af7 (`tb/README.rst`).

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
| 1.7 | 260c42f | `make signoff SIGNOFF_FLAGS=--release` (`clock-report` fails, `check-trunk` and `check-region-insertion` end OPEN, as recorded). A checkout of 260c42f passes `lock` at both levels beside the current lock | [runs/release_1_7.rst](runs/release_1_7.rst) |
| 1.8 | 19e211e | `make signoff SIGNOFF_FLAGS=--release` (`check-region-insertion` ends OPEN, as recorded). A checkout of 19e211e passes `lock` at both levels beside the current lock | [runs/release_1_8.rst](runs/release_1_8.rst) |
| 1.9 | 34e4722 | `make signoff SIGNOFF_FLAGS=--release` (`check-region-insertion` and `check-spare-reach-routed` end OPEN, as recorded). A checkout of 34e4722 passes `lock` at both levels beside the current lock | [runs/release_1_9.rst](runs/release_1_9.rst) |

## Targets

The figures are release 1.10's, from its recorded run on cd81794 (layouts region_18_21 and
top_20_3), with release 1.9's beside them. Where a figure misses its target, the miss is in
bold.

| target | limit | release 1.9 | release 1.10 | run |
|---|---|---|---|---|
| sign-off | SIGNOFF PASS at both levels, release bars | PASS 29 / 31 | PASS 29 / 31 (release run on e2a3f2f) | sign-off |
| own checks | every one passes, none OPEN | 30 of 32 pass; `check-region-insertion` and `check-spare-reach-routed` OPEN | 30 of 32 pass; **`check-region-insertion` and `check-spare-reach-routed` OPEN** | `make signoff` |
| register handshake over a core reset | an access pending at the host's edge is carried out after the reset, an acknowledged one is not repeated | a reset in the clk_reg cycle after `reg_ack`'s launch lost the access | twelve resets in that cycle in `+test=resets` (six writes, six reads) pass; 11f481d, the bench on 1.9's RTL, fails them | bench |
| reset crossings | no register takes data or an enable from one that the other domain's reset clears | none (1,390 registers) | none (1,391 registers) | `make check-reset-crossings` |
| crossing labels | a BC0 in either cycle labels the whole crossing, in headers and `CROSSING` | label 0 required and met in `+test=commands` | as 1.9 | bench |
| core clock, region | setup at least +0.070 ns, hold at least +0.030 ns | **+0.028** / +0.036 ns | **+0.028** / +0.036 ns (the region is 1.8's). **Setup under, pending `region-slack`** | sign-off |
| core clock, top | setup at least +1.0 ns, hold at least +0.030 ns | +1.168 / +0.106 ns | +1.153 / +0.079 ns | sign-off, with the region's views |
| flat timing, both levels | setup at least +0.189 ns (slow), hold at least +0.030 ns (fast) | +0.624 / +0.054 ns | +0.624 / +0.075 ns | `make flat-timing` |
| region insertion, min and max path | within 20 ps of 1.5's at each corner and slew | as 1.8, max slow **+207 to +215** ps | as 1.8 (the same views). **Over, pending `region-insertion`** | `make check-region-insertion` |
| region clock pin load | 0.045 to 0.065 pF | 0.052 pF slow, 0.049 pF fast | 0.052 pF slow, 0.049 pF fast | region clock report |
| `nbr_*_in` capture clocks | each side within 20 ps, mean within 15 ps of the registers' mean, slow and fast | as 1.8: mean **+19** and +14 ps (fast) | as 1.8 | region clock report |
| trunk to the region pins | within 50 ps of 1.3's layout on sign-off's extraction | +11 to +24 ps | +18 to +27 ps | `make check-trunk` |
| top register skew | at most 0.40 ns at each corner, every clock limit met | 0.277 / 0.183 ns (slow, fast), every limit met | 0.277 / 0.131 ns (slow, fast), every limit met | `make clock-report` |
| region outline and pins | 1.1's, by the LEF comparison | 1.1's | 1.1's | `make check-lef-outline` |
| region utilization | 50% within one point | 50.8% with taps (49.1% without) | as 1.9 | `make check-utilisation` |
| region taps, reach, duplicate guard | as in 1.7 | as 1.8 | as 1.8 | region reach check |
| top cells as placed | at most the cell bar (1.3's 14,200 plus the stub mask's and second stages' cells) | 14,162 (bar 14,223) | 13,882 (bar 14,220) | `make cell-growth` |
| top spare reach and taps | as in 1.7; tap list at least 1.3's plus the stub mask's | 48.1 um, 398 of 398 (0.486 ns); **register-file tap list 174 against 190** | 48.1 um, 400 of 400 (0.442 ns); **register-file tap list 181 against 187, pending `spare-tap-list`** | `make check-spare-reach-routed` |
| function | twelve runs on the RTL and in `gatesim` on both netlists; coverage at least 90%; mutants caught | twelve runs pass at both levels; coverage 100%; region 100% and 95%, top 100% and 100%; mask mutants 44 of 44; region check 56 of 56 | twelve runs pass at both levels; coverage 100% of lines and branches; sign-off's mutants: region 100% and 95% (survivor 95, review row M4), top 100% and 100%; mask mutants 44 of 44; region check 56 of 56 | sign-off; `make check-mask-mutants check-region-mutants` |
| bench files | changed by added tests and checks only | 32 lines added to the top bench against 1.8, none changed | 74 lines added to the top bench against 1.9, none changed | `make check-bench-additions` |
| hit to stub, scan | 14 cycles, spread 0; every chain flushed | 14, 0; 20 chains (2,302 cycles) | 14, 0; 20 chains (2,302 cycles) | `make check-netlist-latency check-scan-shift` |
| static IR drop, power | against 1.9 | region 0.007%, 17.08 mW; top 0.374%, 165.1 mW | region 0.007%, 17.00 mW; top 0.372%, 164.5 mW | sign-off `ir`, `power` |
| CI | within 20 minutes, each step within its budget | 7.2 min, 21 steps | 10.8 min, 21 steps, each within its budget (e2a3f2f, beside the release run; 10.3 min on cd81794) | `.ci/run` |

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
| `make ci` | the test command, which CI runs with a time budget for each step: lock, design, bench, coverage and mutants through sign-off for the top, the mask mutants, lock, design and bench for the region with the mutants of its changed lines, the bench from random start states, the region's bench and its self-test, synthesis, region placement with its guards, equivalence of the placed region, early sign-off of both levels, the region's floorplan, LEF outline and reach checks on the placed region with their tests, the region's lint, the tests of the own checks, the budget table, reset-X and the reset crossings with their tests |
| `make synth-region synth-top` | synthesis of both levels |
| `make region`, `make top` | each level to GDS; the region with its timing views, abstract and parasitics |
| `make handoff` | the region's and the top's GDS, LEF, Liberty of each corner, netlist, SPEF of each corner and SDC of each mode in `build/handoff/`, each read back, with a manifest of commit and run |
| `make flat-timing clock-report check-trunk check-bus-plan check-region-lint check-utilisation check-scan-shift check-netlist-latency check-reset-x check-reset-crossings check-mask-mutants check-region-mutants check-lef-outline check-region-insertion check-region-reach check-region-reach-routed check-spare-reach check-spare-reach-routed cell-growth check-strap-ends` | the own sign-off scripts (with their `-tests` targets where they have them), which `make signoff` runs after the routed layouts and their sign-off |
| `make check-spare-drive check-spare-reach-tests weak-cells` | the spare output stage's drive, the weak-cell list against the Liberty and the region's clusters; the reach check's tests; the weak-cell list written again |
| `make budgets bus-plan-table cell-growth worst-paths` | the generated budget table and routed bus plan, and the reports of the run records |
| `make strap-ends check-strap-ends ir-feed-study` | the top's IR feed points at both ends of every met5 strap, from the final layout, their check against the committed list, and the study fed at one end |
| `make slew-gap slew-gap-groute run-row RUN=name` | estimated against extracted slew, which sets repair's slew margins, and the `runs/runs.csv` row of the last top run |
| `make trunk-reference TRUNK_REFERENCE_BUILD=dir` | the trunk's reference list, `flow/top/trunk_reference.txt`, from the build folder of a clean checkout of 111d60f (release 1.3) after its `make signoff` |
| `make signoff-excerpts`, `make doc-pictures` | the committed excerpts of the last whole runs, and the pictures in `doc/images` |
| `make bench bench-start bench-region bench-sim bench-selftest` | the bench in Verilator, from random start states, the region's bench, in the simulator, and the self-test |
| `make interface-figures` | the interface's delays measured at the top's ports on the RTL, written to `runs/interface_figures.txt` |

CI (`.ci/run`) runs `make ci` from a clean checkout with an empty HOME.

`build/` holds every result and is never committed. Layout runs are pinned at 8 threads,
since results differ between thread counts.
