Release 1.8: the region's clock tree planned above its sink clusters, and the top's skew
========================================================================================

Release 1.8 keeps the RTL, the function, the region's outline, pins, spare lattice and tap
lists, the top's floorplan, pins, trunk cells and spare plan, and the port budgets. It plans
the region's upper clock tree in the flow, lands the top's clock groups on their targets,
and adds tests for the mutants that release 1.7 left alive. Layouts are from commit
172c7b0 (runs region_18_21 and top_18_4), which the recorded run rebuilt; later commits
change documents, run records, the pending list, the pictures and CI's step budgets only.

The region's upper tree
-----------------------

Release 1.7 left the whole region tree to the builder, which put its root ``clkinv_16`` at the
sinks' centre 217 um below the pin with 0.27 pF on it, so the pin loaded the trunk with
0.078 pF and eleven builder settings moved the insertion by up to 0.5 ns. The tree is now a
table in ``flow/region/clock_plan.tcl``, placed FIRM before global placement and held from
then on (see the region layout document, section Clock tree, for the table and its
derivation)::

   root        clkinv_16   60 um below the clk_core pin
   centre      clkinv_16   core centre
   halves      2 clkinv_16
   quadrants   4 clkinv_8
   nodes       8 clkinv_8
   leaves      16 clkinv_8, and two side leaves beside the nbr pins

