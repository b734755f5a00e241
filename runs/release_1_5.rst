Release 1.5: the stub mask in the top's base layers, and the trigger gate's drive
=================================================================================

Release 1.5 takes the metal-only ECO of release 1.4 into the next base-layer revision of the
top. ``CTRL.stub_mask`` (bits 5:2) is now design code in ``rtl/`` with exactly the function of
1.4: the register file holds it (reset by a core reset only, read back), and the concentrator
takes each pair of a masked region as invalid in the cycle in which it enters. The top is laid
out again with the 1.3 flow and spare plan, the tap sizing and the weak-cell list, and the
trigger gate gets a second stage so that the tap point an ECO would use can take a branch.
The region is not rebuilt: its final DEF is 1.3's (fbcc24da...). The ECO stage, its patches,
scripts, design file and configuration left the head, and commit a126571 keeps them.

Function and bench
------------------

The RTL is 1.4's patched RTL, and the model in ``tb/`` is 1.4's patched model, which the lock
now holds. Sign-off holds a design file to twelve runs, so the bench's thirteen tests share
one run: ``+test=masks`` runs the trigger-mask steps and then the stub-mask steps, and takes
the place of ``+test=mask`` in ``design.json``. The other eleven runs are unchanged, and
``+test=mask`` and ``+test=stub_mask`` still run alone.

The two tests cannot simply follow each other. Both start from the time-zero start-up, their
counters run for the whole run, and ``+test=mask`` writes 0xFFFF and 0xFFFD, which set
``stub_mask`` to 1111, so the stub-mask floors would be met by the first part. Between the
parts the bench closes the first part's pending triggers as discarded, applies a core reset
through its own reset task (from a cycle that is a multiple of 16, released 43 cycles later in
phase 1, as the start-up releases), reseeds the generator from ``+seed``, puts ``clk_reg``
back into its time-zero phase (one low phase stretched, none shortened) and clears the
stub-mask counts and events. A reset and reseed alone were not enough: ``clk_reg`` runs on
through the core reset, and register accesses then met ``clk_core`` at another phase, which
gave 2,075 masked frames in place of 2,106. Each part now prints the counts of its own run:

================================  ===========================  ===========================
count                             Verilator                    four-state simulator
================================  ===========================  ===========================
trigger mask: masked, events      165, 34                      165, 34
stub mask: frames masked          2,106                        2,105
every region masked               145                          145
frames changed, stub moved up     1,808, 166                   1,805, 162
events with the mask set          46                           42
frames during a write             1,081, 990 telling outcomes  1,081, 992
                                  apart (326 old, 6 one pair,  (330, 5, 657)
                                  658 new)
================================  ===========================  ===========================

The counts match the stand-alone runs in each simulator, also for seeds 2, 3 and 7. Sign-off's
``bench`` passed 16 of 16 with ``design`` 14 of 14. Its bench check took 60.6 s against the
40 s note, of which the twelve runs are 3.0 s of simulation (``+test=masks`` 0.68 s) and the
rest the Verilator build.

The combined run fails on a bench copy whose stub-mask part never masks all four regions
("too few frames changed by the mask"), and passes on that copy when the counts are not
cleared between the parts, which shows that the clearing is needed. The 29 stub-mask mutants
of release 1.4, applied to the lines now in ``rtl/``, all fail ``+test=masks``; eight of them
were caught in 1.4 by ``+test=stub_mask`` alone, and ``+test=masks`` catches each of them in
its second part. ``tb/README.rst`` gives the details.

``make check-mask-mutants`` rules every line of ``rtl/`` that names either mask, and the
concentrator's two ``kept_valid`` lines (20 rules on 19 lines, the shared read-back line with
rules for both fields), and makes 44 mutants: the trigger mask's ten of 1.3 with four more, and
the stub mask's 29 of 1.4 with one more. It takes its runs from ``design.json`` with
``+test=masks`` first, fails without that run, and stops each mutant at its first failing run.
All 44 were caught, each by ``+test=masks`` as its first run, and the unmutated design passed
all twelve runs. The check reuses the unmutated build's objects for unchanged files and
compiles at ``-Og`` with one job pool, so it took 255 s at eight jobs and 462 s at four on
6bc43a6, against about 14 minutes of whole builds. It runs in CI.

Trigger gate and taps
---------------------

