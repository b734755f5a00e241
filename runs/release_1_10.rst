Release 1.10: a core reset in the clk_reg cycle after reg_ack is launched
=========================================================================

Release 1.10 mends one fault of the top's RTL (review row F3) and one sentence of the
interface. The region's RTL, layout and views are release 1.8's (its final DEF is 1.8's,
b57e118525ca...), and the top is laid out again by the 1.9 flow with one change to the sizing
of tap drivers. Layouts are from commit 20a01f3 (runs region_18_21 and top_20_3).

The fault
---------

The host sees ``reg_ack`` at the rising edges of ``clk_reg``, and an access counts as
acknowledged once ``reg_ack`` has risen for it. A core reset clears ``reg_ack`` at once and
reaches the register port through ``u_link_sync``, so ``link_up`` falls at the second clk_reg
edge after ``rst_core_n`` falls. Release 1.9 dropped an acknowledge taken at the edge at
which ``link_up`` falls or at the edge before. With ``reg_ack`` launched at edge E and the
reset between E and E+1, ``link_up`` falls at E+2: the acknowledge of E was kept, though the
host's edge E+1 found ``reg_ack`` at 0. The access then counted as done: a pending write was
not carried out after the reset, which had cleared it, and a pending read was acknowledged
after the reset with its data from before it.

The bench did not see it. Its host sampled ``reg_ack`` at the falling edge of ``clk_reg`` and
counted an access as acknowledged from the moment ``reg_ack`` rose, and the resets run's core
resets, three core cycles apart from the wait for the acknowledge, end about 440 ns after the
request and never reached that cycle.

Bench (11f481d)
~~~~~~~~~~~~~~~

* The host acts on ``reg_ack`` and ``reg_rdata`` as they stand at each rising edge of
  ``clk_reg`` (the value at the falling edge before, cleared if ``reg_ack`` falls in the low
  half) and drives at the falling edge after, as the interface's port timing gives. It answers
  one clk_reg cycle later than before.
* An access counts as acknowledged from the first rising edge that finds ``reg_ack`` at 1;
  one still pending at a core reset must be carried out after it.
* ``+test=resets`` gains, for each of ``CTRL``, ``BEND_LO``, ``BEND_HI``, ``TIME_WIN``,
  ``TOT_WIN`` and ``L1_LATENCY``, a core reset whose pin falls 1 to 6 core cycles after
  ``reg_ack`` rises (13 to 93 ns, before the host's next edge), released in either phase, in a
  write, which a read must then return, and in a read after a write of the same value, which
  must return the value after the reset. The run fails unless all twelve resets fell in that
  window. These resets place no hits before the first processed crossing, so the run's count
  of such releases stays three.

The bench files changed by added lines only (``make check-bench-additions`` against 34e4722:
74 lines added to ``tb/weymouth_tb.sv``).

On 11f481d, the new bench with release 1.9's RTL, ``+test=resets`` fails. The bench prints
its first 60 errors; with that limit raised in a copy of the bench and nothing else changed,
the run ends with 322 errors: 13 register reads, 303 output frames and 6 event headers. All
six writes read back their reset values (``CTRL`` 0001 for 0015, ``L1_LATENCY`` 0064 for the
clamped 0100), all six reads return the value from before the reset, and the twelfth reset of
the existing loop of twelve loses its ``TIME_WIN`` write; the frames follow the lost
``TIME_WIN`` and ``CTRL`` writes and the headers the lost ``L1_LATENCY`` write. The message of
11f481d gives 314 errors, the count of a draft of the step without the write before each read.

The mend (5723eb2)
~~~~~~~~~~~~~~~~~~

``acked_before`` in ``top_reg_port`` is three deep, and as ``link_up`` falls an acknowledge
taken at that edge or at either of the two before it is dropped (``unshown``); the access goes
to the core again after the reset. One taken earlier was seen at an edge before the reset and
is kept. With the mend ``+test=resets`` passes, with all twelve resets in the window, and so
do the other eleven runs in Verilator, the twelve in the simulator (``make bench-sim``) and the
48 runs from random start states (``make bench-start``). ``make check-reset-crossings`` passes
(1,391 registers, none failing), and ``make interface-figures`` gives the figures of 1.9
(``runs/interface_figures.txt``, on db63824).

What the mend does not cover, found by reasoning and not simulated:

* A core reset that falls within a flip-flop's resolution time of the host's edge E+1 can
  count either way, since ``u_link_sync`` samples the reset at the same edge: the access is
  then acknowledged after the reset with its data from before it, or carried out again.
* A register-port reset while ``clk_core`` is stopped, as in 1.9: an access that the host
  starts before ``clk_core`` runs again can be performed before and again after the core
  clears its side of the handshake.

The bench's self-test stand-in (``make bench-selftest``) still fails ``+test=resets`` clean,
as in 1.9, and passes the other eleven runs.

Interface
---------

The fast-command section said that a trigger taken in the 12 cycles after a core reset gives
label 0. It now says that such a trigger gives an incomplete event, with label 0 if its
crossing comes before the first crossing that the block processes, as the specification's L1
ring gives (42190a2).

Layout runs
-----------

==================================  ==============  ==============
figure                              top_20_1        top_20_3
                                    (8340f2f)       (20a01f3)
==================================  ==============  ==============
flow setup / hold, final            +1.158 /        +1.111 /
                                    +0.085 ns       +0.085 ns
tap drivers, worst with the branch  0.536 ns        0.442 ns
(sign-off extraction, limit 0.5)    (xnor2_4)
==================================  ==============  ==============

Run top_20_1, the 1.9 flow on the mended netlist, signed off at both levels, but the spare
reach checks failed on one tap driver: ``_07722_``, an ``xnor2_4`` of the command decode
(``label_q[0]`` against a ``nand2``), took the 35 fF branch in 0.536 ns against 0.5 ns. It has
one load beside it, so a second stage has no far loads to take, and ``xnor2``, ``xor2`` and
``mux2i`` are the weak functions that synthesis keeps for the read stations. Placement now
rebuilds a tap driver of ``xnor2`` or ``xor2`` that falls short at its largest size as the
buffered cell of the same function, ``a2bb2o`` or ``o2bb2a`` with each input on two pins, and
sizes it again (0399a69). Run top_20_2 stopped in placement on the replaced cell, which the
guide report still held (20a01f3). In run top_20_3 two drivers were rebuilt, placement left
no tap driver short of the flow's 0.44 ns, and the routed spare reach check gave a worst of
0.442 ns.

Cells and hold padding
~~~~~~~~~~~~~~~~~~~~~~

From ``make cell-growth`` (placed cells, spares, taps and fill aside):

==============================  =========  =========  =========
class, group                    top_19_3   top_20_1   top_20_3
==============================  =========  =========  =========
synthesized and rebuilt logic   8,463      8,501      8,501
clock tree buffers              487        490        439
hold buffers, region inputs     292        106        19
hold buffers, flip-flops        105        134        136
all, spares aside               14,162     14,139     13,882
==============================  =========  =========  =========

Synthesis gives 8,504 cells (1.9: 8,479); the port's third ``acked_before`` stage is one of
them. Runs top_20_1 and top_20_3 differ only in the two rebuilt tap drivers, yet the tree
builder gave them 490 and 439 buffers, and the hold buffers on the regions' inputs, which
follow the regions' registers' fast arrival against the top's mean (+0.011 to +0.037 ns in
top_20_3, +0.033 to +0.055 ns in top_19_3), fell from 106 to 19. The 287 hit-link pads of
1.9 are within that spread between nearly equal placements; what in the placement moves the
tree that much was not traced. The cell bar is 14,220 (release 1.3's 14,200 and 20 cells that
the stub mask and the second stages add; 1.9: 23).

