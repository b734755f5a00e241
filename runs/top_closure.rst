Top closure on the rebuilt region
=================================

After the region's boundary-hit budget was rebalanced, the top stopped at global route with
one track of overflow and a setup miss. These runs found the two causes and closed both levels.
The figures are the flow's own (slow and fast corners; global-route estimates, or extracted
wires after detailed routing). Every run is a row of ``runs/runs.csv``; all layout runs are
at 8 threads.

Setup miss on the neighbour links (top_route_12)
------------------------------------------------

The worst path, -0.328 ns, ran from ``hit_outer_data[174]`` through ``u_region3`` (its
boundary hits are combinational to ``nbr_b_out``) to ``u_region2/nbr_a_in[20]``. The two pins
face each other across the 30 um channel, yet the net carried eight buffers, six of them
``buf_1`` in a chain, 1.3 ns in all. Hold at that pin had 1.18 ns to spare, so they were not
hold buffers: the top's repair had added them against the slew at the region pin. The slow
view gave ``nbr_b_out`` 0.33 ns of transition at no load, from a ``buf_1`` placed up to
125 um inside the region. With the top's limit of 0.5 ns and its repair margin of 30%, the
pin could not be mended from outside, and each repair pass added one more buffer (the log
named 90 such region pins).

Fix in the region (commit 25e99a9): ``buf_4`` output buffers, moved to the core edge beside
their pins, kept from resizing and held ``FIRM`` after legal placement (later repair had
moved them back by 95 um while only ``PLACED``), and the top's 0.5 ns limit on every region
output in both SDCs. The view now gives these pins 0.12 ns at 24 fF.

Region hold padding (region_route_4 and 5)
------------------------------------------

The rebuilt region then missed setup by 0.031 ns on nine ``nbr_a_in`` paths after its ECO.
Each held two hold buffers, 0.37 ns, with 0.11 ns of hold slack left at the fast corner,
where the margin asks 0.03 ns: hold repair pads ends beyond its margin for coupling. The ECO
stage now takes one hold buffer out of each path within 0.05 ns of a setup miss if 0.03 ns
of hold slack stays (commit 641702d). It took out 50, and the routed region came to +0.020 ns
setup and +0.035 ns hold.

Overflow by the concentrator (top_route_13 and 14)
--------------------------------------------------

With the new views the top met setup at global route (+0.512 ns), but one gcell at
(1311, 1890) um, inside the guide of the top logic, was at 109% of its capacity. The guide is
sized for the synthesized cells at 25% use, and the tree and repair add about 6,000 buffers
inside it. At 20% (commit 535d8c0) global route had no overflow, and the top routed with 0
violations, +0.799 ns setup and +0.081 ns hold on extracted wires.

top_route_15 is the same layout after the clk_reg chain's scan pins moved to ``clk_reg`` in
the functional SDC (commit 06481c6): +0.804 ns and +0.084 ns.
