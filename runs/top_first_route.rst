Top: first route
================

The top was taken from placement through the clock trees, global and detailed routing and
the GDS for the first time. The first runs had only the region's abstract, so paths into and
out of the regions were untimed; from run 6 on the region's three timing views were read. The
timing figures are the flow's own, at the slow and fast corners on global-route estimates, or
at all three corners on extracted wires after detailed routing. Sign-off timing was run with
``signoff run signoff/weymouth.toml --only slack,electrical`` on runs 7 to 11. The rows of
``runs/runs.csv`` carry the figures of every run below. Their commit is the checkout's, and
the ``+`` marks the flow changes of this record, which were not committed yet. Runs 1 to 5
used the top netlist of placement, runs 6 to 11 the netlist synthesized at 05:56, with about
230 fewer cells.

Run 11 is the state of the flow now. A second run from the same inputs gave the same DEF.

=============================  ============================================
figure                         run 11
=============================  ============================================
cells, taps and fill aside     19,964 (14,537 after placement)
cell area                      214,824 um2
global route overflow          0
router and antenna violations  0 and 0
setup slack, sign-off          +0.306 ns
hold slack, sign-off           +0.082 ns
sign-off electrical            PASS
sign-off slack                 FAIL, on the region's own minimum period
=============================  ============================================

Congestion at north centre and in corridor 1
--------------------------------------------

The first global route overflowed by about 18,000 tracks. Nearly all of it lay in two
places: at north centre just below the guide of the top logic, and in corridor 1 under the
centre gap. The congestion report showed gcells with twice their capacity::

    violation type: Horizontal congestion
        comment: capacity:12 usage:26 congestion:14
        bbox = (1587.0000, 1752.6000) - (1593.9000, 1759.5000) on Layer -

Placement showed the cause at north centre. The guide of the top logic took only the
registers of the concentrator, L1 readout, register file and crossing logic, since a flat
netlist names only registers by their unit. Their 4,500 gates were left free and were packed
at the placer's density of 0.60 right below the guide, where repair later filled the rows to
99%. Even at a density of 0.35 (run 2), a vertical cut at x = 1350 um between y = 1800 and
2010 um was crossed by 606 nets on met1 and met3, against about 620 tracks. The fix takes every gate within three levels of the
unit's registers into the guide, makes the guide 1,000 um wide for 25% use, keeps it 10 um
below the north pins, and lowers the target density to 0.30. The share of tracks held back
from the global router was also cut (met1 to met4: from 0.6, 0.45, 0.2 and 0.15 to 0.3, 0.05,
0.05 and 0), since the top is sparse apart from its channels.

In corridor 1 the two stub stations filled the five rows under the centre gap, and the wires
from the regions' ``stub_out`` and ``ft_out`` pins fanned out sideways through them. The
stations now stand in the foot of the centre gap, just above corridor 1, each over its
region's ``stub_out`` pins, and the gap's blockage starts above them. Their stubs now pass
one station in the gap rather than in corridor 1, as ``doc/bus_plan.rst`` still says.

====  =====================================================  ==========  =========  ========
run   change                                                 overflow    setup ns   hold ns
====  =====================================================  ==========  =========  ========
1     as placed: density 0.60, guide of registers only       18,114      +1.305     +0.105
2     density 0.35, fewer tracks held back                   790         +0.973     +0.114
3     guide with its gates, 1,000 um wide                    248         +1.557     +0.116
4     stub stations in the foot of the centre gap            33          +0.553     +0.112
5     guide at 30% use                                       0           +0.540     +0.105
6     region views read                                      3
7     stations above corridor 1, guide at 25%, 10 um margin  0           +0.218     +0.110
====  =====================================================  ==========  =========  ========

Overflow is the sum over the congested gcell edges, and slack that of global routing.
Detailed routing of runs 5 and 7 to 11 ended with no violation and no antenna violation.

Scan shift hold between the clocks
----------------------------------

Sign-off of run 7 passed every functional check, but failed hold in shift mode at every
corner::

    fail hold/shift/ss_100C_1v60: -2.8975 ns (at least 0), u_reg_port.request$_DFF_PP0_/Q to
        u_reg_file.u_request_sync.meta$_DFF_PP0_/D; 70 of 7644 endpoints miss

In shift mode both clocks come from the tester in phase, so the paths between clk_reg and
clk_core are timed, while the functional constraints leave them without a hold bound. The
clk_reg tree reached its 44 registers after 2.1 ns and the clk_core tree its registers after
5.5 ns at the slow corner, since the core tree waits for the regions' insertion delay. The
clock tree stage now puts delay cells at the clk_reg root until both trees arrive together
(run 8), and a second session repairs hold with the shift constraints (run 9). The clock
report checks that the two means stay within 0.3 ns. At run 11 they differ by 0.18 ns at the
slow corner and by 0.06 ns at the fast one.

Slew into the SRAMs
-------------------

Repair on the estimates first kept no margin on slew, and run 7 left an SRAM address pin at
0.60 ns against the 0.5 ns that the SDC sets. With 20% of each limit kept in hand (run 8)
run 9 still left one at 0.51 ns, and with 30% (run 10) another came out at 0.73 ns as
sign-off reads it. That net had been given a ``clkdlybuf4s25_2`` by hold repair on the
global routes, which then drove 200 um of wire up the side of the SRAM alone. Slew and load
are now repaired once more after hold repair. Run 11 left no slew violation, in the flow's
report and in sign-off.

Region views
------------

With the region's views read, the regions' clock pins lead the top's registers by the
insertion delay that the views give. At run 11 the clock report reads, at the slow corner:

======================  ==========  ============  ==========  ==========
pin                     arrival ns  insertion ns  at flops    vs mean
======================  ==========  ============  ==========  ==========
``u_region0/clk_core``  3.867       1.557         5.424       -0.058
``u_region3/clk_core``  3.774       1.556         5.330       -0.152
======================  ==========  ============  ==========  ==========

Sign-off of runs 7 and 8 also failed slew at 148 and 183 pins, nearly all of them on the
regions' ``nbr_*_out`` outputs and the first cell that each drives (up to 0.75 ns against
0.5 ns). The region's later views drive these outputs harder, and from run 9 on the failure
was gone. Runs 9 to 11 failed one more item, which comes from the region's own view::

    fail min_period/func/ss_100C_1v60: -0.05316 ns (at least 0), u_region0/clk_core

The view gives the region a minimum period of 13.386 ns, so the region's own paths miss the
clock by 0.053 ns. This can only be mended in the region.

Open and not checked
--------------------

The worst setup paths of placement, the clock tree and global routing start at ``scan_en``
and ``test_mode``. Their input delays count from the mean clock arrival, 5.5 ns after the
edge at the slow corner, while their paths to the clk_reg registers are bounded without
clock latency. Repair after the tree therefore spends about 5,000 buffers on the ``scan_en``
tree. Sign-off holds both ports constant, and these paths are not timed there.

The sign-off of run 9 started while the region was being rebuilt and read its new views,
while run 9 itself had been built with the earlier set. Runs 10 and 11 read one set, whose
files were unchanged from the start of the run to its end. Only slack and electrical of
sign-off were run: no DRC, LVS, antenna, power, IR drop, equivalence or crossing check of
the top. Metal density fill was not added.
