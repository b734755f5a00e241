Release notes
=============

Releases 1.0 to 1.9 of Weymouth-SF, newest first. Each release is the design of one commit,
and its run record under ``runs/`` gives the runs behind its figures. The current release is
in the README, with the way each older one is rebuilt.

Release 1.9
-----------

:Release commit: 34e4722
:Run record: ``runs/release_1_9.rst``

Release 1.9 mends two faults of the top's RTL and states in the interface what a reader had to
guess; the region's RTL, layout and views are release 1.8's. A reset of one domain no longer
reaches registers that the other domain samples through the register-port handshake: the
request's flag, address and data load only as a request starts, they and the core's read data
are on no reset, and each side clears its handshake only through a synchroniser of the other
side's link reset (``make check-reset-crossings``: 14 registers on 1.8's RTL, none in 1.9). A
BC0 in either cycle of a crossing labels the whole crossing 0, in the headers of triggers of
both phases and in ``CROSSING``. The top was laid out again by the flow, which repairs setup to
+1.1 ns and puts a diode at each pin that sign-off's antenna check finds broken on the routed
wires.

Layouts are from commit 8c7eaa8 (runs region_18_21 and top_19_3). The recorded run on 0a7c607
renewed ``runs/signoff.csv``. From a clean checkout of 34e4722 with an empty build folder,
``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` took 35 minutes and gave SIGNOFF PASS for
the region (29 checks) and the top (31), with the recorded run's final DEFs (region
b57e1185..., top 88f5a642...). Of its 32 own checks, 30 passed and ``check-region-insertion``
and ``check-spare-reach-routed`` ended OPEN on their pending rows, so ``make signoff`` exits 1.
CI passed its 21 steps in 7.2 minutes on 34e4722.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - target
     - 1.8
     - 1.9
   * - reset crossings
     - 14 registers
     - none (1,390 registers)
   * - top sign-off setup / hold
     - +1.175 / +0.106 ns
     - +1.168 / +0.106 ns
   * - flat setup / hold
     - +0.624 / +0.058 ns
     - +0.624 / +0.054 ns
   * - trunk against 1.3's layout, slow
     - -1 to +34 ps
     - +11 to +24 ps
   * - top register skew, slow / fast
     - 0.363 / 0.165 ns
     - 0.277 / 0.183 ns
   * - top cells as placed
     - 13,653 (bar 14,226)
     - 14,162 (bar 14,223)
   * - top spare reach and taps
     - 48.1 um, 398 of 398 (0.486 ns)
     - 48.1 um, 398 of 398; register-file tap list 174 against 190, pending as
       ``spare-tap-list``
   * - top power, static IR drop
     - 164.6 mW, 0.374%
     - 165.1 mW, 0.374%

Open at 1.9: ``region-insertion``, ``region-slack`` and side a's fast capture clocks as in 1.8;
``spare-tap-list``; two weaknesses of the handshake found by reasoning; the hold padding of
287 hit-link pins (49 in 1.8), not traced; region control mutant 95, the all-regions
stub-mask step, the best-match search and the bench self-test's ``+test=resets`` run. One of
the two weaknesses was wider than the record said: a core reset in the whole clk_reg cycle
after the edge that launches ``reg_ack`` lost a pending access (review row F3, mended in
1.10).

Release 1.8
-----------

:Release commit: 19e211e
:Run record: ``runs/release_1_8.rst``

Release 1.8 plans the region's clock tree above its sink clusters and lands the top's clock
groups on their targets, with the RTL, function, outlines, pins, spare lattice and port
budgets of 1.7. A ``clkinv_16`` root stands 60 um below the region's clock pin, so the pin
loads the top's trunk with 0.052 pF, and an H-tree of inverters placed by the flow leads to
sixteen leaves and two side leaves; below them every gate copy and register buffer is trimmed
to one arrival. The top's groups land within 22 ps of their targets at its clock stage and
within 0.05 ns after repair. New tests inside the existing runs kill the mutants that 1.7 left
alive.

Layouts are from commit 172c7b0 (runs region_18_21 and top_18_4). The recorded run on da72ccd
renewed ``runs/signoff.csv``. From a clean checkout of 19e211e with an empty build folder,
``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` took 64 minutes and gave SIGNOFF PASS for
the region (29 checks) and the top (31), with the recorded run's final DEFs (region
b57e1185..., top afcd2836...). Of its 30 own checks, 29 passed and ``check-region-insertion``
ended OPEN on its pending row, so ``make signoff`` exits 1. CI passed its 20 steps in 13.1
minutes on 75b21cd.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - target
     - 1.7
     - 1.8
   * - region sign-off setup / hold
     - +0.009 / +0.029 ns
     - +0.028 / +0.036 ns, setup pending as ``region-slack``
   * - top sign-off setup / hold
     - +1.083 / +0.078 ns
     - +1.175 / +0.106 ns
   * - flat setup / hold
     - +0.550 / +0.069 ns
     - +0.624 / +0.058 ns
   * - region insertion against 1.5, slow, max path
     - +194 to +199 ps
     - +207 to +215 ps, pending as ``region-insertion``
   * - trunk against 1.3's layout, slow
     - +37 to +83 ps
     - -1 to +34 ps
   * - top register skew, slow / typical / fast
     - 0.419 ns (slow)
     - 0.363 / 0.218 / 0.165 ns
   * - region clock pin load
     - 0.078 pF
     - 0.052 pF slow, 0.049 pF fast
   * - top cells as placed
     - 13,642
     - 13,653

