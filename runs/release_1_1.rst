Release 1.1 run record
======================

Release 1.1 keeps the function, floorplan, pins and port budgets of 1.0 and rebuilds the top's
clock, buffering and test-signal distribution by plan. The layouts were built and signed off
with ``make signoff SIGNOFF_FLAGS=--record`` on commit 1c0d9ea (figures in
``runs/signoff.csv``), and then again from a clean checkout of 5bb26fa with an empty build
folder, ``make signoff THREADS=8 SIGNOFF_FLAGS=--release``: SIGNOFF PASS for the region (29
checks) and the top (31 checks), and every own check passed. The run took 29 minutes at 8
threads, beside a CI run, and gave the same final DEFs at both levels, byte for byte, as the
recorded run. Every layout run is a row of ``runs/runs.csv``, the last being top_route_55.
The commits after 5bb26fa change documents and excerpts, comments in the ECO script (its
rebuilt final DEF is the same), and the budget table's reader of included configurations.

What changed
------------

* The clk_core trunk (``flow/top/clock_trunk.tcl``) is built of fixed inverters before global
  placement: one beside the pin, one at the foot of the north strip, and one for each half of
  the die on corridor 1, corridor 2 and the strip. Their taps feed the four region pins and 21
  groups of top sinks. The tree builder builds only below the group roots and the clock gates,
  and delay cells between each group's tap and its root clock the top's registers 0.1 ns
  after the regions' registers. The SRAMs' write ports, which the regions write, are clocked
  with the regions. Buffers were tried first (2.24 ns with four stages, and 0.554 ns of slew
  at sign-off on the long vertical wire); inverters cost 0.3 to 0.4 ns a stage there.
* The long buses get planned repeaters (``scripts/repeater_plan.py``, ``flow/top/repeaters.tcl``),
  and the read bus runs outer1, inner1, inner0, outer0, outer3, inner3, inner2, outer2.
* ``scan_en``, ``test_mode`` and the resets get planned trees (``flow/top/test_tree.tcl``), and
  the flow times them in a scan mode of its own at 50 ns (``flow/top/scan_mode.tcl``) while its
  functional mode holds them as sign-off does.
* Setup repair after the tree sizes cells only. With buffering too it rebuilt the whole top for
  one end that missed by 0.145 ns (1,470 more buffers, top_route_30).
* The slew margins come from ``make slew-gap`` and ``slew-gap-groute`` (90% of the nets near the
  limit within 1.21 and 1.10 times their estimate), with the ECO repairing every routed top at
  10% slew and 40 ps hold margin. Sign-off read slews up to 8% above the flow's extraction
  (0.503 against 0.465 ns on one pin in top_route_54).
* The hit links' port buffers are ``clkdlybuf4s15_1`` cells. Without them the hit bits took 140
  to 890 hold buffers (top_route_27, 44 to 47), and the larger ``dlygate4sd1_1`` cost sign-off
  setup 0.18 ns (+0.882 ns in top_route_52).
* Spare-cell clusters stand at both levels (``flow/common/spares.tcl``), and the top's IR drop is
  judged with feed points at both ends of every met5 strap (``signoff/weymouth_feed.toml``,
  ``runs/ir_feed_study.rst``).
* The region's extraction counts via resistance, and its ECO pads hold to 0.05 ns while keeping
  setup, which took region sign-off hold from +0.023 to +0.037 ns.

Before and after
----------------

Cells leave out taps, fill, macros and spares. 1.0 is run top_route_23 on 877fc27, 1.1 is
top_route_55 (``make cell-growth``).

=================================  =========================  =========================
figure                             1.0                        1.1
=================================  =========================  =========================
top cells: place, cts, groute,     14,482, 18,416, 19,293,    14,332, 14,917, 15,332,
final                              19,428                     15,480
logic and tie cells                9,042                      9,107
port buffers                       613                        611
planned repeaters                  0                          1,570
planned trees (scan_en,            0                          464 (267, 15, 182)
test_mode, resets)
clock tree                         490                        538 (33 trunk and taps, 57
                                                              roots and delay cells)
