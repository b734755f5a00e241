Release 1.9: resets across the register-port handshake, and BC0 in phase 1
=========================================================================

Release 1.9 mends two faults of the top's RTL (review rows F1 and F2) and states in the
interface what a reader had to guess. The region's RTL, layout and views are release 1.8's
(its final DEF is 1.8's, b57e118525ca...), and the top is laid out again by the 1.8 flow with
the changes below. Layouts are from commit 8c7eaa8 (runs region_18_21 and top_19_3).

Resets across the register-port handshake
-----------------------------------------

``make check-reset-crossings`` reads the RTL with Yosys (``read_slang``, then ``proc``,
``flatten``), gives each register the clock port that reaches its clock pin through clock gates
and the reset ports that reach its asynchronous reset through the reset synchronisers, and
fails on a register that takes data, an enable or a clock-gate enable from one that the other
domain's reset clears while its own reset does not. Synchroniser first stages (``*.meta`` of
``sync_cell`` and ``reset_sync``) are left out. On the RTL of 70b7af7 (release 1.8 and the
commits after it) it lists::

   reset crossings: 11 registers cleared by rst_core_n take data or an enable from registers that the other domain's reset clears
   reset crossings: 3 registers cleared by rst_reg_n take data or an enable from registers that the other domain's reset clears
   RESET CROSSINGS FAIL (14 registers)

The eleven are ``enable``, ``l1_mask``, ``stub_mask``, ``bend_lo``, ``bend_hi``, ``time_win``,
``tot_win``, ``latency``, ``dropped_count``, ``zero_tot`` and ``core_rdata``, which took the
request's address, flag and data (cleared by ``rst_reg_n``) and the enable from
``request_seen`` and ``core_ack`` (cleared by the link reset of both pins). The three are
``request``, ``acked`` and ``reg_rdata``, which took the acknowledge synchroniser's output
(cleared by the link reset) and ``core_rdata`` (cleared by ``rst_core_n``). The check's tests
(``make check-reset-crossings-tests``) read that RTL from git and require these fourteen, and
see the check fail on a netlist cut short, a missing one, one whose registers have no reset and
a clock with no register.

The mend (3c0efe0):

* ``request_write``, ``request_addr`` and ``request_wdata`` load only as a request starts
  (``launch``), and they and ``core_rdata`` are on no reset.
* Each side's handshake state is cleared by its own reset only. Each side takes the other's
  link reset (``reset_sync`` of both pins in its own clock, low from the moment either falls)
  through a ``sync_cell`` (``link_up``) and gates its view of the other side with it: the
  core's request and the port's acknowledge count only while ``link_up`` is 1.
* The core's access is ``request_ok & ~done``, where ``done`` follows ``request_ok`` and the
  core reset sets it, so the access and the clock gates it enables can only fall as that reset
  comes.
* ``reg_ack`` is still cleared at once by either reset, and nothing inside reads it. An
  acknowledge that the port takes in the two clk_reg edges before ``link_up`` falls was never
  shown on ``reg_ack``; as ``link_up`` falls, an acknowledge taken at that edge or the one
  before is dropped (``unshown``) and the access goes to the core again after the reset.

The check passes on the mended RTL: 1,390 registers, 8 first stages, none failing.