Below the leaves the clock stage copies each gate once for each pair of leaves under an
H-tree node (66 gates and copies), builds the gated trees first, hangs each leaf's ungated
registers under a ``clkbuf_8`` and builds those trees second, and then trims every gate and
register buffer to one arrival target at the slow corner (1.95 ns on the stage's own timing,
with the SDC's port driver), each driver taking the size nearest the target among those
whose edge stays under 0.20 ns at the slow corner (see The first recorded run below). The
stage stops on a driver more than 0.20 ns off the target or a side leaf more than 25 ps off its mark; ``make check-region-clock-tests`` sees it stop with
the target 0.35 ns early::

   Error: cts.tcl, 133 clock plan: 62 drivers off their targets: u_l1_write.u_aside_gate.u_icg +0.349, ...
   PASS the clock tree stage stops on a leaf target that its drivers cannot reach

Pin load and trunk
~~~~~~~~~~~~~~~~~~

The routed pin loads 0.052 pF at the slow corner and 0.049 pF at the fast one
(region clock report), inside the 0.045 to 0.065 pF that the trunk's taps need. The trunk was
judged on the top of run top_18_2, laid out on the new views, before the release layout:
-4, -9, -11 and -7 ps against release 1.3's reference for regions 0 to 3. The release top
reads +34, +29, -1 and -1 ps (``make check-trunk``, run top_18_4, in the recorded run)::

   PASS u_region0/clk_core 1.676 ns, reference 1.642 ns, +34 ps; beside 1.542 ns, -7 ps on 1.549 ns
   PASS u_region3/clk_core 1.661 ns, reference 1.662 ns, -1 ps; beside 1.542 ns, -12 ps on 1.554 ns
   TRUNK PASS

Release 1.7's row ``trunk`` stood on +37 to +83 ps: its region pin loaded the held
``clkinv_8`` taps with 0.078 pF from a root 217 um below the pin, so the taps' delay rose with
the load. The root beside the pin is the fix, and the row left ``signoff/pending``.

Insertion
~~~~~~~~~

Four planned trees were laid out before the release's, each a different answer to where the
time goes:

================  ==============================================================  =========
run               tree                                                            slow, ps
================  ==============================================================  =========
region_18_1       root, centre and halves to 8 leaves, the builder under each     +398
                  leaf with the gate copies among its sinks, upper tree placed
                  after placement (the centre cell landed 40 um off its place)
region_18_3       the same tree placed before global placement, gate copies       +430
                  straight on the unbuilt leaf nets, every driver trimmed
region_18_4/_5    fanout-two H-tree to 16 leaves; double width and spacing on     +399,
                  the upper nets, then spacing alone                              +324
region_18_14      gate copies for each pair of leaves, copies as sdlclkp_2,       +196
                  repair margins 0.6 / 0.4 ns
region_18_21      as region_18_14, with the trim's sizes held to an edge under    +215
                  0.20 ns at the slow corner (the release layout)
================  ==============================================================  =========

The figure is the view's ``max_clock_tree_path`` at 0.05 ns of input slew against release
1.5's 1.560 ns. The release layout reads, against 1.5's list:

========  =====  ===================  ===================
corner    slew   max path (1.5)       min path (1.5)
========  =====  ===================  ===================
slow      0.05   1.7755 (1.5601)      1.5187 (1.4027)
slow      0.30   1.8846 (1.6773)      1.6277 (1.5199)
typical   0.05   0.9783 (0.8523)      0.8435 (0.7848)
fast      0.05   0.6731 (0.5748)      0.5710 (0.5272)
fast      0.30   0.7090 (0.6124)      0.6068 (0.5647)
========  =====  ===================  ===================

The max path is 207 to 215 ps over at the slow corner, 117 to 126 ps at the typical one and
96 to 98 ps at the fast one; the min path 108 to 116, 50 to 59 and 41 to 44 ps
(``make check-region-insertion`` on the recorded run's views, whose figures equal run region_18_21's).
Run region_18_20, whose flow differs from the release's only in that bound, read +196 ps on
the slow max path; where the 19 ps go was not traced further.

The leaves' outputs switch 0.96 to 1.07 ns after the pin on routed wires, and a gate with the
tree behind it takes 0.55 to 0.9 ns below them. Release 1.5's builder tree reached its gates
in four stages at 0.55 ns, on nets of two or three light loads; a planned tree needs six
stages of 0.15 to 0.18 ns to reach sixteen leaves across the core. The target stays open as
``region-insertion`` with this figure. Builder settings were not tried again.

Stability
~~~~~~~~~

The region was laid out a second time with the window registers resized as in release 1.6
(``region_tap_held`` empty), the change that moved 1.7's tree by 0.3 ns, on the release's
flow and on an earlier one (before the ECO's hold settings and the trim's slew bound):

==============  ========================  ==================================
view, slow      layout                    window registers resized
==============  ========================  ==================================
max path        1.7755 ns (region_18_21)  1.7774 ns (region_18_22, +1.9 ps)
min path        1.5187 ns (region_18_21)  1.5186 ns (region_18_22, -0.1 ps)
max path        1.7557 ns (region_18_14)  1.7630 ns (region_18_15, +7.3 ps)
min path        1.5269 ns (region_18_14)  1.5137 ns (region_18_15, -13.2 ps)
==============  ========================  ==================================

Each pair is within 20 ps.

The side leaves
---------------

The ``nbr_*_in`` capture registers and the registers within 45 um of each side below y = 170 um
hang on the side leaves, which are trimmed to the other registers' mean, 8 ps ahead at the
slow corner, and trimmed again on extracted wires in the ECO. Routing moved the gated leaves
later than the side leaves by 40 to 50 ps, which the ECO's second trim takes back. Without
the lead, sides level at the slow corner came out 15 to 19 ps late at the fast one (runs
region_18_9 and region_18_17), since they hold no clock gate. The release layout, from the
region clock report (arrival with the late derate, against the registers' mean):

========  ====  ==========================  =================================
corner    side  spread of the 48 registers  mean against the registers' mean
========  ====  ==========================  =================================
slow      a     4 ps                        -5 ps
slow      b     6 ps                        -3 ps
fast      a     3 ps                        +19 ps
fast      b     3 ps                        +14 ps
========  ====  ==========================  =================================

These are the notes of ``make clock-report`` in the recorded run (run region_18_21's layout),
for example::

   NOTE nbr_a_in capture registers: 48, arrival 0.774 to 0.777 ns, spread 0.003 ns, mean +0.019 ns from the registers' mean

All spreads are within 20 ps. Side a at the fast corner misses the 15 ps mark by 4 ps (run
region_18_20, before the trim's slew bound: +16 ps).

The ``nbr_*_in`` window
-----------------------

With the capture clocks at the mean, the windows between setup at the slow corner and hold
at the fast one are 0.07 to 0.13 ns wide on the 96 bits, against 0.134 to 0.167 ns on the
best bits of release 1.7. A hold buffer moves hold by about 0.045 ns at the fast corner, so
the ECO either leaves two buffers (0.08 ns of hold and a setup miss) or one. With its pad at
0.045 ns sign-off read setup -0.007 and hold +0.041 ns (run region_18_14), which fails
sign-off; with a pad of 0.038 ns and a buffer taken out where 0.034 ns stays, +0.017 and
+0.016 ns (run region_18_19). The release keeps the second, and on its layout (region_18_21) sign-off
reads setup +0.028 ns and hold +0.036 ns. Hold now meets its +0.030 ns; setup stays open as
``region-slack`` against +0.070 ns.

The top's skew
--------------

Release 1.7's row ``clock-skew`` stood on its recorded run's clock report::

   registers: arrival 3.319 to 3.738 ns, insertion (mean) 3.523 ns, 7 to 12 stages
   FAIL register skew 0.419 ns, at most 0.40

In the 1.7 release top, read station inner0 was already 0.092 ns over its target at the clock
stage: the smallest delay step was a ``clkbuf_8`` and the stage's 0.3 ns tolerance did not
see it. On extraction the held trunk's taps read 0.05 to 0.17 ns slower than estimated while
the north group's tap, on the port's own net, did not move. The top's clock stage now tries
each delay cell at a group's tap in every size of ``delay_candidates`` (``clkbuf_1`` to
``clkbuf_16`` and the ``clkdlybuf4s`` cells), the last two in every pair where each size
passes the target, takes out a cell that only moves the group away, and lands the groups
again after repair. It stops when a group's mean stays more than 0.05 ns (an eighth of the
0.40 ns skew limit) from its target; with ``CLOCK_GROUP_SHIFT="corridor2_0 -0.8"`` it stopped
with ``groups off their targets by more than 0.050 ns: corridor2_0 +0.189 ns``. No group's
target was raised. The fix was derived on release 1.5's region views (register skew 0.271,
0.198 and 0.153 ns at slow, typical and fast, against 0.358, 0.248 and 0.190 ns with the
1.7 flow on the same views).

On the release region's views (run top_18_4) the targets are 3.426 ns for the register groups
and 3.226 ns for the SRAM write ports. From the top's ``logs/cts.log``, the groups landed at
the clock stage, and repair moved some of them, which the second trim took back where a
delay cell could:

=====================================  =========  =====================  =====================
groups                                 target     clock stage            after the second trim
=====================================  =========  =====================  =====================
north                                  3.426 ns   -0.022 ns              -0.019 ns
strip 0 to 3                           3.426 ns   -0.012 to +0.001 ns    strip_1 +0.000 ns,
                                                                         others not retrimmed
corridor 1, columns 0 to 3             3.426 ns   -0.004 to +0.002 ns    -0.004 to +0.003 ns
corridor 2, columns 0 to 3             3.426 ns   -0.002 to +0.010 ns    corridor2_0 +0.044,
                                                                         _2 +0.014, _3 -0.001
SRAM write ports, corridors 1 and 2    3.226 ns   -0.007 to +0.004 ns    -0.022 to +0.003 ns
=====================================  =========  =====================  =====================

Lines of the log::

   cts: group north, 1 delay cells (clkdlybuf4s50_2), at 3.404 ns, -0.022 ns from its target 3.426 ns
   cts: group corridor2_0 trimmed from +0.048 to +0.044 ns
   cts: group corridor1_write_3 trimmed from +0.031 to -0.022 ns

The second trim prints only the groups that it set again. The stage did not stop, so every group's mean stayed within its 0.05 ns; the run before (top_18_3, on the views of
region_18_20) landed within 12 ps. The release top's register skew is 0.363 ns at the slow
corner (arrival 3.312 to 3.675 ns), 0.218 ns at the typical one (the layout's own clock
report, 1.848 to 2.066 ns) and 0.165 ns at the fast one, against 0.40 ns, and every limit of
``scripts/clock_limits.tcl`` is met at every corner with the limits unchanged
(``make clock-report`` in the recorded run).