The trigger gate ``station_valid & station_code[0] & ~l1_mask`` is found by its three register
inputs (``flow/top/far_stage.tcl``), since synthesis names gates by number only. In this
netlist it is ``_06882_``. Before the tap drivers are sized and held, the placement stage
splits its loads: those nearer the gate stay, and the far group, settled in a few rounds from
the farthest load, goes to a clone of the gate placed at its middle (``far_stage_trigger``, an
``and3b_4``, three loads). A clone was chosen over a strong buffer because it keeps the far
loads at their logic level, so the command-decode tap list sees them without help, and adds
no stage to the trigger path. A tap driver that is still short of the branch at its largest
size after sizing gets a second stage the same way, and both halves are sized again. Three
did (``far_stage_1`` to ``_3``, ``and2b_4``, ``and2b_4`` and ``and2_4``). The cost is four
cells and 41.3 um2, against 379 drivers resized at placement (+991 um2; 1.3: 204, +583 um2) and
12 more in the ECO stage.

The register-file taps now start from ``u_reg_file.stub_mask*`` too, and the command-decode
levels are counted through buffers and inverters, so the list grew from 217 to 391 nets at
placement. On the routed top the list holds 194 register-file nets (at least 1.3's 182 plus
the stub mask's own four hold muxes) and 208 command-decode nets (at least 1.3's 31). Every tap
driver takes the 35 fF branch within 0.5 ns at the slow corner, placed (worst 0.492 ns) and
routed (worst 0.494 ns). The report lists the stub mask's hold muxes (``a22o_2``, 0.340 to
0.345 ns routed) and the second stages (0.307 to 0.369 ns; ``far_stage_2`` drives a load that
reaches no tap register, 0.223 ns). ``make check-spare-reach-tests`` sees the check fail with
``far_stage_trigger`` or a hold mux forced to its smallest size (``a22o_1`` at 0.610 ns), and
end OPEN with a pending row written for the test. The trigger gate's ``spare-reach`` row left
``signoff/pending`` in the same change. Every top-logic cell lies within 48.1 um of a cluster
centre, and all 1,606 spares are free.

Layout runs
-----------

Every run is a row of ``runs/runs.csv``. Setup and hold are the flow's own report on the
extracted top.

==================  ==========  ========  =======  ========  ======================================
run                 setup, ns   hold, ns  cells    overflow  change
==================  ==========  ========  =======  ========  ======================================
top_spares_4        +0.980      +0.095    14,200   0         release 1.3
top_base_1          +0.879      +0.089    15,072   0         this release's sources and flow
top_base_13flow     +0.533      +0.090    15,177   0         this release's sources, the 1.3 flow
top_base_13levels   +0.537      +0.091    15,124   0         top_base_1 with 1.3's level count
top_base_13rtl      +0.982      +0.096    14,203   0         the 1.3 sources through this flow
top_base_2          +0.879      +0.089    15,074   0         ECO on sign-off's extraction
==================  ==========  ========  =======  ========  ======================================

Sign-off on top_base_1 failed ``electrical`` on two pins of ``net5493``, a ``buf_2`` driving
256 um up the centre gap, at 0.517 ns, where the flow read 0.427 ns. The flow's own extraction
gives that net 52 fF and sign-off's 65 fF, and over the whole top the flow reads a median 0.95
of sign-off's capacitance, with a tenth of the nets above 1.08 and the worst at 1.67. The ECO
stage now repairs on the routed wires as sign-off extracts them (``flow/top/extract.tcl``,
from the routed DEF, with the kit's cut resistances), which took the two pins in (top_base_2;
slack, electrical and clocks pass on it).