A first version without the dropped acknowledge failed ``+test=resets``: the write of
``BEND_HI`` = 3 had reached the core and its acknowledge the port's synchroniser 0.07 us before
``rst_core_n`` fell, the port took it in the next edges, and ``reg_ack`` rose after the reset
although the reset had cleared the write; the model, for which an access pending when the
reset comes is carried out after it, read 3 and the design 4. The bench's new step, twelve core
resets three core cycles apart through a write's handshake, catches the same version in its
own windows (``make bench`` with ``unshown`` forced to 0: 292 errors, among them the step's).

What the mend does not cover, found by reasoning and not simulated:

* An acknowledge and a core reset within a flip-flop's resolution time of one clk_reg edge
  may count either way: the access is then acknowledged after the reset with its data from
  before it, or carried out again.
* A register-port reset while ``clk_core`` is stopped is seen by the core only once
  ``clk_core`` runs again. An access that the host starts before then can be performed before
  and again after the core clears its side of the handshake; a write is then written twice
  with the same value.

Sign-off's ``crossings`` check does not judge reset crossings, so the ``qualified`` entry of
``signoff/weymouth.toml`` now gives both the clocks and the resets as its reason and names the
check.

BC0 in phase 1
--------------

``top_ctrl`` forms a trigger's label in the trigger's own cycle, and ``CROSSING`` read the
label that phase 0 formed before a BC0 in phase 1 set it to 0. The readout now keeps which
slot it loaded in the cycle before; when BC0 comes in phase 1 (``relabel``), that slot's header
takes label 0 and its selected crossing the same offset, 0 minus ``L``. ``CROSSING`` takes a
crossing's label once its phase 1 has passed, so it shows the latest crossing whose phase 1
was presented at least three cycles before.

The bench now sets the label of a trigger in phase 0, and the ``CROSSING`` value of that cycle,
to 0 when BC0 comes in phase 1, and ``+test=commands`` gains a trigger in phase 0 with BC0 in
phase 1 alone and with a trigger (the two crossings of the fault) and BC0 in phase 1 of 800
crossings under random triggers and 12 reads of ``CROSSING``. On the RTL of 70b7af7 the run
fails with 25 errors, 19 headers and 6 of the 12 reads; on the mended RTL it passes.

Interface figures
-----------------

``make interface-figures`` measures at the ports of the mended RTL (``runs/interface_figures.txt``,
on e29ad43): a trigger's header is offered 18 cycles after the trigger, 15 when the event is
incomplete, in both phases; the trigger reaches the readout in ``t+2``; ``reg_ack`` rises at the
fifth clk_reg edge after ``reg_req`` at every one of 34 start offsets, and falls at the first
edge with ``reg_req`` at 0. The interface states these figures.

Layout runs
-----------

The flow met four guards of its own on the new netlist, each mended in the flow:

* placement expected six synchronisers in the scan chains and found eight, with the two new
  ``sync_cell`` instances (61cd70d);
* the trigger gate, one ``and3b_4`` in 1.8, is a ``nand2`` into an ``or2`` in the new netlist,
  and the second stage's search found no gate with the three register inputs; it now follows
  gates that feed the gate alone (bfe609f);
* the cell bar's count of the stub mask's cells stopped on a hold mux built of a ``nand2`` and
  two gates behind it, which now counts as hold muxes (eafe83d);
* the spare reach check's floor on the register-file tap list (below).

=====================================  ==============  ==============  ==============
figure                                 top_19_1        top_19_2        top_19_3
                                       (bfe609f)       (f25e0df)       (8c7eaa8)
=====================================  ==============  ==============  ==============
setup repair margin                    0.1 ns          1.1 ns          1.1 ns
flow setup / hold, final               +0.668 /        +1.167 /        +1.167 /
                                       +0.112 ns       +0.106 ns       +0.106 ns
cells as placed, spares aside          14,513          14,163          14,162
antenna pins in OpenROAD's check       --              1               0
=====================================  ==============  ==============  ==============

Run top_19_1 left 40 endpoints under +1.0 ns on sign-off's extraction, the worst +0.770 ns:
the ``l1_data`` paths from ``l1_ready`` through the output buffer's 12-way read mux and the
concentrator's second-pair paths, both unchanged in the RTL. In 1.8 they stood above +1.15 ns
with the same 0.1 ns repair margin, so the difference is the new netlist's synthesis and
placement. The top's target is +1.0 ns at sign-off, so repair after the clock tree and on the
global routes now keeps 1.1 ns in hand (f25e0df).

Run top_19_2 failed sign-off's ``antenna`` check on one net, ``_01075_`` into
``u_region1/ft_in_data[3]``: its met3 side-area ratio read 736 against 400. The layout tool's
own check, which the flow ran, passed it; OpenROAD's check on ``route.def`` and ``final.def``
found it. The extraction of ``route.def`` now runs that check, the ECO puts a ``diode_2``
beside each pin it lists, and the extraction of ``final.def`` stops on any that remains
(8c7eaa8). Run top_19_3 is top_19_2 with that diode.

Cells against 1.8
~~~~~~~~~~~~~~~~~

To compare by class, release 1.8's top was laid out again from a checkout of 19e211e on the
same region build (final DEF afcd283670ee..., 1.8's) and counted with ``make cell-growth``:

==============================  ======  =========  =========
class, group                    1.8     top_19_1   top_19_2
==============================  ======  =========  =========
synthesized and rebuilt logic   8,246   8,463      8,463
clock tree buffers              437     487        487
hold buffers, region inputs     49      316        292
hold buffers, flip-flops        126     89         105
hold buffers, all groups        251     503        494
repair buffers, all groups      1,533   1,888      1,531
antenna diodes and buffers      193     171        187
all, spares aside               13,653  14,513     14,163
==============================  ======  =========  =========

Synthesis gives 8,479 cells against 1.8's 8,249: the request registers' load enables, the
header's relabel (a subtractor and a mux for each slot), ``CROSSING``'s own register and the
synchronisers. The hold buffers on the region inputs all sit on the hit links: 287 of the 292
drive ``hit_*`` pins of the regions (1.8: 49 of 49). Those paths start at the ports with an input
delay of 0 ns against the top's mean register arrival, and at the fast corner the regions'
registers sit +0.033 to +0.055 ns after that mean, against +0.016 to +0.040 ns in 1.8 (the top's
clock reports), so about 15 ps more of their hold is padded. Why the mean moved, and why the
clock tree has 50 more buffers, was not traced. The cell bar of 14,223 (release 1.3's
14,200 and 23 cells that the stub mask and the second stages add) holds for top_19_2.

The spare reach check's floor
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The register file's tap list is every gate in the input cone of its settings and read data.
In the new netlist it holds 174 nets against 189 in 1.8, below the floor of release 1.3's 182
plus the stub mask's 8: the write decode is built from the synchronised request, ``link_up``,
``done`` and ``request_write`` with fewer gates (1.8: 14 decode nets that reach every setting,
1.9: 4). Every one of the 174 drivers takes the 35 fF branch within 0.486 ns. No logic is added
to lengthen the list. The floor stays, the row ``spare-tap-list`` in ``signoff/pending`` names
the miss, and the check now ends OPEN on such a row (its tests see the floor raised by 1,000
nets fail, and end OPEN with both parts pending).

Sign-off
--------

The recorded run (``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` on 0a7c607, in a build
folder that held the region and synthesis of the runs before it and top_19_3's layout) gave
SIGNOFF PASS for the region (28 checks, setup +0.028 / hold +0.036 ns, as 1.8) and the top
(30, +1.168 / +0.106 ns), and renewed ``runs/signoff.csv`` (55590a2). Final DEF sha256 region
b57e118525ca..., top 88f5a642d31a.... Sign-off's mutants: region 100% and 95% of the control
mutants (survivor 95, 80% by the top's bench alone, which binds at a release), top 100% and
100%; coverage 100% of lines and branches at both levels; power 17.08 and 165.09 mW; static IR
drop 0.007% and 0.374%.

Of the 32 own checks, 30 passed; ``check-region-insertion`` ended OPEN on ``region-insertion``,
with 1.8's figures, and ``check-spare-reach-routed`` on ``spare-tap-list``, so ``make signoff``
ended ``not signed off``. Figures of the own checks: flat setup +0.624 ns (slow) and hold
+0.054 ns (fast); top register skew 0.277 ns slow and 0.183 ns fast; trunk +11 to +24 ps
against 1.3's layout; top cells 14,162 against the bar of 14,223; top spare reach 48.1 um;
mask mutants 44 of 44; region check 56 of 56; reset crossings none; 20 chains flushed in
2,302 cycles.

The release run (``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` from a clean checkout of
34e4722 with an empty build folder, 35 minutes) gave SIGNOFF PASS for the region (29 checks)
and the top (31, the record included), with the recorded run's final DEFs (region
b57e118525ca..., top 88f5a642d31a...) and the same figures. Its own checks ended as the
recorded run's: 30 of 32 passed, and ``check-region-insertion`` and
``check-spare-reach-routed`` ended OPEN, so ``make signoff`` failed. Under the release bar
sign-off's region mutants read 100% and 16 of 20 control mutants (95, 101, 104 and 107 survive
the top's bench, as in 1.8's release run; the region bench catches 101, 104 and 107), and the
top's 100% and 100%. The excerpts in ``runs/signoff_region.txt`` and
``runs/signoff_weymouth.txt`` come from this run.

CI (``.ci/run`` from a clean checkout with an empty HOME) passed its 21 steps in 430 s on
34e4722 while the release run was going beside it, and in 533 s on 433e239 beside a layout
run; each step stayed within its budget, the new reset-crossing step at 10 and 12 s of 25 s.

Open
----

* ``region-insertion`` and ``region-slack``, and side a's fast capture clocks, stand as in
  1.8, since the region is 1.8's.
* ``spare-tap-list``: the register file's tap list is under its floor (above).
* The two weaknesses of the handshake found by reasoning (above).
* Why the top's mean register arrival at the fast corner moved about 15 ps against the
  regions', which pads 287 hit-link pins for hold against 49 in 1.8, and why the clock tree has
  50 more buffers, was not traced.
* Region control mutant 95, the all-regions stub-mask step, the best-match search and the
  bench self-test's ``+test=resets`` run stand as in ``tb/README.rst`` and the README.