hold buffers                       1,138                      330
repair buffers                     8,006                      2,669
antenna cells                      136                        188
spare cells                        none                       187 at the top, 99 a region
region cells, final                16,829                     16,907
all cells                          86,744                     83,108
trunk to the region pins, slow     3.49 to 3.56 ns, 2.5 to    1.564 to 1.591 ns, each pin
                                   3.4 ns between runs        within 38 ps in runs 44 to 55
trunk to the region pins, fast     not recorded               0.621 to 0.633 ns
top register insertion, slow       5.19 to 5.51 ns (mean      3.12 to 3.44 ns (mean 3.28)
                                   5.35)
region registers against the top   -0.04 to -0.11 ns          -0.09 to -0.12 ns
mean, slow
sign-off slack, region             +0.067 / +0.023 ns         +0.070 / +0.037 ns
sign-off slack, top                +1.064 / +0.014 ns         +1.068 / +0.083 ns
flat timing                        +0.189 / +0.012 ns         +0.093 / +0.097 ns
top IR drop                        0.043% (whole straps)      0.356% (strap ends)
power, typical, bench workload     157.7 mW                   160.1 mW
=================================  =========================  =========================

Slack is setup at the slow corner and hold at the fast corner.

==========================  =====  =====  ===========================================
hold buffers by group       1.0    1.1    note
==========================  =====  =====  ===========================================
SRAM inputs                 292    66     write ports clocked with the regions
region inputs               279    0      hit-link delay cells, regions 0.1 ns ahead
flip-flops                  353    132
scan inputs                 215    2
top outputs                 0      130    stub and L1 outputs, counted apart in 1.1
==========================  =====  =====  ===========================================

==================================  =====  =====================================
repair buffers by net group         1.0    1.1 (planned cells in brackets)
==================================  =====  =====================================
top logic's own nets                2,693  1,328
read stations to the L1 readout     1,653  403 (686)
region SRAM writes                  597    1 (238)
``scan_en``                         540    2 (267)
concentrator                        423    285
control bus to the regions          423    36 (232)
L1 readout                          311    28 (110)
stub stations to the concentrator   286    64 (152)
SRAM read data                      284    74
region boundary buses               273    46 (152)
scan chains                         233    108
register file                       173    114
resets, ``test_mode``, ports        117    180 (197)
==================================  =====  =====================================

What is still open
------------------

* The top has 15,480 cells against at most 15,400 (best 15,413 in top_route_52). The last
  runs of nearby settings spread by about 100 cells. What remains is the logic, the planned
  cells and 1,328 repair buffers on the top logic's own nets. A denser top-logic guide added
  repair buffers and overflowed (top_route_40 at 30%, 41 at 15%). The row stays in
  ``signoff/pending``.
* Flat setup is +0.093 ns against +0.189 ns in 1.0, on the regions' own path from
  ``u_slots.later_bank`` to ``u_pairs.match_q``. The region's extraction now counts via
  resistance, which 1.0 left out, and its ECO now pads hold to 0.05 ns; how much each costs
  was not measured. The region's own sign-off reads +0.070 ns. It stays in
  ``signoff/pending``.
* The placed-region equivalence job in CI runs on a copy of the netlist without the spare
  cells (``scripts/drop_spares.py``).
* The trunk's delay repeats exactly from the same inputs. Across the eleven routed runs 44 to 55,
  with different settings around it, each region pin moved by at most 38 ps at the slow corner
  and 13 ps at the fast one.
* Sign-off's mutant check sets aside four top mutants by rule, without proof (10, 91, 100,
  102), as in 1.0.
* Metal density is not checked; sign-off's ``[decks] density`` would need metal fill first.
