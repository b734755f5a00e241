Region, first route
===================

The placed region was taken through the clock tree, routing, the ECO stage, its timing views
and the GDS with ``make region`` (1 min 38 s on 4 threads), and then signed off, first with
``--only slack,electrical`` and then whole (``-j 8``, 9.5 min). The netlist is the SLOTS = 5
synthesis of commit 26ebf48, placed as in that commit.

Of the whole run, 24 checks pass, among them routing (0 router violations), antenna, drc,
lvs, grid, ir (0.005%), power (15.66 mW), clocks (121 ps clock slew at typical), placement,
equiv and rtl. Four fail: slack, structure, gatesim and record. The GDS is now written
without time stamps, and drc and lvs passed again on that file (``--only drc,lvs``). The
runs are ``region_route_1`` (first route) and ``region_route_2`` (this run) in
``runs/runs.csv``.

Slack
-----

Every failing endpoint is a register of ``nbr_a_in``, captured at the slow corner::

  fail setup/func/ss_100C_1v60: -0.032238 ns (at least 0), nbr_a_in[43] to
    u_input.nbr_a_q[43]$_DFF_P_/D; 10 of 4361 endpoints miss, by 0.1339 ns in all

The budget leaves the receiving region 1.0 ns of the cycle for this path (13.333 ns less
0.4 ns of uncertainty and the 11.933 ns arrival). The worst path spends it like this:

=======================================================  =========
item                                                     ns
=======================================================  =========
setup of the scan flip-flop (``sdfxtp_1``)               0.438
port and input buffer (``clkbuf_1``)                     0.188
hold buffer (``clkbuf_1``)                               0.170
5% derates on both sides of the 1.69 ns clock latency    0.167
register 0.07 ns earlier than the mean clock arrival     0.070
total                                                    1.032
=======================================================  =========

The hold buffer cannot go. Hold at the fast corner needs the data to arrive about 0.09 ns
after the mean clock, the input buffer gives 0.06 ns there, and the smallest buffer adds
0.055 ns at the fast corner for 0.15 ns at the slow one. Setup repair therefore gives up on
these ends, and the ECO stage's repair was taken back for the same reason.

The first route had setup at -0.096 ns on 77 of these ends. Two changes brought it to
-0.032 ns on 10:

* The tree balanced every gated branch (clock gate and three buffer levels) against the free
  ones, which put 2.1 ns of latency on all registers. Since the input delays count from a
  register's arrival and OpenSTA takes no reconvergence credit between that register and the
  capturing one, the derates charged 0.2 ns of it to every port path. Copying the clock gates
  near their registers (``-clone_clock_gates``) cut the latency to 1.69 ns. Bounding the skew
  to 0.10 ns instead made the tree 2.4 ns deep, and 0.20 ns made it no shallower.
* Hold repair had turned input buffers into ``dlygate4sd2_1`` (0.52 ns at the slow corner)
  and used ``clkbuf_4`` as hold buffers (0.25 ns). It now may use only ``buf_1``, ``buf_2``,
  ``clkbuf_1`` and ``clkbuf_2``, which cost about 2.4 times their fast delay at the slow
  corner, against 2.7 to 3.3 for the rest.

Further tries (a hold margin of 0.02 ns, larger clock gates before the tree, swapping hold
buffers for inverter pairs in the ECO) moved the worst end by ±0.04 ns either way and were
not kept.

The remaining 0.032 ns needs the budget. The receiver share of 1.0 ns in
``region_budgets.tcl`` does not hold a scan flip-flop's setup, an input buffer, one hold
buffer and the derates on the tree. A share of 1.2 ns (sender 6.13 ns, ``nbr_in`` 11.733 ns,
``input_pct`` 88.0 in ``signoff/region.toml``) would leave about 0.17 ns here. The sender's
path from the hit pins to ``nbr_*_out`` is combinational and far shorter than its 6.3 ns.

Note that the layout stages time both corners in one session, where ``at_mean_arrival``
picks one reference register for both, while sign-off picks the register at the mean of
each corner alone. On these ports the stages read setup 0.05 ns worse and hold 0.01 ns
better than sign-off (-0.081 ns after routing against -0.032 ns).

Global route
------------

With reserves of 0.6, 0.45, 0.2 and 0.15 on met1 to met4, the first route ended with 7,385
gcell edges over their adjusted capacity by 11,916 tracks, although none was short of real
tracks::

  [INFO GRT-9010] 7385 gcell edges exceed the adjusted capacity by 11916 tracks; all have free tracks.

The demand is about 62% of all met1 to met4 tracks, and the pair and match logic in the
middle is the densest part. The reserves are now 0.2, 0.2, 0.1 and 0.1, and the route ends
with 12 edges one track over (7 after repair), none short of tracks. Detailed routing
finishes with no violation in about 8 s either way.

Other failures
--------------

``structure`` lists the constant ``nbr_a_out[63:48]`` and ``nbr_b_out[63:48]`` and the unread
``nbr_a_in[63:48]``, ``nbr_b_in[63:48]`` and ``test_mode``. Position 3 of the boundary bus is
always zero by the specification, and the region reads no ``test_mode``, so these need
``[[allow]]`` entries with that reason in ``signoff/region.toml``.

``gatesim`` fails on the synthesized netlist as on the final one, from seed 1 and from all
ones, at time 0 in the bench (``reg_ack rose while reg_req was 0``), before any clock. This is
the bench's start-up, not the layout.

``record`` has no row for the region in ``runs/signoff.csv`` yet.

Before and after
----------------

=======================================  ==================  ==================
figure                                   first route         this run
=======================================  ==================  ==================
clock latency at the slow corner (ns)    about 2.1           1.69
edges over adjusted capacity (tracks)    11,916              12
router violations                        0                   0
setup slack, sign-off (ns)               -0.096              -0.032
setup TNS, sign-off (ns)                 -1.932              -0.134
failing setup endpoints                  77                  10
hold slack, sign-off (ns)                +0.006              +0.016
=======================================  ==================  ==================

Not checked
-----------

The first route was signed off for slack and electrical rules only, so its area, DRC and LVS
are not known. The timing views and the final abstract were written but not yet read by the
top, and no flat timing of the top with the region's parasitics was run. Sign-off does not
judge the views against the layout. The density rules of the DRC deck were not run.