Sign-off
--------

The recorded run (``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` on cd81794, in a build
folder that held the region and synthesis of 8340f2f and top_20_3's layout) gave SIGNOFF PASS
for the region (28 checks, setup +0.028 / hold +0.036 ns, as 1.8) and the top (30, +1.153 /
+0.079 ns), and renewed ``runs/signoff.csv`` (d5c5cd7). Final DEF sha256 region
b57e118525ca..., top 5170dbe80fcb.... Sign-off's mutants: region 100% and 95% of the control
mutants (survivor 95), top 100% and 100%; coverage 100% of lines and branches at both levels;
power 17.00 and 164.49 mW; static IR drop 0.007% and 0.372%.

Of the 32 own checks, 30 passed; ``check-region-insertion`` ended OPEN on ``region-insertion``,
with 1.8's figures, and ``check-spare-reach-routed`` on ``spare-tap-list``, so ``make signoff``
ended ``not signed off``. Figures of the own checks: flat setup +0.624 ns (slow) and hold
+0.075 ns (fast); top register skew 0.277 ns slow and 0.131 ns fast; trunk +18 to +27 ps
against 1.3's layout; top cells 13,882 against the bar of 14,220; top spare reach 48.1 um, tap
drivers within 0.442 ns; mask mutants 44 of 44; region check 56 of 56; reset crossings none;
20 chains flushed in 2,302 cycles (chain 19, on ``clk_reg``, now 49 flip-flops).

A recorded run on 8340f2f with top_20_1's layout gave SIGNOFF PASS for both levels (top
+1.167 / +0.079 ns), but ``check-spare-reach`` and ``check-spare-reach-routed`` failed on the
``xnor2_4`` above, ``check-spare-reach-tests`` failed since the check failed with only its
forced net pending, and ``check-bench-additions-tests`` failed: its path missing at the base
was ``scripts/reset_crossings.py``, which the new base 34e4722 holds. The test now names a
path that no commit holds (aaa70ef).

The release run (``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` from a clean checkout of
e2a3f2f with an empty build folder, 41 minutes beside CI) gave SIGNOFF PASS for the region (29
checks) and the top (31, the record included), with the recorded run's final DEFs (region
b57e118525ca..., top 5170dbe80fcb...) and the same figures. Its own checks ended as the
recorded run's: 30 of 32 passed, and ``check-region-insertion`` and
``check-spare-reach-routed`` ended OPEN, so ``make signoff`` failed. Under the release bar
sign-off's region mutants read 100% and 16 of 20 control mutants (95, 101, 104 and 107
survive the top's bench, as in 1.9's release run), and the top's 100% and 100%. The excerpts
in ``runs/signoff_region.txt`` and ``runs/signoff_weymouth.txt`` come from this run.

CI (``.ci/run`` from a clean checkout with an empty HOME) passed its 21 steps in 646 s on
e2a3f2f, beside the release run, and in 615 s on cd81794, beside the recorded run; each step
stayed within its budget.

No ECO or metal-change script was written for this release, and none that the tree holds was
made obsolete by it: the top is laid out again by the flow.

Open
----

* ``region-insertion`` and ``region-slack``, and side a's fast capture clocks, stand as in
  1.8, since the region is 1.8's.
* ``spare-tap-list``: the register file's tap list holds 181 nets against the floor of 187
  (release 1.3's 182 plus the stub mask's 5).
* The two weaknesses of the handshake found by reasoning (above).
* Region control mutant 95, the all-regions stub-mask step, the best-match search and the
  bench self-test's ``+test=resets`` run stand as in ``tb/README.rst`` and the README.
