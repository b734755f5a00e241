Closure on the specification's outline
======================================

The layouts signed off on commit e4558a8 missed two floorplan targets. The channels between
the regions were 30.36 um, because the top's floorplan snapped each region up to the met4
pitch, and the region stood at 52.6% utilization with taps, because the core allowed 5% for
growth in layout where the runs grew 10.7%. These runs moved the outline to the targets and
closed both levels on it again. Every run is a row of ``runs/runs.csv``, all at 8 threads.

Outline
-------

The region core is now sized for the measured growth (``repair_allowance`` 0.107, from
148,588 um2 of scan netlist to 164,530 um2 routed in region_route_5), which gives 166 rows
and a die 462.40 um tall at the same 765.44 um width. The channels are 32 met4 pitches,
29.44 um, so the regions' corners stay on the met4 tracks in R0 and MY alike without any
snapping. Both own checks were tightened with it and each was seen failing on the old
layout: ``utilisation.py`` now holds the final DEF to 49 to 51% with taps and every channel
to 30.00 um, and ``check_floorplan.py`` holds the placed regions 20 to 30 um apart.

==========================  =========================  =========================
figure                      before (e4558a8)           after (877fc27)
==========================  =========================  =========================
region die                  765.44 x 437.92 um,        765.44 x 462.40 um,
                            335,201 um2                353,939 um2 (goal 360,000)
region utilization          52.6% with taps            49.8% with taps (48.2%
                            (50.9% without)            without)
region cells, final         16,937                     16,829
region sign-off slack       +0.043 / +0.030 ns         +0.067 / +0.023 ns
top die                     3,213.56 x 2,015.52 um,    3,210.80 x 2,045.44 um,
                            W:H 1.594                  W:H 1.570, 6,567,499 um2
                                                       (goal 6,600,000)
channels                    30.36 um                   29.44 um
corridor 1                  41.02 um                   44.14 um
top cells, final            18,605                     19,428
top global-route overflow   0                          0
top sign-off slack          +0.829 / +0.097 ns         +1.064 / +0.014 ns
flat timing                 +0.178 / +0.084 ns         +0.189 / +0.012 ns
==========================  =========================  =========================

Slack is setup at the slow corner and hold at the fast corner. The sign-off figures are those
of ``make signoff`` with ``--record`` on 877fc27, the cell counts leave out taps, fill and
macros.

What the taller outline broke
-----------------------------

The first top runs on the new region (top_route_16 to 18) overflowed global routing by two to
four tracks. Two causes were found in the congestion reports and the floorplan figures.

* The SRAMs snap to a 6.9 um grid, and the floorplan took the grid line nearest to the
  planned corridor. With the taller region that line fell 2.8 um short, and corridor 1 shrank
  from 41 to 37 um. The horizontal overflow sat in it, over region 2. The SRAMs now take the
  first grid line that leaves the whole corridor (44.14 um).
