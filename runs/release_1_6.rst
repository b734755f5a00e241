Release 1.6: the region rebuilt for setup margin and ECO reach, on its 1.1 outline
===================================================================================

Release 1.6 rebuilds the region for the first time since release 1.1 and lays the top out
again on its new views with the 1.5 flow. The region keeps its outline, pins and port budgets.
Its slot banks no longer need a select in front of the pair array, its spares stand on a
lattice planned for an 80 um reach, and the drivers of the nets that a region fix would tap are
sized for the branch. The top's final SPEF now comes from the extraction that sign-off uses.
Layouts are from commit 54f5e0a (runs region_16_5 and top_16_3); later commits change
documents, run records, the pending list and the review table only.

Setup at its cause
------------------

In release 1.5 the regions' own path bounded flat setup at +0.093 ns. The flow's timer on the
routed 1.5 region gives the same path (+0.092 ns) and the ones behind it::

   u_slots.later_bank$_DFFE_PN0P_/Q (sdfrtp_2)      0.892    2.769
   _13107_/Y (inv_2), _13438_/Y (inv_6), _13460_/Y  0.424    3.194
   rebuffer1365/X (buf_12, fanout 44)               0.434    3.628
   _18193_/X (a22o_2)                               0.928    4.555
   ... seven fa_1 carries, the pair compare ...              13.622
   endpoint u_pairs.g_row[6].match_q[9]             slack +0.092 ns

``later_bank`` is one flip-flop that told which of the two banks held the later crossing, so
every slot bit passed a select on its way to the pair array. Its net and its inverse reach 560
inputs through 30 repeaters (a22o_1 A1 104, a22o_2 A1 69, o22ai_1 B2 63 and so on), and that
tree cost about 0.86 ns before the select. With that path set aside, the next-worst register
paths were the best-match search of the LA candidates (``u_match.g_kind[2]``, +0.184 ns,
ten pairs searched bit by bit) and then the other pair rows.

The banks are now a shift pair (commit 90f7dc9). The later crossing's bank takes each new
crossing and the earlier crossing's bank takes what the later one held, both on ``write``, so
each bank always holds the same crossing of the window and nothing stands between the banks
and the pair array. The region's cycle behaviour at its ports is unchanged: all twelve bench
runs and the region bench passed before and after, and 48 mutants of the changed lines are
caught (``make check-region-mutants``, 45 of them by the region bench). The change removes
the flip-flop, its tree and the selects (synthesis 13,774 cells against 14,412, 131,012 against
135,020 um2). Both banks are now clocked on every write, so the four bank gates share one
enable. The best-match search was not changed in the RTL. The repair after the clock tree and
after global route keeps 0.3 and 0.25 ns of setup margin (0.1 and 0.05 before), since flat
timing is bounded by the region's own register paths, and the ECO stage sizes no cell down:
there, 61 cells taken down a size on extracted wires had brought two register paths from
+0.50 to -0.016 and +0.064 ns once their nets were routed again.

Flat setup is now +0.239 ns at the slow corner, on the best-match search
(``u_pairs.g_row[6].distance_q[29]`` to ``u_match.g_kind[2].outer_time_q[5]``), against the
target of +0.189 ns, and flat hold +0.087 ns at the fast corner. The flat-timing check's setup
bar is raised to 0.189 ns and the ``flat-setup`` row is gone. Before the spare lattice and the
tap sizing the same flow gave +0.343 ns; the sizing of the record and window registers and
the spares' room take the rest.

Outline, pins and insertion
---------------------------

The smaller netlist would have taken the core from 166 to 161 rows. The core now holds 166
rows from the settings, and the floorplan stops if the netlist would need more at 50%
(commit 1c144c4). ``make check-lef-outline`` compares the abstract with a list written from
1.5's ``region.lef`` by the same script (``flow/region/outline.txt``): size, 605 pins in their
order with their layers and shapes, and the blockages. The release's abstract passes, with
antenna figures different on 455 of the 605 pins. The check fails on clk_core one met2 pitch
east (``make check-lef-outline-tests``).

With the tree builder's own sink clusters, the new placement of the slot banks gave 98 gate
copies and views 0.52 ns later than 1.5's at the slow corner (run region_16_1). Sink
clusters of at most 40 registers within 60 um gave views 12 to 17 ps under 1.5's at every
corner (region_16_2 to _4). On that placement the mean register arrival after the tree
(slow corner, derated) was 1.77 ns with these settings, 2.21 ns with the builder's own
clusters, 2.19 ns with ``-no_gate_clones``, 2.04 ns with a 60 or 40 um diameter alone, 2.00 ns
with 50 registers within 60 um, 2.16 ns with 40 within 80 um and 1.81 ns after a pass of the
tree's own repair; ``-no_insertion_delay`` gave 1.71 ns with its earliest register at 0.99 ns.
``make check-region-insertion`` reads the views' ``max_clock_tree_path`` of
``clk_core`` at three input slews against 1.5's (``flow/region/insertion.txt``):