These items stayed open, or were weaknesses found:

* Side a's capture clocks sat 19 ps after the registers' mean at the fast corner, over the
  15 ps mark.
* Region control mutant 95 (``u_input.phase`` never reset) survives both benches (review row
  M4), and 101, 104 and 107 survive the top bench under the release bar.
* Removing only the all-regions step of the stub-mask test is caught by no run, and the
  best-match search was not reworked.
* Two RTL faults of the top were found after the release and mended in 1.9 (review rows F1
  and F2).

Release 1.7
-----------

:Release commit: 260c42f
:Run record: ``runs/release_1_7.rst``

Release 1.7 respins both levels at the causes that release 1.6 recorded, with the function,
outlines, pins, spare plans and port budgets unchanged. The trunk is judged against release
1.3's layout read on sign-off's extraction. The region's short tap nets get a second stage
inserted by the flow, and the tap drivers are sized again after the clock tree, on global
routes and in the ECO, so every one takes its branch. The duplicate check's guard is the
sizing's own cost on one database. The slot bank arrays are split so that one block writes
each, and Verilator's lint of the region is clean. Setup repair on global routes no longer
removes buffers or sizes cells down, and the top's read stations are placed with their own
gates, which brings the top to 13,642 cells, under its bar.

Layouts are from commit 873653f (runs region_17_7 and top_17_6). Its recorded run gave SIGNOFF
PASS for the region (28 checks) and the top (30). From a clean checkout of 260c42f with an
empty build folder, ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` took 62 minutes and gave
SIGNOFF PASS for the region (29) and the top (31), with the recorded run's final DEFs (region
4f9fb89a..., top 57a730e5...). Of its 27 own checks, 24 passed, ``check-trunk`` and
``check-region-insertion`` ended OPEN on their pending rows and ``clock-report`` failed on the
top's register skew, so ``make signoff`` exits 1. CI passed its 20 steps in 12.1 minutes on
873653f.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - target
     - 1.6
     - 1.7
   * - region sign-off setup / hold
     - +0.067 / +0.027 ns
     - +0.009 / +0.029 ns, pending as ``region-slack``
   * - top sign-off setup / hold
     - +0.859 / +0.087 ns
     - +1.083 / +0.078 ns
   * - flat setup / hold
     - +0.239 / +0.087 ns
     - +0.550 / +0.069 ns
   * - region insertion against 1.5, slow
     - +71 to +78 ps
     - +194 to +199 ps, pending as ``region-insertion``
   * - trunk against 1.3's layout, slow
     - -2 to +22 ps
     - +37 to +83 ps, pending as ``trunk``
   * - top register skew, slow
     - within 0.40 ns
     - 0.419 ns, pending as ``clock-skew``
   * - region tap drivers, duplicate guard
     - 252 of 256 routed; 0.065 ns between two layouts
     - 254 of 254 routed (0.446 ns); -0.649 ns routed on one database
   * - top cells placed
     - 15,084
     - 13,642 against 14,226
   * - IR, power
     - region 0.005%, 15.91 mW; top 0.356%, 160.1 mW
     - region 0.007%, 16.08 mW; top 0.356%, 160.6 mW

What stayed open at 1.7:

* The top's register skew, the views' insertion, the trunk on regions 0 and 1 and the
  region's sign-off slack, each on its pending row.
* The region bench alone did not catch a slot bank narrowed by one slot, and
  ``ok_bank_earlier`` stuck at 1 survived sign-off's mutants at both levels.
* Removing only the all-regions step of the stub-mask test is caught by no run.

Release 1.6
-----------

:Release commit: 15403bd
:Run record: ``runs/release_1_6.rst``

Release 1.6 rebuilds the region on its 1.1 outline and pins and lays the top out again on the
new region's views with the 1.5 flow. The region's slot banks became a shift pair, so no select
stands between them and the pair array, and flat setup went from +0.093 to +0.239 ns. The core
is held at 166 rows, the region's spares stand on a lattice of 41 clusters planned for an 80 um
reach, and the drivers of its tap nets were sized for a 37 fF branch. The top's final SPEF
comes from the extraction that sign-off uses. CI keeps the checks of the RTL, the bench and
the placed region, and the routed work runs in ``make signoff``.

From a clean checkout of 15403bd with an empty build folder,
``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` took about 45 minutes. It gave SIGNOFF PASS
for the region (29 checks) and the top (31), with the final DEFs of the recorded run on
54f5e0a (region a54f6ec6..., top a7390724...). Of its 24 own checks, 20 passed and four ended
OPEN on their pending rows, so ``make signoff`` exits 1.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - target
     - 1.5
     - 1.6
   * - region sign-off setup / hold
     - +0.070 / +0.037 ns
     - +0.067 / +0.027 ns, pending as ``region-slack``
   * - top sign-off setup / hold
     - +1.055 / +0.086 ns
     - +0.859 / +0.087 ns, pending as ``top-setup``
   * - flat setup / hold
     - +0.093 / +0.089 ns
     - +0.239 / +0.087 ns
   * - region insertion against 1.5, slow
     - --
     - +71 to +78 ps, pending as ``region-insertion``
   * - trunk to the region pins, slow
     - 1.553 to 1.582 ns (router's extraction)
     - 1.630 to 1.664 ns on sign-off's extraction, pending as ``trunk``
   * - region spare reach, tap drivers
     - 9 clusters
     - 77.4 um; 252 of 256 tap drivers routed, pending as ``region-reach``
   * - top cells placed
     - 15,074
     - 15,084 against 14,227, pending as ``cell-bar``
   * - IR, power
     - region 0.006%, top 0.356%, 160.0 mW
     - region 0.005%, 15.91 mW; top 0.356%, 160.1 mW
   * - CI
     - 21.2 min
     - 13.0 min for 19 steps on f162a98

What stayed open at 1.6:

* The views' insertion, the trunk on sign-off's extraction, four tap drivers, the region's
  sign-off slack by 3 ps, the duplicate check's slack and the top's sign-off setup, each on its
  pending row, and the top's cell bar.
* Verilator reported several drivers on five slot-bank arrays.
* Removing only the all-regions step of the stub-mask test is caught by no run.

Release 1.5
-----------

:Release commit: 0f55bc7
:Run record: ``runs/release_1_5.rst``

Release 1.5 puts the stub mask ``CTRL.stub_mask`` (bits 5:2) into the base layers. It is
written in the RTL with exactly the function of release 1.4, and the bench runs its thirteen
tests in the twelve runs of ``design.json``: ``+test=masks`` runs the trigger-mask and then the
stub-mask steps, with a core reset between them, and each part prints the counts of its own
run. The trigger gate gets a second stage, a clone among its far loads, so that every tap
driver takes a spare's 35 fF branch. The top is laid out again with the 1.3 flow and spare
plan, and its ECO stage repairs on the wires as sign-off extracts them. The region is not
rebuilt.

From a clean checkout of 0f55bc7 with an empty build folder,
``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` took 60 minutes. It gave SIGNOFF PASS for
the region (29 checks) and the top (31), and every own check passed but the cell bar, which
ends OPEN on its pending row, so ``make signoff`` exits 1. The recorded run on 6bc43a6 gave
PASS for the region (28 checks) and the top (30) with the same final DEFs (region
fbcc24da..., top 793ec3e8...).

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - target
     - 1.4 (ECO top on 1.3)
     - 1.5
   * - top sign-off setup / hold
     - +1.067 / +0.079 ns
     - +1.055 / +0.086 ns
   * - flat setup / hold
     - +0.093 / +0.086 ns
     - +0.093 / +0.089 ns
   * - trunk to the region pins, slow
     - 1.529 to 1.554 ns
     - 1.553 to 1.582 ns (router's extraction)
   * - top cells placed
     - 14,200
     - 15,074 against a bar of 14,227, pending as ``cell-bar``
   * - top spare reach, tap drivers
     - 136.9 um, 212 of 213
     - 48.1 um, all 402 tap drivers (worst 0.494 ns)
   * - function
     - twelve runs plus an extra bench
     - thirteen tests in twelve runs; 610 of 610 lines, 230 of 230 branches; 44 mask
       mutants caught
   * - IR, power
     - 0.357%, 160.4 mW
     - 0.356%, 160.0 mW
   * - CI
     - 38 min
     - 21.2 min for 27 steps on c181635

What stayed open at 1.5:

* The placed cells missed their bar by 847. The 1.3 sources through the 1.5 flow place 14,203
  cells and the 1.5 sources through the 1.3 flow 15,177, so the growth comes with the new
  sources' synthesized netlist.
* The region's spare reach and flat setup stayed pending, since the region was not rebuilt.
* Removing only the all-regions step of the stub-mask test is caught by no run.
* CI took 21.2 minutes against its 20-minute aim.
* ``make bench-selftest`` failed on the mask runs.

Release 1.4
-----------

:Release commit: a126571
:Run record: ``runs/release_1_4.rst``

Release 1.4 adds the per-region stub mask ``CTRL.stub_mask`` (bits 5:2) to the routed 1.3 top
as a metal-only ECO. While bit ``r`` is set, the stubs of ``u_region<r>`` count as invalid at
the concentrator's input and take no rank, while every region goes on finding stubs and
storing hits for the L1 readout. The 1.3 RTL, bench, constraints and flow stay as they are.
The RTL and bench changes are the patches in ``eco/``, applied to a copy in
``build/eco/src``, and the ECO stage in ``flow/eco/`` rewires 71 spare cells of 22 top-logic
clusters on the routed 1.3 database. No cell is added, removed, resized or moved. The run
record holds the study, the six routed attempts and the spares used and left.

The ECO machinery of this release has left the head, and commit a126571 keeps it: the
patches, the ECO stage and its scripts, ``design_eco.json``, the ECO top's configuration
``signoff/weymouth_eco.toml`` with its locked limits ``signoff/weymouth_eco.limits.toml``, and
the ECO's make, CI and check targets. ``check-eco-netlist-runs`` came after the release
commit, in 1341371.

From a clean checkout of a126571 with an empty build folder,
``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` took 72 minutes beside other runs. It gave
SIGNOFF PASS for the region (29 checks), the 1.3 top (31 checks) and the ECO top (32 checks,
``frozen`` and the record included). The region's and the 1.3 top's final DEFs are 1.3's byte
for byte (fbcc24da..., b5399244...), and the ECO top's equals that of the recorded run on
844101b (de08dd23...). On the ECO top, ``frozen`` reads 0 cells added, removed, resized or
moved and 125 nets rerouted, the ECO's own list. Setup is +1.067 ns, hold +0.079 ns, IR drop
0.357% and power 160.4 mW. Every own check passed on both tops but three, which end OPEN on
pending rows: the spare reach check on the placed and the routed 1.3 top (the trigger gate, as
in 1.3) and ``check-eco-trunk``. ``make signoff`` therefore reports the run as not signed off.

The excerpts of the region and the 1.3 top are in ``runs/signoff_region.txt`` and
``runs/signoff_weymouth.txt`` (run on a126571). The ECO top's excerpt,
``runs/signoff_weymouth_eco.txt``, left the head with the ECO and was last committed in
cf66fa1. The commits after a126571 add ``check-eco-netlist-runs``, which passes on the same
netlists, and change documents, excerpts and the CI figures, not the layouts. CI took 38
minutes for its 32 steps on commit 659d7ab, beside two sign-off runs, and the stub mask's
mutants took 15 of them.

These items were closed:

* the function with its tests: the twelve 1.3 runs and ``+test=stub_mask`` pass on the
  patched RTL, coverage is 610 of 610 lines and 230 of 230 branches, the drawn mutants 30 of
  30 and 20 of 20, and the patch's own 29 mutants are all caught by
  ``make check-eco-mutants``, which runs in CI
* the ECO machinery of 1.2, brought back and adapted
* the study before routing, with every changed net within 0.44 ns at 1.5 times the unit wire
  (worst 0.438 ns), and the select trees and one read-back reworked in it
* the ECO in spares alone, with ``frozen`` at 0 cells added, removed, resized or moved,
  ``nets_rerouted`` equal to the ECO's own 125 nets, and no diode
* every ECO net within 0.5 ns on its extracted wires (worst 0.350 ns)
* the final DEFs of the region and the 1.3 top, which are those of 1.3
* the ECO top's own checks: scan shift through all 20 chains, reset-X, netlist latency, 69
  buses, flat timing +0.093 / +0.086 ns, utilisation and clocks
* hand-off views from the ECO top, the spares left reported per cluster, and review rows P1 to
  P6 in :doc:`design_review`

These items stayed open, or were weaknesses found:

* The clock trunk reaches ``u_region1/clk_core`` 1 ps later at the slow and the fast corner
  and ``u_region2/clk_core`` 1 ps later at the slow one, against unchanged to the picosecond.
  The trunk's wiring is held, and ECO wires crossing its met4 run add 0.24 fF. The record
  holds three attempts. The item was pending (``eco-trunk``), and ``make check-eco-trunk``
  ends OPEN on it, which CI takes and ``make signoff`` does not count as passed.
* Sign-off holds a design file to twelve runs, so ``+test=stub_mask`` is an extra bench of
  the ECO configuration, not the thirteenth run of ``design_eco.json``. Sign-off's ``bench``
  and ``gatesim``, and the release bars, judge the twelve. ``make bench-eco``, the mutant check
  and ``make check-eco-netlist-runs`` (both netlists of the ECO top, one start state) run the
  thirteenth.
* The study is calibrated on this ECO's own routes. Its first, lumped form read long nets 1.5
  to 2 times slower than they routed.
* After the change, the farthest top-logic cell from a cluster with a free flip-flop and
  ``buf_4`` is 136.9 um away (48.1 um before), at the register file's corner.
* The trigger gate's tap drive, the region's spare reach and flat setup stay pending, since a
  metal-only release cannot change base cells.

The targets of release 1.4 are figures of the recorded run on 844101b and the release run on
a126571 (sign-off and own checks, equal in both) and of run eco_stub_5 (layout).

.. list-table::
   :header-rows: 1
   :widths: 18 22 40 20

   * - target
     - 1.3 top
     - ECO top
     - run
   * - sign-off
     - PASS (region, top)
     - PASS for the region, the 1.3 top and the ECO top under the release bars, from a clean
       checkout
     - release run
   * - base layers
     - routed 1.3 top
     - ``frozen`` passes: ``cells_added``, ``cells_removed``, ``cells_resized``,
       ``cells_moved`` all 0; met5 and via4 unchanged
     - sign-off ``frozen``
   * - wiring
     - routed 1.3 top
     - ``nets_rerouted`` 125, the ECO's own 125 nets; no diode
     - sign-off ``frozen``, ``antenna``; ``make check-eco-nets``
   * - region and 1.3 top
     - signed off
     - final DEFs identical to 1.3's (fbcc24da..., b5399244...)
     - recorded and release runs
   * - setup, slow, top sign-off
     - +1.067 ns
     - +1.067 ns (at least +1.0)
     - sign-off ``slack``
   * - hold, fast, top sign-off and flat
     - +0.079 / +0.086 ns
     - +0.079 / +0.086 ns (at least +0.030)
     - sign-off, ``make eco-checks``
   * - flat setup, slow
     - +0.093 ns
     - +0.093 ns (no worse)
     - ``make eco-checks``
   * - trunk to each region pin
     - 1.549, 1.528, 1.533, 1.554 ns slow; 0.619, 0.608, 0.610, 0.621 ns fast
     - **missed by 1 ps at three arrivals**: 1.549, 1.529, 1.534, 1.554 ns slow; 0.619,
       0.609, 0.610, 0.621 ns fast. **Pending**
     - ``make check-eco-trunk``
   * - nets tapped or made by the ECO
     - --
     - all 125 within 0.5 ns at the slow corner on extracted wires, worst 0.350 ns (study
       0.438 ns against 0.44)
     - ``build/eco/reports/nets.rpt``, sign-off ``electrical``
   * - function
     - twelve runs
     - twelve runs of ``design_eco.json`` on the patched RTL and both netlists,
       ``+test=stub_mask`` as an extra bench on the patched RTL and both netlists; coverage
       610/610 lines, 230/230 branches; the patch's 29 mutants all caught
     - sign-off, ``make check-eco-mutants``, ``make bench-eco``; in CI
   * - scan
     - 20 chains
     - unchanged in length and order; scan shift passes on the ECO top
     - ``make eco-checks``
   * - every other target of 1.3
     - met
     - met: IR 0.357%, power 160.4 mW, reset-X, netlist latency 14 cycles with spread 0, 69
       buses, utilisation, clocks
     - sign-off, ``make eco-checks``
   * - spares left
     - 1,606
     - 1,535; 104 clusters with a free flip-flop and ``buf_4``, the farthest top-logic cell
       136.9 um from one
     - ``build/eco/reports/spares.rpt``

The make targets and report paths named in this section are those of a126571.

Release 1.3
-----------

:Release commit: 111d60f
:Run record: ``runs/release_1_3.rst``

Release 1.3 is a new base-layer revision of the top. The trigger mask ``CTRL.l1_mask`` of
release 1.2 is in the RTL and the bench, with the same function, and ``+test=mask`` is the
twelfth bench run. The top logic gets 121 spare clusters planned for reach, the nets that an
ECO would tap get drivers sized for a branch, and the top is laid out again with the 1.1 flow.
The region is not rebuilt. The ECO machinery of 1.2 (patches, ECO stage and its
configuration) left the repository, and f30c5f3 keeps it.

From a clean checkout of 111d60f with an empty build folder,
``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` took 28 minutes beside a CI run. It gave
SIGNOFF PASS for the region (29 checks) and the top (31 checks, the record included). The
region's final DEF is 1.1's byte for byte, and both final DEFs equal those of the recorded run
on 2402539. Every own check passed but the spare reach check, which ends OPEN on the one
pending tap driver on the placed and the routed top, so ``make signoff`` reports the run as not
signed off. At sign-off the top's setup is +1.067 ns and hold +0.079 ns, flat timing is +0.093
/ +0.086 ns, IR drop 0.357% and power 160.4 mW. The excerpts of both runs were committed in
``runs/signoff_region.txt`` and ``runs/signoff_weymouth.txt`` as of 111d60f, and these files
now hold the excerpts of release 1.4. The commits after 111d60f, up to the work on release
1.4, changed documents and excerpts only. CI took 14 minutes for its 25 steps on 111d60f.

These items were closed:

* the mask in ``rtl/`` and ``tb/``: lock 3 of 3, twelve bench runs, coverage 608 of 608 lines
  and 230 of 230 branches, drawn mutants 30 of 30 and 20 of 20, and the mask's own ten mutants
  all caught by ``make check-mask-mutants``, which runs in CI
* spare clusters in the top logic, with every top-logic cell within 48.1 um of a cluster
  centre and every cluster cell within 9.8 um of its own, on the placed and the routed top
* ``buf_4`` and ``inv_2`` driving 35 fF and three inputs in 0.233 and 0.374 ns
* 212 of 213 tap drivers taking the 35 fF branch: 204 resized at placement for 583 um2, 5 in
  the ECO stage, and the top synthesized without the 32 weak inverting functions of
  ``flow/top/weak_cells.txt``
* the spare reach check in CI and in ``make signoff``
* 14,200 cells placed, which also meets the 15,400 aim of 1.1
* the head without ECO scripts, and review rows S1 to S4 of the Release 1.3 plan review in
  :doc:`design_review`

These items stayed open, or were weaknesses found:

* The trigger gate ``_01761_`` (``and3b_4``, the largest ``and3b``, seven loads over 150 um)
  reaches 0.579 ns with the 35 fF branch on the routed top, against 0.5 ns. Sizing alone left
  43 tap drivers short, sizing their own drivers gained nothing, and the weak-cell list left
  this one. It is in ``signoff/pending``, and the spare reach check ends OPEN on it. CI takes
  that, and ``make signoff`` does not count it as passed.
* The region's nine spare clusters stand 149 to 154 um apart with size-1 cells, as in 1.1. The
  region is not rebuilt, so their reach is open (pending row ``region-spares``).
* Flat setup stays at +0.093 ns on the region's own path, pending since 1.1.
* ``mux2i``, ``xor2`` and ``xnor2`` fall short of the branch too but stay in the top's
  library, because without ``mux2i`` the read stations took about 950 more repair buffers and
  global routing overflowed (run top_spares_2). No tap net is driven by one of them in this
  netlist.
* The reach check judges distances, drive and lumped branch loads, not routes. The metal-only
  ECO that proves the spares belongs to the next release and was not run.
* The plan spoke of about 60 clusters. Rows within 50 um and a lattice that reaches past the
  guide on every side take 121, for a guide that came out 446 um high.
* The bench leaves triggers inside the window of a mask-changing write unchecked, which the
  window rule allows either way.

The targets of release 1.3 stand against those of the 1.1 top.

.. list-table::
   :header-rows: 1
   :widths: 18 22 40 20

   * - target
     - 1.1 top
     - 1.3 top
     - run
   * - sign-off
     - PASS (region, top)
     - PASS for the region and the top under the release bars, from a clean checkout
     - release run
   * - region
     - signed off
     - not rebuilt: final DEF identical to 1.1's (fbcc24da1fb7...), sign-off PASS
     - recorded and release runs
   * - setup, slow, top sign-off
     - +1.068 ns
     - +1.067 ns (at least +1.0)
     - sign-off ``slack``
   * - hold, fast, top sign-off and flat
     - +0.083 / +0.097 ns
     - +0.079 / +0.086 ns (at least +0.030)
     - sign-off, ``make flat-timing``
   * - flat setup, slow
     - +0.093 ns
     - +0.093 ns (no worse)
     - ``make flat-timing``
   * - trunk to each region pin, slow
     - 1.586, 1.564, 1.569, 1.591 ns
     - 1.549, 1.528, 1.533, 1.554 ns (within 50 ps; 37 ps at most)
     - ``make clock-top``, run top_spares_4
   * - cells placed (spares, taps, fill aside)
     - 15,480
     - 14,200 (at most 15,480 plus the mask's cells; the 15,400 aim met too)
     - ``make cell-growth``, run top_spares_4
   * - top spares
     - 187 in 17 clusters, 120 to 330 um from the top logic
     - 1,606 in 135 clusters, 121 in the top logic; every top-logic cell within 48.1 um of a
       centre
     - ``make check-spare-reach``, ``check-spare-reach-routed``
   * - spare drive
     - size-1 cells
     - ``buf_4`` 0.233 ns, ``inv_2`` 0.374 ns into 35 fF and three inputs
     - ``make check-spare-drive``
   * - tap drivers
     - read select ``and3_1`` short at 15.6 fF
     - 212 of 213 take 35 fF within 0.5 ns; the trigger gate 0.579 ns, **pending**
     - spare reach check
   * - function
     - locked 1.1 bench
     - locked 1.2 bench, twelve runs on RTL and netlists; coverage 608/608 lines, 230/230
       branches; mask mutants 10 of 10
     - sign-off, ``make check-mask-mutants``; in CI
   * - every other target of 1.1
     - met
     - met: IR 0.357%, power 160.4 mW, 20 scan chains flushed with the spare flip-flops,
       reset-X, netlist latency 14 cycles with spread 0, 69 buses, utilisation and channels
     - sign-off, own checks

Release 1.2
-----------

:Release commit: f30c5f3
:Run record: ``runs/release_1_2.rst``

Release 1.2 adds one register field, ``CTRL.l1_mask``, which holds off L1 triggers while the
run control rewrites ``L1_LATENCY`` or clears the counters, without stopping stub finding. It
is made as an ECO on the routed 1.1 top. The 1.1 RTL, bench, constraints and flow stay as they
are, the RTL and bench changes are patches in ``eco/``, and the ECO stage in ``flow/eco/``
rewires the top's database. Both are kept in f30c5f3, and release 1.3 took them out. The
spares could not carry the change within the slew limit, so the release is **not
metal-only**. It uses two spare cells (the mask register and its hold mux) and three new cells
in place of four fill cells (a buffer that drives the mask to the register file, the trigger
gate and the read-back). The record holds the study and the five routed attempts.

From a clean checkout of e7210e7 with an empty build folder,
``make signoff SIGNOFF_FLAGS=--record`` took 62 minutes at 8 threads, beside a CI run. It gave
SIGNOFF PASS for the region (28 checks) and the 1.1 top (30 checks), and SIGNOFF OPEN for the
ECO top, where 30 checks pass and ``frozen`` is open on ``base_layers`` alone. Every own check
passed on both tops, ``check-eco-mutants`` included. The region's and the 1.1 top's final DEFs
are those of release 1.1, byte for byte.

The release run, ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` from a clean checkout of
f30c5f3 with an empty build folder, took 58 minutes. It gave SIGNOFF PASS for the region (29
checks) and the 1.1 top (31 checks), and **SIGNOFF FAIL for the ECO top**: 31 checks pass, the
record against ``runs/signoff.csv`` among them, and ``frozen`` fails on ``base_layers``, since
the release bars admit no open item. Every own check passed on both tops, and the final DEFs
of all three layouts matched the recorded run byte for byte (ECO top b50a9873cb5d...).
``check-eco-nets``, added after f30c5f3, passes on that run's report. Release 1.2 is therefore
the design of f30c5f3, not signed off at the ECO top. The commits after it change documents,
excerpts and CI and add ``check-eco-nets``, not the layouts. The excerpts of the three runs
are kept in f30c5f3.

These items were closed:

* the function with its tests: twelve bench runs, and ten mutants of the patch's own lines,
  all caught
* the patches applied to a copy, with the 1.1 sources and layouts unchanged
* the ECO's reference netlist and the feasibility study
* the ECO stage, with its nets routed apart from every other net (``nets_rerouted`` 13, the
  ECO's own nets, and the trunk to each region pin unchanged to the ps), and no diode
* the ECO top's sign-off configuration with its ``[frozen]`` table, its own checks and the
  hand-off views from the ECO top
* review rows E1 to E5 in :doc:`design_review`

These items stayed open, or were weaknesses found:

* The ECO top fails ``frozen``'s ``base_layers`` with three new cells, listed with their
  places in ``signoff/pending``. With it open, the ECO top cannot pass the release bars. The
  next derivative's spare mix needs a buf_4-strength driver, an and2b and an o2bb2a within
  30 um of the register file's read mux and of the trigger's loads.
* The write select, a 1.1 inv_1 that now also drives the spare hold mux 150 um away, is at
  0.449 ns, 1 ps inside the ECO's own limit of 0.45 ns (the SDC's is 0.5 ns).
* The bench leaves triggers inside the window of a mask-changing write unchecked, which the
  window rule allows either way.
* ``check-eco-mutants`` (about 5 minutes) runs in ``make signoff``, not in CI.
* The 1.1 items top cell count and flat setup stay open.

Release 1.3 puts the mask into the RTL, so these items of the ECO top no longer apply from
then on.

The targets of release 1.2 are the figures of f30c5f3, whose ECO targets left the head in
release 1.3.

.. list-table::
   :header-rows: 1
   :widths: 18 22 40 20

   * - target
     - 1.1 top
     - ECO top
     - run
   * - base layers
     - routed 1.1 top
     - **missed**: three new cells in place of four fill cells (buf_4, and2b_4, o2bb2a_1);
       ports, pins, pin order, outline, placement and clock tree kept. **Pending**
     - sign-off ``frozen``
   * - wiring
     - routed 1.1 top
     - ``nets_rerouted`` 13, the ECO's own 13 nets; no diode
     - sign-off ``frozen``, ``antenna``
   * - cells
     - 15,480 placed, 187 spares
     - 15,483 placed (three new), 185 spares; used and left by cluster in
       ``build/eco/reports/spares.rpt``
     - ``make eco-top``
   * - setup, slow, top sign-off
     - +1.068 ns
     - +1.068 ns, equal to the 1.1 top's in the same run (at least +1.048)
     - sign-off ``slack``
   * - hold, fast, top sign-off and flat
     - +0.083 / +0.097 ns
     - +0.083 / +0.097 ns (at least +0.030)
     - sign-off, ``make eco-checks``
   * - flat setup, slow
     - +0.093 ns
     - +0.093 ns (no worse)
     - ``make eco-checks``
   * - trunk to each region pin
     - 1.586, 1.564, 1.569, 1.591 ns slow
     - the same at each pin to the ps, at both corners (within 10 ps)
     - ``make eco-top`` clock reports
   * - ECO nets' slew, slow
     - --
     - worst 0.449 ns (the ECO's own limit 0.45 ns, the SDC's 0.5 ns)
     - ``build/eco/reports/nets.rpt``, sign-off ``electrical``
   * - region
     - signed off
     - final DEF identical to 1.1's, sign-off PASS
     - release run
   * - function
     - locked bench passes
     - twelve runs pass on the patched RTL; the patch's own mutants 10 of 10; coverage 608 of
       608 lines, 230 of 230 branches; drawn mutants 30 of 30 and 20 of 20
     - sign-off, ``make check-eco-mutants``; in CI
   * - sign-off
     - PASS, PASS
     - FAIL under the release bars (OPEN with ``--record``), with the region and the 1.1 top
       PASS: 31 checks pass and ``frozen`` fails on ``base_layers``
     - release run on f30c5f3
   * - every other target of 1.1
     - met
     - met on the ECO top: scan shift of 20 chains with the used spare flip-flop, reset-X,
       netlist latency 14 cycles with spread 0, 69 buses, utilisation, clocks
     - ``make eco-checks``

Release 1.1
-----------

:Release commit: 5bb26fa
:Run record: ``runs/release_1_1.rst``

Release 1.1 keeps the function, floorplan, pins and port budgets of 1.0 and rebuilds the top's
clock, buffering and test-signal distribution by plan. It has a fixed ``clk_core`` trunk of
inverters with taps for the regions and for groups of top sinks, planned repeaters on the long
buses and a shorter read-bus order, planned trees for ``scan_en``, ``test_mode`` and the
resets with a scan mode of the flow's own, spare-cell clusters at both levels, and the top's
IR drop fed at both ends of every met5 strap.

From a clean checkout of 5bb26fa with an empty build folder,
``make signoff SIGNOFF_FLAGS=--release`` gave SIGNOFF PASS at both levels (region 29 checks,
top 31 checks), and every own check passed. The run took 29 minutes at 8 threads, beside a CI
run, and gave the same final DEFs at both levels, byte for byte, as the recorded run. The run
record has the before-and-after table against 1.0. The excerpts of both sign-off runs were
committed in ``runs/signoff_region.txt`` and ``runs/signoff_weymouth.txt`` as of 5bb26fa. The
commits after 5bb26fa change documents, excerpts, comments of the ECO script (its rebuilt DEF
is the same) and the budget table's reader, not the layouts. At this release the testbench,
its model and the region's bench were locked, and the only RTL change since the freeze was the
read-bus order, named in :doc:`specification`.

These items were closed: the clock trunk (region pins at 1.564 to 1.591 ns slow and 0.621 to
0.633 ns fast, each within 38 ps over runs 44 to 55), balancing of every top register with the
regions', the planned repeaters and read-bus order, the scan mode and test-signal trees, the
top-logic guide judged at global route, spare cells, the strap-end IR feed, hold of at least
+0.030 ns at both levels and flat, setup no worse at both levels' sign-off, and review rows T1
to T7 in :doc:`design_review`.

These items stayed open, or were weaknesses found:

* The top has 15,480 cells against at most 15,400 (best 15,413), from 19,428 in 1.0. It stays
  in ``signoff/pending`` with what limits it.
* Flat setup is +0.093 ns against +0.189 ns in 1.0, on the regions' own path. The region's
  extraction now counts via resistance and its ECO pads hold to 0.05 ns, and the share of each
  was not measured. It stays in ``signoff/pending``.
* Region control mutant 92 survives, argued in review row M4. At the release, sign-off counts
  the top's bench alone (16 of 20 control mutants of the region).
* The SRAM has a typical Liberty view only, so every path that touches it is an estimate.
* The placed-region equivalence job in CI runs on a netlist copy without the spare cells, with
  the control rule off.
* Sign-off's mutant check sets aside four top mutants by rule, without proof.
* Metal density is not checked.

Release 1.0
-----------

:Release commit: 877fc27
:Run record: ``runs/release_1_0.rst``

Release 1.0 is the design of commit 877fc27, signed off at both levels from a clean checkout
with ``make signoff SIGNOFF_FLAGS=--release`` in 27 minutes. The closure of its outline is in
``runs/outline_closure.rst``.