Tests for the surviving mutants
-------------------------------

``u_slots.ok_bank_earlier`` stuck at 1 survived sign-off's mutants at both levels. After a
reset the regions load crossings before ``run`` rises, and with the fault the window of the
last unprocessed crossing and the first processed one keeps stubs; the bench presented no hits
in the 12 cycles after a release, so that window was always empty. ``+test=resets`` now puts a
matching pair in every region five cycles after each of its three releases, in phase 1, and
the existing check on stubs from a window without hits after a core reset catches the fault.
The test holds the top to its own timing of ``run``, which ``doc/interface.rst`` leaves open
for the first 12 cycles (``tb/README.rst``). In the recorded run sign-off drew the fault again
as control mutant 94 of the region and 112 of the top (``u_region3``), and ``+test=resets``
caught both (``build/signoff/*/mutants/mutants.csv``)::

   94,control,caught,test=resets,rtl/region_slots.sv:172: u_slots.ok_bank_earlier stuck at 1
   112,control,caught,test=resets,rtl/region_slots.sv:172: u_region3.u_slots.ok_bank_earlier stuck at 1

The region's control mutants 101, 104 and 107 (``ram_inner_web`` never reset,
``ram_inner_csb`` stuck at 0, ``write`` stuck at 1 in ``ram_outer_web``'s logic) were caught by
the region bench's seed 2 in the recorded run. The release bar counts the design's own bench
alone, and they survive the top's bench as in 1.7 (review rows M1 to M3). Control mutant 95,
``u_input.phase`` never reset, survives both benches as in every release before; review row
M4 gives why it changes no port of the region, and no test was added for it.

The six mutants that narrow a slot bank by one slot were caught only by the top's runs. The
region bench now checks stubs for 400 more cycles after each run, with every crossing filling
all five inner slots and the fifth outer slot, against the model's ``eval_region``, and fails
unless at least 10 kept stubs come from each of the earlier crossing's fifth inner, fifth
outer and boundary fifth slot (seed 1: 150, 131 and 51). The six rules of
``scripts/region_mutants.py`` became mutants: 56 mutants, 56 caught, nine equivalent ones
listed, in 187 s at four jobs (244 s in the recorded run, on a machine running the top's
sign-off beside it). Both bench files changed by added lines only (23 and 211);
``make check-bench-additions`` compares them with 260c42f and its test sees it fail on an
edited line, a removed line, an unknown commit, a missing path and no git.

Layout runs
-----------

Every row is in ``runs/runs.csv`` (flow figures after the ECO). Region runs 18_1 to 18_20 are
the trees and settings above; run region_18_2 stopped at its clock stage with 13 drivers late
and wrote no layout. Run region_18_21 is the release layout, and runs region_18_11, _15 and
_22 are the stability layouts. Top runs 18_1 to 18_3 were laid out on the views of earlier
region runs, and top_18_4 on region_18_21's is the release top.

==========================================  =====================  =====================
figure                                      1.7 (region_17_7,      1.8 (region_18_21,
                                            top_17_6)              top_18_4)
==========================================  =====================  =====================
region sign-off setup / hold                +0.009 / +0.029 ns     +0.028 / +0.036 ns
top sign-off setup / hold                   +1.083 / +0.078 ns     +1.175 / +0.106 ns
flat setup (slow) / hold (fast)             +0.550 / +0.069 ns     +0.624 / +0.058 ns
region insertion, slow max at 0.05 ns       +194 ps on 1.5         +215 ps on 1.5
region clock pin load, slow                 0.078 pF               0.052 pF
trunk against 1.3, slow                     +37 to +83 ps          -1 to +34 ps
top register skew, slow / fast              0.419 / -- ns          0.363 / 0.165 ns
top cells as placed                         13,642                 13,653
region utilisation with taps                50.1%                  50.8%
region tap drivers, routed, worst           0.446 ns (254)         0.450 ns (248)
duplicate guard, routed cost                -0.649 ns              -0.833 ns
region spare reach                          77.8 um                78.0 um
top spare reach, taps                       48.1 um, 0.486 ns      48.1 um, 0.486 ns
region, top power                           16.08, 160.6 mW        17.08, 164.6 mW
region, top static IR drop                  0.007%, 0.356%         0.007%, 0.374%
==========================================  =====================  =====================

The 1.8 figures are from the recorded run on da72ccd, which rebuilt the layouts of 172c7b0
with the flow's figures of runs region_18_21 and top_18_4 (flow slack -0.009 / +0.042 ns and
+1.155 / +0.098 ns, the views' insertion and sign-off's slack all equal). That run's final
DEFs were not kept to compare byte by byte with the layout runs'.

The first recorded run
----------------------

The first recorded run, on 18904e4 (layouts of region_18_20 and top_18_3), was stopped after
the region's sign-off, whose ``clocks`` check failed at the typical corner on a register
clock pin's edge of 169.6 ps against 150 ps. Read at the typical corner on that layout, the
registers under three trimmed drivers that drive them directly saw 164 to 174 ps; the trim
had sized those drivers down to ``clkbuf_4``, ``buf_4`` and ``sdlclkp_1`` to land on the
target. The trim now takes only the sizes whose edge stays under 0.20 ns at the slow
corner, and the strongest where none does (172c7b0). On
the region of 172c7b0 sign-off's ``clocks`` check passes at every corner (recorded run), at
+19 ps of slow insertion against region_18_20.

Sign-off
--------

The recorded run (``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` from a clean checkout of
da72ccd with an empty build folder, 67 minutes) gave SIGNOFF PASS for the region (28 checks,
setup +0.028 / hold +0.036 ns) and the top (30, +1.175 / +0.106 ns), and renewed
``runs/signoff.csv`` (commit 33494db). Its layouts are those of 172c7b0; final DEF sha256
region b57e118525ca..., top afcd283670ee.... Of the 30 own checks, 29 passed and
``check-region-insertion`` ended OPEN on its pending row::

   FAIL slow     max_clock_tree_path  slew 0.050: 1.7755 ns, list 1.5601 ns, +215.4 ps
   FAIL slow     min_clock_tree_path  slew 0.050: 1.5187 ns, list 1.4027 ns, +116.0 ps
   the misses stand on the pending row region-insertion
   INSERTION OPEN

so ``make signoff`` ended ``not signed off`` and failed (its recipe exits 1). Sign-off's
mutants, counting the region bench as well: region 30 of 30 and 19 of 20 (survivor 95,
``u_input.phase`` never reset), top 30 of 30 and 20 of 20;
coverage 100% of lines and branches at both levels (234 and 68 in the region, 610 and 219 at
the top).

The release run (``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` from a clean checkout of
19e211e with an empty build folder, 64 minutes) gave SIGNOFF PASS for the region (29 checks)
and the top (31, the record included), with the recorded run's final DEFs (region
b57e118525ca..., top afcd283670ee...) and the same figures. Its own checks ended as the
recorded run's: 29 of 30 passed and ``check-region-insertion`` ended OPEN, so ``make signoff``
failed. Under the release bar sign-off's region mutants read 30 of 30 and 16 of 20 control
mutants (at least 70%), with 95, 101, 104 and 107 surviving the design's own bench, where
1.7's release run had 94 among them too; the top's read 30 of 30 and 20 of 20, with 112
(``ok_bank_earlier`` stuck at 1 in ``u_region3``) caught by ``+test=resets``. The excerpts in ``runs/signoff_region.txt`` and
``runs/signoff_weymouth.txt`` come from this run.

=================================  ===============  ===============
figure                             release 1.7      release 1.8
=================================  ===============  ===============
region setup / hold (sign-off)     +0.009 / +0.029  +0.028 / +0.036
top setup / hold (sign-off)        +1.083 / +0.078  +1.175 / +0.106
region IR drop, power              0.007%, 16.08    0.007%, 17.08
                                   mW               mW
top IR drop, power                 0.356%, 160.6    0.374%, 164.6
                                   mW               mW
=================================  ===============  ===============

CI
--

A clean checkout of 33494db ran ``.ci/run`` with an empty HOME and its own build folder on
this machine, alone: 20 steps passed in 975 s (16.3 minutes)::

   step                        seconds   budget   result
   check_mask_mutants              285      380   pass
   so_weymouth                     297      390   pass, SIGNOFF PARTIAL
   so_region                        58       60   pass, SIGNOFF PARTIAL
   check_region_mutants            243      250   pass
   bench_start                     101      130   pass
   bench_region                    201      200   pass, over budget
   synth_region                      5       15   pass
   synth_top                         4       15   pass
   place_region                     19       30   pass
   equiv_place_region               12       20   pass
   so_region_early                  27       30   pass, SIGNOFF PARTIAL
   so_weymouth_early                22       30   pass, SIGNOFF PARTIAL
   check_floorplan_region            3       10   pass
   check_lef_outline                 1       10   pass
   check_region_reach               42       60   pass
   check_region_lint                 6       10   pass
   check_tests                      51       60   pass
   check_budgets                     1       10   pass
   check_signoff_tests              39       45   pass, SIGNOFF SCRIPT
   check_reset_x                     2       10   pass
   total                           975     1200

The two steps of each of the first three pairs run side by side, so the total is less than
the steps' sum. The region bench went over its budget by a second. Commit 19e211e set it to
225 s and the mask mutant step to 355 s, which put the budgets, side-by-side steps counted
once at the longer one, at 1,220 s (its message said 1,195 s).

A second clean checkout, of 9088fd8 (the release commit with the documents), passed the
same 20 steps in 966 s (16.1 minutes); steps that differ from the first run by more than 5 s:

   =====================  =======  ==============
   step                   seconds  budget (then)
   =====================  =======  ==============
   check_region_mutants       258  250, over
   bench_region               187  225
   =====================  =======  ==============

and so_region took 60 s against its 60 s. Commit f14258c sets the budgets from both runs: the
region mutant step 280 s, the region's sign-off step 70 s, the region bench 210 s, the top's
sign-off step 355 s, the mask mutants 345 s and the reach step 55 s, 1,195 s in all. A third clean checkout, of 75b21cd (these budgets and the documents),
passed the 20 steps in 784 s (13.1 minutes), each within its budget: the longest were the
mask mutants 270 s (345), the top's sign-off step 281 s (355), the region mutant step 190 s
(280) and the region bench 153 s (210). Step times moved by up to 70 s between the three
runs on the same machine.

What failed or went unchecked
-----------------------------

- The region's insertion is 207 to 215 ps over release 1.5's at the slow corner on the max
  path and 108 to 116 ps on the min path (``region-insertion``), after five planned trees;
  ``make check-region-insertion`` ends OPEN, so ``make signoff`` fails.
- The region's sign-off setup is +0.028 ns against +0.070 ns (``region-slack``); hold
  (+0.036 ns) meets its +0.030 ns.
- Side a's capture clocks sit 19 ps after the registers' mean at the fast corner, 4 ps over
  the 15 ps mark. The side leaves' targets are judged here from the region clock report's
  notes, not by a check that fails.
- The clock stage's stop is on the trim targets; the insertion against 1.5's figures is only
  printed at that stage and judged by ``check-region-insertion`` on the views.
- The first recorded run (on 18904e4) failed sign-off's ``clocks`` check at the typical
  corner. The candidate's partial sign-off on that layout had run ``slack`` and
  ``electrical`` only; on 172c7b0 the candidate run took ``clocks`` too, and passed.
- The top's groups landed within 12 ps at the clock stage on top_18_3, but on top_18_4 the
  north group sits 22 ps early and ``corridor2_0`` 44 ps late after repair, inside the stage's
  0.05 ns stop; no target was moved.
- CI steps went over their budgets by 1 to 8 s in the two local CI runs (the region bench
  201 s against 200 s, the region mutant step 258 s against 250 s); the budgets were set
  again from both runs (f14258c), and several stay within 10 to 15% of a measured time.
- The region's control mutant 95 (``u_input.phase`` never reset) survives sign-off's draw;
  review row M4 argues that it changes no port, and no test was added for it.
- The top's new test in ``+test=resets`` depends on the top's own timing of ``run`` in the
  first 12 cycles after a release, which the interface leaves open.
- The all-regions step of the stub-mask test is still caught by no run. The best-match search
  was not reworked.
- The recorded run's final DEFs were not compared byte by byte with the layout runs', whose
  build folders were not kept; the figures agree.
- Releases 1.0 to 1.6 were not rebuilt in this release; their rows stand as recorded.