==========  ================  ================  ================
corner      0.05 ns slew      0.15 ns slew      0.30 ns slew
==========  ================  ================  ================
slow        1.631 (+70.9 ps)  1.680 (+71.9 ps)  1.755 (+77.7 ps)
typical     0.871 (+18.9 ps)  0.910 (+19.9 ps)  0.958 (+25.5 ps)
fast        0.582 (+7.6 ps)   0.609 (+11.8 ps)  0.631 (+19.0 ps)
==========  ================  ================  ================

The release layout misses the 20 ps at the slow corner. The latest sinks are the window
registers, sized to ``sdfxtp_4`` for the tap branch and held beside their pins (1.60 ns without
derates against 1.538 ns for 1.5's latest register), and the spare flip-flops join the tree.
Ten other cluster settings on this placement gave later trees still, so the miss stays pending
as ``region-insertion``. The top's tree reads the views and delays its groups to them, and its
sign-off hold below is the check that matters for that.

Spares and taps
---------------

The region's 41 clusters stand on a staggered lattice from the core's own size: 9 rows 54.40
or 57.12 um apart, points 180.06 um apart in a row, every other row shifted by half of that,
the outer points 18 um in from the sides. A cluster holds one ``sdfrtp_1``, one ``buf_4``, two
``nand2_2``, one ``nor2_2``, one ``inv_2`` and the tie cell (287 cells, 2,668 um2, 0.78% of the
core), with the flip-flop under its point and the gates on the row above. Every cell centre is
planned within 75.1 um of a point. Legal placement had moved edge clusters up to 43 um, so
the cells are held on free sites beside the point (worst 4.7 um). The flip-flops are clocked
and stitched by location into the four chains, now 552 flip-flops each (1.5: 546 or 547).

The tap list is named by register and level in the specification: the window registers,
the input stage's ``phase`` and ``run``, the duplicate check's record and keep terms, and the
L1 writer's controls (255 nets placed, 256 routed). Placement sizes their drivers without new
cells (254 resized, +1,451 um2) and holds them dont_touch. The region reach check passes on
the placed region (reach 77.2 um, worst tap 0.484 ns, ``buf_4`` 0.239 ns and ``inv_2`` 0.376 ns
into 51 fF) and on the routed one for reach (77.4 um) and the output stages, with four tap
drivers short at their largest size:

========================  ===========  ==============  =========
net                       part         driver          slew, ns
========================  ===========  ==============  =========
``u_input.phase``         input        sdfrtp_4        0.891
``u_pairs.bend_hi[4]``    window       sdfxtp_4        0.546
``_00102_``               L1 writer    and2_4          0.544
``u_pairs.bend_lo[3]``    window       sdfxtp_4        0.504
========================  ===========  ==============  =========

``phase`` reaches the slot banks' clock gates, which the clock tree stage moves among their
registers, and the window registers stand beside their pins. A second stage would need a new
cell, which the plan rules out, so the four are pending as ``region-reach`` and the routed
check ends OPEN. The check fails on distance alone without the middle lattice row, on the tap
item with a driver forced to its smallest size, and on the output-stage item with an ``inv_1``
(``make check-region-reach-tests``). The ``region-spares`` row is gone.

The one-cycle duplicate check's routed setup slack is +9.460 ns against 1.5's +10.080 ns.
The new netlist maps a term of it to an ``and2_0`` where 1.5 had an ``and2_1`` (0.555 ns), and
the sizing of ``kept_slot`` to ``sdfrtp_4`` takes 0.065 ns. It is pending as
``duplicate-slack``.

Region utilization is 50.1% with taps and 48.4% without (1.5: 50.3% and 48.7%), inside the
band. Against 1.5's routed region the growth is, by structure: the slot change -638 synthesized
cells and -4,008 um2, the spares +188 cells and +1,733 um2, the tap sizing +1,451 um2 with
no cell added.

The top on the new region
-------------------------

The top is laid out by the 1.5 flow on the new views. Its final SPEF at each corner is now
extracted from ``final.def`` by ``flow/top/extract.tcl``, the extraction that its ECO stage
repairs on, and the router's own extraction is kept as ``final_router_CORNER.spef``. The views,
the clock reports, flat timing, the reach check and the hand-off read the new SPEF. Sign-off's
own SPEF of the top gives the same trunk figures to the ps.

=============  =====================================  =====================================
region pin     sign-off's extraction, slow, ns        router's extraction, slow, ns
=============  =====================================  =====================================
u_region0      1.664 (+115 ps on 1.3)                 1.566 (+17 ps)
u_region1      1.632 (+104 ps)                        1.542 (+14 ps)
u_region2      1.630 (+97 ps)                         1.535 (+2 ps)
u_region3      1.660 (+106 ps)                        1.557 (+3 ps)
=============  =====================================  =====================================

The 1.3 references (1.549, 1.528, 1.533, 1.554 ns) were read on the router's extraction, on
which the new top stays within 17 ps of them. 1.5's own top reads 1.657 to 1.688 ns on the new
extraction. The change of extractor accounts for the miss, and the trunk's cells are held by
the plan, so ``make check-trunk`` ends OPEN on its ``trunk`` row.

On the first recorded run (commit 6ebbc4f) the top failed sign-off's ``electrical`` check on
one pin: ``tree_scan_en_2683/A`` at 0.5086 ns, where the ECO's own timer read 0.288 ns. Its
net, ``tree_scan_en_2692``, runs 1,211 um between two ``buf_16`` that stand 483 um apart, since
the router took it round. A first fix split such nets with a ``buf_8`` at the farthest load,
and sign-off then found two new pins over the limit (0.592 and 0.574 ns), so that was taken
back. The ECO stage now routes the test-tree nets longer than 1.2 mm again (nine nets) with
no new cell, and ``electrical`` passes (commit 54f5e0a, run top_16_3).

The top's sign-off setup is +0.859 ns against the target of +1.0 ns (1.5: +1.055 ns), on
``hit_outer_data`` into the regions' ``nbr_b_in`` pins, whose setup arcs come from the rebuilt
region's views. The top on region_16_4, before the spares and taps, read +1.309 ns. The top's
netlist, flow and budgets are held, so the miss is pending as ``top-setup``.

Layout runs
-----------

Every run is a row of ``runs/runs.csv``. Setup and hold are the flow's own two-corner figures
after the ECO stage.

=============  ==========  ========  =======  =======================================================
run            setup, ns   hold, ns  cells    change
=============  ==========  ========  =======  =======================================================
region_route_7 +0.042      +0.048    16,907   release 1.1 (1.5's region)
region_16_1    -0.036      +0.051    --       slot change, 166 rows, builder's own clusters
region_16_2    -0.016      +0.047    --       sink clusters 40/60 um, margins 0.3/0.25 ns
region_16_3    +0.002      +0.050    --       ECO without sizing down
region_16_4    +0.001      +0.056    16,659   ECO hold pad 0.07 ns
region_16_5    -0.011      +0.051    16,757   spare lattice and tap sizing (release)
top_16_1       +1.195      +0.090    15,155   top on region_16_4
top_16_2       +0.739      +0.091    15,084   top on region_16_5
top_16_3       +0.739      +0.091    15,084   long test-tree nets routed again (release)
=============  ==========  ========  =======  =======================================================

On region_16_4, sign-off's slack read setup +0.0908 and hold +0.0227 ns with the ECO's hold
pad at 0.05 ns, +0.0909 and +0.0298 ns at 0.06 ns, and +0.0900 and +0.0317 ns at 0.07 ns, all
on the ``nbr_*_in`` registers. On the release region the same pad gives +0.067 and +0.027 ns,
since the spares and taps narrowed the window between setup at the slow corner and hold at
the fast one from 0.122 to 0.095 ns. Both are 3 ps under their targets and pending as
``region-slack``.

Sign-off
--------

The recorded run, ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of 54f5e0a
with an empty build folder, gave SIGNOFF PASS for the region (28 checks) and the top (30), and
renewed ``runs/signoff.csv``. Its final DEFs are region a54f6ec6... and top a7390724....
A first recorded run on 6ebbc4f had failed the top's ``electrical`` check, as above.
The release run, ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` from a clean checkout of
15403bd with an empty build folder, gave SIGNOFF PASS for the region (29 checks) and the top
(31, the record included), with the same final DEFs and the same figures. The excerpts in
``runs/signoff_region.txt`` and ``runs/signoff_weymouth.txt`` come from it. Its 24 own checks ended as
the recorded run's: 20 pass and the same four end OPEN, so ``make signoff`` exits 1 (58
minutes in all).

=================================  =====================  =====================
figure                             release 1.5            release 1.6
=================================  =====================  =====================
region setup / hold, sign-off      +0.070 / +0.037 ns     +0.067 / +0.027 ns
top setup / hold, sign-off         +1.055 / +0.086 ns     +0.859 / +0.087 ns
flat setup (slow) / hold (fast)    +0.093 / +0.089 ns     +0.239 / +0.087 ns
region IR drop, power              0.006%, 15.92 mW       0.005%, 15.91 mW
top IR drop, power                 0.356%, 160.0 mW       0.356%, 160.1 mW
region cells synthesized           14,412                 13,774
region cell area, sign-off         166,210 um2            165,360 um2
region utilization with taps       50.3%                  50.1%
top cells placed (bar 14,227)      15,074                 15,084
coverage, lines and branches       100% at both levels    100% at both levels
region mutants, all / control      100% / 95%             100% / 95% (80% by the top's bench
                                                          alone, as in 1.5)
hit to stub                        14 cycles, spread 0    14 cycles, spread 0
scan chains, region                546 or 547             552
=================================  =====================  =====================

The recorded run's 24 own checks: 20 pass, among them flat timing and its bar tests, the bus
plan (69 buses), the clock report, utilization, scan shift (20 chains), netlist latency,
reset-X, the mask and region mutants, the region floorplan, the LEF outline and its test, the
insertion check's tests, the placed region reach and its tests, the strap ends and the top's
spare reach placed and routed with its tests. Four end OPEN on their pending rows:
``check-trunk``, ``check-region-insertion``, ``check-region-reach-routed`` and
``cell-growth``. ``make signoff`` therefore exits 1.

CI
--

CI keeps lock, design, bench, coverage and mutants of both levels with the mask and region
mutants, the region's flow through placement and its equivalence, the early sign-off of both
levels and the own checks on the placed region. The routed layouts, their sign-off, the routed
own checks and the hand-off moved to ``make signoff``. Each step has a budget in ``ci.mk``,
and the summary prints it beside the step's time. A local run of ``.ci/run`` with an empty
HOME on f162a98 passed all 19 steps in 777 s, beside a sign-off run that held 8 of the 15
cores (load about 19), so the two longest steps went over the budgets then set and were given
390 and 380 s (b635651); the budgets now sum to 1,015 s. Later commits change no CI step.

==========================  =======  ======  =================================================
step                        seconds  budget  note
==========================  =======  ======  =================================================
so_weymouth                 377      390     beside check_mask_mutants
check_mask_mutants          369      380
so_region                   50       60      beside check_region_mutants
check_region_mutants        120      150
bench_start                 100      130     beside bench_region
bench_region                145      160
synth_region, synth_top     5, 3     15, 15
place_region                14       30
equiv_place_region          10       20
so_region_early             15       30
so_weymouth_early           14       30      on the synthesized top, as the top is not placed
check_floorplan_region      3        10
check_lef_outline           0        10      with its test
check_region_reach          6        30      with its tests
check_tests                 36       60
check_budgets               2        10
check_signoff_tests         26       45
check_reset_x               1        10
total                       777      1,200
==========================  =======  ======  =================================================

What failed or went unchecked
-----------------------------

* The region views' insertion is 71 to 78 ps over 1.5's at the slow corner (pending
  ``region-insertion``).
* The trunk is 97 to 115 ps over 1.3's figures on sign-off's extraction (pending ``trunk``);
  on the router's it is within 17 ps.
* Four region tap drivers cannot take the branch at their largest size (pending
  ``region-reach``).
* The region's sign-off setup and hold are 3 ps under their targets (pending
  ``region-slack``), and the duplicate check's slack is under 1.5's (pending
  ``duplicate-slack``).
* The top's sign-off setup is +0.859 ns against +1.0 ns (pending ``top-setup``).
* The top's placed cells stay over their bar (15,084 against 14,227, pending ``cell-bar``),
  with the top's netlist and flow held.
* Verilator warns of several drivers on the five bank arrays of ``region_slots.sv``, whose two
  halves are written from blocks on different gated clocks; synthesis, equivalence and
  sign-off's ``rtl`` check pass. Nine mutants of the changed lines are equivalent and listed
  with their reasons, three of them only under the rule that ``run`` does not fall without a
  core reset.
* The best-match search, now the region's worst register path, was not changed.
* The earliest region registers arrive up to 27 ps earlier than in 1.5 at the fast corner and
  within 5 ps of it at the slow one (``min_clock_tree_path``, reported beside the insertion and
  not judged).