The placed cells are 847 over their bar. The probes place the growth in the synthesized
netlist of the new sources, not in the stub mask's own cells or the flow's changes: the 1.3
sources through this release's flow give 14,203 cells, and this release's sources through the
1.3 flow 15,177. Synthesis gives about the same totals (8,247 against 8,248 cells, with the
same cone sizes per unit), but another mapping (``a221o_1`` +54, ``maj3_1`` -28, ``nand2_1``
-44), whose global placement is 6% longer (1,783,354 against 1,684,023 um). Global routing then
finds 509 nets near their slew limit against 16 and repair adds 605 buffers against 74, most
on the read stations' slot words and the concentrator. The three layouts that this release
allows (its flow, its flow with 1.3's level count, the 1.3 flow) gave 15,074, 15,124 and
15,177. No recovery inside those changes was found, so the miss stays pending as
``cell-bar`` and ``make cell-growth`` ends OPEN. ``make cell-growth`` lists the 27 cells that
the change adds by name and net group: four field registers, four hold muxes, four read-back
terms, six gating cells, four second stages, and five repair buffers on the field's and the
gating nets.

Before and after
----------------

The recorded run, ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of 6bc43a6,
gave SIGNOFF PASS for the region (28 checks) and the top (30). The release run, ``make
signoff THREADS=8 SIGNOFF_FLAGS=--release`` from a clean checkout of 0f55bc7 with an empty
build folder (60 minutes), gave SIGNOFF PASS for the region (29) and the top (31, the record
included), with the same final DEFs: the region's is 1.3's (fbcc24da...) and the top's
793ec3e8.... In the release run every own check passed but ``cell-growth``, which ends OPEN on
its pending row, so ``make signoff`` exits 1. The hand-off views come from this top, and their
read-back and manifest passed (18 reads, 22 views).

=======================================  ==========================  ==========================  ==========================
figure                                   1.3 top                     1.4 ECO top                 1.5 top
=======================================  ==========================  ==========================  ==========================
sign-off setup, slow                     +1.067 ns                   +1.067 ns                   +1.055 ns
sign-off hold, fast                      +0.079 ns                   +0.079 ns                   +0.086 ns
flat setup (slow) / hold (fast)          +0.093 / +0.086 ns          +0.093 / +0.086 ns          +0.093 / +0.089 ns
trunk to the region pins, slow           1.549, 1.528, 1.533,        1.549, 1.529, 1.534,        1.574, 1.553, 1.560,
                                         1.554 ns                    1.554 ns                    1.582 ns
cells placed (spares, taps, fill aside)  14,200                      14,200                      15,074 (bar 14,227)
spare cells free                         1,606                       1,535                       1,606
farthest top-logic cell from a cluster   48.1 um                     136.9 um                    48.1 um
with a free flip-flop and ``buf_4``
tap drivers taking the branch, routed    212 of 213                  212 of 213                  402 of 402
static IR drop, power                    0.357%, 160.41 mW           0.357%, 160.43 mW           0.356%, 160.04 mW
coverage, lines and branches             608/608, 230/230             610/610, 230/230             610/610, 230/230
scan chains                              20, flushed                 20, flushed                 20, flushed
=======================================  ==========================  ==========================  ==========================

The own checks of the release run: flat timing passes both bars and fails both when set to
5.0 ns, the bus plan passes its 69 buses, the clock report and the trunk check pass (+25 to
+28 ps on 1.3), scan shift flushes 20 chains in 2,294 cycles, both netlists give 14 cycles
from hit to stub with a spread of 0, reset-X checks 314 cycles with no control output unknown,
the mask mutants are 44 of 44 caught in 263 s at eight jobs, and the spare reach checks and
their tests pass. Sign-off's bench check took 60.6 s in the recorded run against its 40 s note.

What failed or went unchecked
-----------------------------

- The placed cells are 847 over their bar (above), pending as ``cell-bar``. No change within
  this release (the second stage's form, the tap list, the flow of 1.3) brought the count
  down; keeping the new field's logic apart in synthesis, so that the rest maps as in 1.3, was
  not tried.
- The trunk is 25 to 28 ps later than in 1.3 at every region pin, within its 50 ps.
- Flat setup is 0.0928 ns, which the check takes as +0.093 ns in whole ps, the same region
  path as in 1.0 to 1.4. It and the region's spare reach stay pending, since the region is not
  rebuilt.
- Removing only the all-regions step of the stub-mask test is caught by no run, as in 1.4,
  since other steps still mask every region; the combined run fails when the stub-mask part
  never masks all four regions.
- ``make bench-selftest`` fails on the mask runs, because its behavioural top models neither
  mask, as before this release.
- CI passed its 27 steps in 1,269 s (21.2 minutes) on c181635, against its 20-minute aim. With
  every step in turn it took 1,640 s on 91d4135; the top's sign-off bench run and the mask
  mutants, the two benches, and the two routed sign-off runs now run side by side. Step times
  on c181635: sign-off bench, coverage and mutants of the top 319 s, mask mutants 289 s,
  region bench 149 s, bench from random states 103 s, top layout 168 s, routed top sign-off
  200 s, routed region sign-off 96 s, spare reach with its tests 95 s, the other 19 steps 348 s
  together.
- The flow's setup on the routed top varied from +0.533 to +0.879 ns over the layouts of this
  release's sources (runs.csv), with sign-off at +1.055 ns on the release layout; the cause of
  that spread was not studied.
- The flow's own extraction now serves only its final report and the hand-off SPEF, which read
  some nets lighter than sign-off's; the hand-off SPEF was not switched to the sign-off
  extraction.