* The clk_core pin was left to the pin placer, which put it 176 um west of centre in one run
  and 156 um east in another. The tree's latency to the top's registers moved with it, from
  4.43 to 5.43 ns at the slow corner (tree builder's estimate). ``floorplan.tcl`` now places
  the pin at north centre itself.

With both, top_route_19 routed clean but left one scan-data hold path 6 ps short at the fast
corner, and top_route_20 (hold margin back at 0.1 ns) overflowed by one track over
``u_ram_outer2``, at the east end of its read station's rows. The read stations' guides now
take 30% use instead of 40%, since their rows also carry the SRAM pins' hold and repair
buffers, and the last misses after routing go to a new ECO stage (``flow/top/eco.tcl``). It
extracts the routed top, and where anything still fails it repairs hold with 10 ps in hand,
places only new and resized cells and routes their nets afresh. In top_route_23 it mended
a 31 ps hold miss with 47 new or resized cells.

Cells by stage and class
------------------------

``make cell-growth`` counts the cells of each stage's database by class. Repair buffers are
grouped by the net that their string starts from, hold buffers by the loads that they pad.
The table compares the signed-off top of e4558a8 (top_route_15) with top_route_23.

=================  =====================================  =================================
class              top_route_15: place, cts, groute,      top_route_23: place, cts, groute,
                   final                                  final
=================  =====================================  =================================
logic              9,056  9,033  9,033  9,033             9,057  9,042  9,042  9,042
port buffers       613    613    613    613               613    613    613    613
repair buffers     4,465  7,485  7,530  7,530             4,809  7,922  8,006  8,006
clock tree         0      776    776    776               0      490    490    490
hold buffers       0      48     511    511               0      346    1,101  1,138
antenna            0      0      27     140               0      0      38     136
scan               3      2      2      2                 3      3      3      3
all                14,137 17,957 18,492 18,605            14,482 18,416 19,293 19,428
=================  =====================================  =================================

The repair buffers of the final top_route_23, by the net they start from: 2,693 on the top
logic's own nets, 1,653 from the read stations to the L1 readout, 597 from the regions to
the SRAM write pins, 540 on ``scan_en``, 423 each on the concentrator and on the control bus
to the regions, 311 in the L1 readout, 286 from the stub stations, 284 on SRAM read data,
273 on the boundary buses, 233 on scan chains, 173 in the register file and 117 on resets,
``test_mode``, the command and register ports and other region outputs. The hold buffers pad
SRAM inputs (292), region inputs (279), top flip-flops (353) and scan inputs (215). The full
tables are in ``build/checks/cell_growth``.

Three attempts were made to cut what has no cause, and none lowered the count.

1. Setup repair before routing rebuilt the whole top at the clock tree stage (3,343 buffers
   out, 4,403 in, with 15 endpoints failing). Keeping it to the failing paths (top_route_16)
   left the slews for later stages: global routing then added 1,500 slew buffers and hold
   repair 1,560 buffers, and the route overflowed. It was taken out again.
2. The hold margin before routing was cut from 0.1 to 0.05 ns (top_route_17, 19, 23), since
   sign-off had read hold 17 ps under the global-route estimate. The hold padding did not
   fall: it follows the tree, whose insertion changed by up to 1 ns between runs, more than
   with the margin.
3. The tree's root was fixed at north centre and the corridors kept whole, to steady the
   tree. Its latency still ranges from 2.5 to 3.4 ns to the region pins between runs with
   small changes of placement, and the hold buffers at region inputs rose from 6 to 279 when
   the regions' registers ended later against the top's mean.

So the top's count stands at 19,428 against the plan's 14,000 or so, and 86,744 in all against
about 82,000. Most of the excess is buffering of the long buses that the plan routes as plain
wires between stations (read data to the readout, control to the regions, ``scan_en``), and
hold padding. A further cut needs a hand-built clock trunk to the region pins, which sets
the regions' lead exactly, and repeaters planned per bus. Neither was tried. The miss is
listed in ``signoff/pending``.

Worst paths by class
--------------------

``make worst-paths`` lists the three worst paths of each class on the final databases with
their extracted parasitics (functional mode, scan controls held), as the flow's own timer reads
them. On 877fc27:

=======================  ==============================================  ===========
level and class          worst endpoint                                  slack
=======================  ==============================================  ===========
region, input to reg     ``u_input.nbr_b_q[41]`` (boundary hits)         +0.036 ns
region, reg to reg       ``u_pairs.g_row[0].match_q[0]``                 +0.189 ns
region, reg to output    ``stub_out_data[0]``                            +0.731 ns
region, hold             ``u_input.nbr_a_q[19]`` (input), scan data      +0.034 ns
top, into region pins    ``u_region2/nbr_b_in[22]``                      +0.926 ns
top, reg to reg          ``u_concentrator.stub_data[65]``                +2.253 ns
top, SRAM read data      ``u_read_station_outer1`` word registers        +4.525 ns
top, into SRAM pins      ``u_ram_outer0.u_sram/din0[1]``                 +9.210 ns
top, hold                ``u_reg_file.u_request_sync.meta`` reset pin    +0.072 ns
top, hold into regions   ``u_region1/hit_outer_data[28]``                +0.097 ns
=======================  ==============================================  ===========

The region's margin is thinnest on the boundary hits, whose receiver budget was rebalanced
once against flat timing, and it rests on no SRAM path, since the region holds none. At the
top, the SRAM paths are estimates from the typical view with twice the derate. Sign-off's own
hold at the top, +0.014 ns, is thinner than the flow's +0.072 ns, and flat timing reads
+0.012 ns. Both are above zero but leave little room, because the ECO keeps only 10 ps.

Clock insertion at the top
--------------------------

At the slow corner on 877fc27, the top's registers are clocked at 5.35 ns on average. That
splits into the trunk from the north-centre pin to the region pins (3.49 to 3.56 ns, 2 mm to
the south edge), the regions' own insertion behind their pins (1.72 to 1.76 ns), and the
top's registers balanced to the regions' registers, which lie 0.04 to 0.11 ns ahead of the
top's mean. The top's registers next to the pin would need about 1 ns, so most of their
insertion is padding that matches them to the regions. It cannot be removed by another root,
since the architecture puts ``clk_core`` on the north edge and the region pins on the south
edge. A shorter trunk (wider buffers, a planned H-tree) would cut the whole tree by the same
amount. It was not tried. Sign-off reads the region's clock slew as 119.7 ps against its
150 ps limit (145.6 ps on e4558a8), the top's as 125.1 ps, and the clock latency as 1.75 ns in
the region and 5.34 ns at the top.

Not checked in these runs
-------------------------

The top's cell count was not brought to the plan. The tree's run-to-run spread was not
traced to its cause inside the tree builder. The SRAM paths rest on the typical view.
