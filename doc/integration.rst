Integration notes
=================

Weymouth-SF reaches the chip as one hard block, ``weymouth``, with the four regions, the
eight L1 SRAMs and the top logic inside it. The chip places it, brings its clocks, resets and
supplies to it, and wires the hit links, the fast command, the stub and L1 outputs, the
register port and the scan pins to the block's edge pins. This note gives what the chip
needs for that, beyond the ports and registers in :doc:`interface`. The measured figures of
the current layouts are collected in the last section, Figures of the last layout, with the
run and commit that made them, so that a new layout changes that table alone.

Hand-off views
--------------

``make handoff`` writes the views of both levels into ``build/handoff/`` with a
``MANIFEST.sha256`` of every file. The chip needs the ``weymouth`` views only. They are
written from the top's final database, ``build/weymouth/final.odb``, with the timing view of
each corner in a session of its own. The region's views are there for timing the whole block
flat, with the region's netlist and parasitics read under each ``u_region<r>`` instance.

================================  ===========================================================
file in ``weymouth/``             contents
================================  ===========================================================
``weymouth.gds``                  the layout, with the regions' and SRAMs' own layouts merged
``weymouth.lef``                  abstract: outline, signal pins, supply straps, antenna data
``weymouth_<corner>.lib``         timing view at ``slow`` (ss_100C_1v60), ``typical``
                                  (tt_025C_1v80) and ``fast`` (ff_n40C_1v95)
``weymouth.v``                    final netlist, fill and tap cells left out
``weymouth_<corner>.spef``        extracted parasitics of the top at each corner
``weymouth_func.sdc``             functional constraints, scan controls held at 0
``weymouth_shift.sdc``            scan shift constraints
================================  ===========================================================

The SDCs are written from the final database, so every figure is resolved and the clocks
are propagated.

Outline and pins
----------------

The outline is a rectangle. The four regions stand in a row along the south edge, under
their own hit-link pins, with their SRAMs above them and the top logic at north centre (see
the floorplan in :doc:`specification`). The pins follow that plan, so the chip sees the hit
links on the south edge, the outputs on the north edge and the slow control interfaces on
the east edge. The west edge has no signal pins.

=============================================  ======  =======  ============================================
ports                                          edge    layer    placement
=============================================  ======  =======  ============================================
``hit_*`` bits of region ``r``                 south   met2     under region ``r``, across its width
``stub_*``, ``l1_*``                           north   met2     within 250 um of the centre of the edge
``clk_core``, ``rst_core_n``                   north   met2     as above
``scan_en``, ``test_mode``, ``scan_in``,       north   met2     as above
``scan_out``
``fcmd_*``, ``reg_*``, ``clk_reg``,            east    met3     from 20 um above the upper SRAMs' tops to
``rst_reg_n``                                                   20 um below the north edge
``VDD``, ``VSS``                               west,   met5     ends of the horizontal met5 straps
                                               east
=============================================  ======  =======  ============================================

The pins sit on the edge itself, and the abstract obstructs every layer from li1 to met5
over the whole outline. The chip therefore routes nothing across the block and reaches
each pin from outside its edge, on the pin's layer. The order of the pins within a group
is the pin placer's, so the chip's wiring should be generated from ``weymouth.lef`` and not
from a fixed order. The LEF carries the antenna areas of every pin, for the chip's antenna
check.

Clocks
------

``clk_core`` runs at 75 MHz and clocks everything but the register-port front end, which
runs on ``clk_reg`` at 10 MHz. The two clocks are asynchronous and the block synchronises
between them. In scan shift the tester drives both at 20 MHz and in phase.

Each clock pin feeds a tree inside the block, so the block's registers see the edge an
insertion delay after the pin. The timing views carry this delay as the clock pin's
``min_clock_tree_path`` and ``max_clock_tree_path``, and the port budgets count from the
mean arrival at the registers, not from the pin. The chip should build its own tree so that
the registers that talk to the block are clocked with the block's registers. A tree builder
that reads these arcs can balance them by itself.

Inside the block, ``clk_core`` runs from its pin at north centre through a fixed trunk of
inverters down the centre gap, with spines along corridor 1, corridor 2 and the north strip.
The corridor 1 spines drive a tap beside each region's clock pin, and every other spine tap
feeds one group of the top's registers or one SRAM write port through a tree of its own. Each
region has its own tree, so its pin leads the top's registers by that region's insertion
delay. The groups are delayed until the top's registers are clocked 0.1 ns after the regions'
registers, and the SRAMs' write ports, which the regions write, with the regions' registers.
The trunk's delay to the region pins is set by its fixed cells and the region's clock pin
load, about 1.65 ns at the slow corner on sign-off's extraction. The region's pin carries a
``clkinv_16`` root 60 um away, 0.052 pF at the slow corner and 0.049 pF at the fast one in
release 1.8 (0.078 pF in 1.7); the region's upper tree is planned and held, so this load does
not move between layouts. The chip does not see these pins, but they explain why the
region view's insertion delay must stay as it is in the hand-off.

Port budgets
------------

Every port's budget at both levels is listed in :doc:`budgets`. Top ports keep the
specification's figures for the hit links, the fast command, the stub and L1 outputs and the
register port. The top's scan ports get 40% of their clock's period, ``test_mode`` a nominal
tenth, and the raw resets a maximum delay of one period to their synchronisers. In scan shift
every port keeps its functional share of the shift period. Drive and load are those of Port
timing in :doc:`interface`, and every net is held to a transition of 0.5 ns.

For the chip this means, for example, that a hit-link bit launched by a chip register must
reach its pin no later than the hit-link input budget after the block's registers see the
same edge. Every input tolerates a minimum delay of 0.0 ns, so the chip needs no hold padding
on its way into the block.

The region's budgets are split by path class, and their derivation is in :doc:`budgets`. The
boundary-hit path is the one that crosses both levels in one cycle. The hit enters at the
top's pin, passes through the sending region without a register, crosses the 29.44 um channel
and is registered in the neighbour. The first split gave the receiving region 1.0 ns. The
routed region missed that by 0.032 ns at the slow corner on ``nbr_a_in``, because a scan
flip-flop's setup, the port buffer, one hold buffer and the derate on the clock tree need
more, while flat timing of both levels left the whole path with 0.41 ns to spare. We moved
0.2 ns from the sender to the receiver once, and the budgets have not changed since.

=====================================  =========================  ===========================
figure                                 before (26ebf48)           after (f8dfb03, signed off
                                                                  on e4558a8)
=====================================  =========================  ===========================
receiver share                         1.0 ns                     1.2 ns
sender share                           6.333 ns                   6.133 ns
``nbr_*_in`` input delay               11.933 ns (89.49%)         11.733 ns (87.99%)
``nbr_*_out`` output delay             1.3 ns (9.75%)             1.5 ns (11.25%)
region setup slack, sign-off           -0.032 ns (10 ends fail)   +0.043 ns
region hold slack, sign-off            +0.016 ns                  +0.030 ns
boundary path, flat timing, slow       +0.41 ns                   +0.960 ns
=====================================  =========================  ===========================

The "before" figures are those of run region_route_2, recorded in the region's first-route
run record, and the flat timing quoted with the rebalance in commit f8dfb03. The "after"
figures are the whole sign-off and the flat timing of ``make signoff`` on e4558a8, on a
region rebuilt in between with port buffers at its pins.

Resets and test mode
--------------------

``rst_core_n`` and ``rst_reg_n`` are active low and independent. Each may be asserted at any
time without a clock and is released inside the block through two synchroniser stages of its
own clock, so the chip needs no synchroniser of its own. The block may ignore hits and fast
commands during a core reset and for 12 cycles after it ends, as :doc:`interface` gives in
Resets.

``test_mode`` must be 0 in operation and 1 throughout scan test. With it at 1 the reset pins
go straight to the registers' clears, so the tester controls the resets directly. ``scan_en``
is 1 while the chains shift. The block has 20 chains: bits ``4r`` to ``4r+3`` of ``scan_in``
and ``scan_out`` belong to region ``r``, and bits 16 to 19 to the top, where chain 19 holds
the ``clk_reg`` registers. Their lengths are in the figures below.

Crossing phase
--------------

A bunch crossing is two ``clk_core`` cycles, and the block takes its phase from the
``fcmd_phase0`` input alone. The chip must drive ``fcmd_phase0`` to 1 in exactly the cycle in
which the hit links present phase 0 of a crossing at the block's pins, and to 0 in the next.
The fast command presented in the same cycle belongs to that crossing. The alignment is at
the block's pins, so any difference in latency between the chip's link receivers and its
fast-command decoder must be evened out on the chip.

==========  ===============  ============================  ==========================
cycle       ``fcmd_phase0``  hit links present             a fast command belongs to
==========  ===============  ============================  ==========================
``c0``      1                phase 0 of crossing ``m``     crossing ``m``
``c0+1``    0                phase 1 of crossing ``m``     crossing ``m``
``c0+2``    1                phase 0 of crossing ``m+1``   crossing ``m+1``
==========  ===============  ============================  ==========================

The block cannot detect a wrong phase. It would then group phase 1 of one crossing with phase 0
of the next. With the right phase, the first output frame of
the window that starts at ``c0`` leaves in ``c0+14`` with ``stub_first`` at 1.

Power grid
----------

The block has one supply, VDD with VSS, and no power domains. Its grid has met1 rails, met4
straps and horizontal met5 straps, and the regions have met1 and met4 only, which the top's
met5 joins. The met5 straps are the supply pins. They alternate between VDD and VSS and run
from the west edge to the east edge, and the chip feeds them there, at both ends of every
strap.

The specification allows 3% of static IR drop a rail, with 1% in the regions and 2% at the
top, which leaves the chip's own grid out of the block's share. Sign-off feeds the top as the
chip will, at both ends of every met5 strap and nowhere else (the points are in
``signoff/weymouth_feed.toml``), so its figure includes the drop along the straps. On the
release 1.1 top that was 0.35%, against 0.04% when every strap was taken as a source along
its whole length. Fed at one end only, that top dropped 1.28% at the far end, and the via4
next to each feed point carried more than the technology's DC limit. The chip must therefore
feed every strap at both ends. The study and its runs are in ``runs/ir_feed_study.rst``, and
the figure of the current top is in the README.

Halos and keep-outs
-------------------

Inside the block, every region and SRAM has a 10 um halo for cells, soft blockages keep cells
out of the gaps between the SRAM stacks, and the rows start a little inside the outline. None
of this reaches beyond the outline. For the chip, the whole outline is a keep-out for cells
and wires on every layer. The block asks for no halo of its own, but the chip's wiring must
reach the south-edge hit pins over the full width of the regions and the north-edge pins over
a 500 um span, so we suggest a routing channel along both edges.

SRAM timing views
-----------------

The L1 SRAMs (``sky130_sram_2kbyte_1rw1r_32x512_8``) come with a typical Liberty view only.
Every path that starts or ends at an SRAM is timed at the slow and fast corners with the
typical figures, and the constraints give the SRAM's cells twice the usual derate (0.90 and
1.10 instead of 0.95 and 1.05). These paths are estimates. They stay inside the block,
because no port is an SRAM pin and every port is registered beside its pin, so the block's
port timing in the hand-off views does not rest on them. What does rest on typical-only
figures is:

* the internal SRAM write and read paths and the SRAM clock pins' balance at slow and fast
* the SRAM address and mask pins, which the kit limits to a 0.04 ns transition that no cell
  meets, and which are held to the 0.5 ns of the SRAM's other inputs instead
* the SRAMs' power, taken as 5 mW each, and so the block's power and IR drop

Spare cells
-----------

Both levels carry spare cells in their base layers, so that a late logic fix can be made in
metal and vias alone. Such a fix works only if a spare stands near the logic that it changes,
if the spare can drive the new wires within the 0.5 ns transition limit, and if the net that
the fix taps can take one more branch. At the top, the spares of the top logic and the
drivers of the nets that a fix there would tap are planned for this.

The plan comes from release 1.2. Its trigger mask was meant to be made in metal on the routed
1.1 top and needed three new cells (release 1.2 run record, ``runs/release_1_2.rst``, sections
Feasibility study and Attempts). In 1.1 the three clusters along the north strip stood 330 um
apart and 120 to 130 um from the register file and the trigger's loads. Every spare was size 1
and reached 0.5 ns at 16 to 40 fF. The base drivers that the change had to tap, such as the
``CTRL`` read select (an and3_1), had no load to spare, and the 1.1 wiring filled met1 and met2
around the register file, so the new routes ran two to three times their length.

Top-logic clusters
~~~~~~~~~~~~~~~~~~

The top logic's guide, 1,000 um wide at north centre, holds the concentrator, the L1 readout,
the register file and the crossing logic. It carries 121 clusters, which are placed and fixed
before global placement at the points of a lattice. The rows of the lattice lie 17 site rows
(46.24 um) apart, the points of a row 100 um apart, and every other row is shifted by 50 um.
The lattice covers the guide and a margin of 5 um around it, because legal placement put
top-logic cells up to 4 um outside the guide when the lattice ended on its edges. A point
between two rows then lies at most (50 + 46.24)/2 = 48.1 um (Manhattan) from a cluster centre.

We plan a spare's output for 50 um to its farthest load. At a detour of three and 0.23 fF/um
(the highest figure read on the routed 1.1 wires) that is a branch of 35 fF. A cluster holds
twelve cells in five site rows centred on its point, two sites apart:

===============  =============================================================================
row              cells
===============  =============================================================================
two above        ``nand2_2``, ``nor2_2``
one above        ``mux2_2``, ``buf_4``, ``inv_2``
centre           ``sdfrtp_1``, ``conb_1``
one below        ``a21oi_2``, ``o21ai_2``, ``inv_2``
two below        ``nor2_2``, ``nand2_2``
===============  =============================================================================

The gates build the logic of a fix in place, and ``buf_4`` and the ``inv_2`` pair drive it
out to the loads. At the slow corner (ss_100C_1v60) ``buf_4`` drives the 35 fF branch and
three inputs of 4.86 fF (49.6 fF) in 0.233 ns, and each ``inv_2`` in 0.374 ns. Their input
slews, 0.279 and 0.308 ns, are the slowest that a gate of the cluster gives into them through
10 um of wire at a detour of three, with 0.5 ns at its own inputs. These figures come from the
Liberty tables alone (``make check-spare-drive``). Every cell centre lies within 10 um of the
cluster's centre. A soft placement blockage covers the cluster and every cell has one site of
placement padding, so that the router can still reach the pins. A cluster takes 104 um2, and
the guide is sized with the clusters counted, at the 20% cell use of the plan.

Other clusters
~~~~~~~~~~~~~~

Each of the 14 stations keeps the cluster of release 1.1 at the middle of its guide, placed
after global placement and settled by legal placement. It holds eleven size-1 cells in about
40 um of one or two rows: two each of ``nand2_1``, ``nor2_1`` and ``inv_1``, one ``mux2_1``,
one ``buf_1``, two ``sdfrtp_1`` and a ``conb_1``. The three 1.1 clusters along the top
logic's strip are replaced by the lattice above. The clusters of both levels stand as
follows.

=======  ========  =======================================================================
level    clusters  place
=======  ========  =======================================================================
region   41        a staggered lattice over the core: 9 rows 54.40 or 57.12 um apart, points
                   180.06 um apart in a row and every other row shifted by half of that, the
                   outer points 18 um in from the sides
top      8         the middle of each read station's rows along its SRAM's ``dout1`` pins,
                   at y about 989 um (inner SRAMs) and 1,478 um (outer SRAMs)
top      4         each control station in corridor 1, under its region's ``ctrl_in`` pins,
                   at y about 514 um
top      2         the two stub stations at the foot of the centre gap, at y about 562 um
top      121       the lattice over the top logic's guide
=======  ========  =======================================================================

A region cluster holds one ``sdfrtp_1``, one ``buf_4``, two ``nand2_2``, one ``nor2_2``, one
``inv_2`` and the tie cell, 65 um2, for the fixes that a region is likely to need (a control
term of the duplicate check or the keep rule, a window register's decode, an L1 writer
control). Its flip-flop stands alone under the point and the gates on the row above, with the
``buf_4`` over the flip-flop, so that both lie within about a row of the point. The lattice puts
every cell centre within 75.1 um of a point, and the region reach check finds every region
cell within 77.4 um (Manhattan) of one cluster's flip-flop and ``buf_4`` on the routed region,
under the 80 um reach. The 41 clusters take 287 cells and 2,668 um2, 0.78% of the core.

Connection and naming
~~~~~~~~~~~~~~~~~~~~~

Every gate input is tied low by the cluster's ``conb_1``, and every gate output is open. A
spare flip-flop has ``D`` tied low and ``RESET_B`` tied high, ``CLK`` on a leaf of the
``clk_core`` tree and ``SCE`` on ``scan_en``, and sits in a scan chain through ``SCD`` and
``Q``. The gates and tie cells are dont_touch, so no later step sizes or removes them. The
flip-flops are left free, because the clock tree builder stops at a dont_touch flip-flop.
They are ordinary ``clk_core`` sinks and are stitched into the chains by location with the
other flip-flops, so full scan holds.

Cells are named ``spare_<cluster>_<cell>_<n>`` (``spare_3_nand2_0``, ``spare_3_flop_1``), the
tie cell ``spare_<cluster>_tie`` and its nets ``spare_<cluster>_low`` and
``spare_<cluster>_high``. At the top the station clusters are numbered 0 to 13 and the
top-logic clusters 14 to 134.

Drive at the tap
~~~~~~~~~~~~~~~~

A spare helps only if the net that a fix taps can drive the branch to it. The placement
therefore sizes the drivers of the nets that a fix of the top logic would most likely tap:

* the gates before the register file's settings (``stub_mask`` among them) and read-data
  registers (address decode, write and read selects, hold muxes, read mux)
* the gates within two levels after the fast command's station registers (the crossing
  logic's command decode), where buffers and inverters take no level of their own

They are found by structure, since the netlist names only registers. Before sizing, the
trigger gate (``station_valid & station_code[0] & ~l1_mask``, found by its three register
inputs) keeps its near loads and gives its far ones to a clone placed among them,
``far_stage_trigger``, because its loads spread over 150 um and its largest size could not take
the branch (0.579 ns in release 1.3). Each driver is then sized up, without new cells, until it
drives a 35 fF branch within 0.44 ns, the 0.5 ns limit less the placement's 12% slew margin. A
driver that falls short at its largest size is moved to the middle of its loads and sized
again, and one that is still short gets a second stage like the trigger gate's
(``far_stage_1`` to ``far_stage_3`` in this layout). Every tap driver is then dont_touch, so
that the later timing repair keeps its size, and the layout's ECO stage sizes the drivers that
its own repairs put into these nets.

Sizing is not enough for single-stage inverting complex gates, which reach 0.5 ns at 36 to 40
fF even at size 4. With sizing alone, 43 of 235 tap drivers fell short on the routed top of run
top_spares_3. The top is therefore synthesized without the 32 logic functions whose largest
size cannot drive 35 fF and 15 fF of its own loads within 0.5 ns (a21oi, a22oi, o21ai, a221oi,
nor3, nor4, nand4 and others, listed in ``flow/top/weak_cells.txt``). mux2i, xor2 and xnor2
fall short too but are kept, because without mux2i the read stations needed about 950 more
repair buffers and global routing overflowed (run top_spares_2).

``make check-spare-reach`` on the placed top and ``make check-spare-reach-routed`` on the
routed top with its extracted wires hold the layout to this plan. Their items are given in
Project checks, section Spare reach (``scripts/README.rst``), and their results in the figures
below.

In the region the same holds at a branch of 37 fF (80 um at a detour of two). The
specification names the region's tap list by register and level: the pair array's window
registers, the input stage's phase and run, the duplicate check's record and keep terms, and
the L1 writer's controls, 254 nets on the routed region. The flow sizes their drivers at
placement, after the clock tree, on global routes and in the ECO (250 resized, +1,393 um2), and
a driver that cannot take the branch gets a ``buf_2`` second stage among its far loads
(``tap_stage_*``, 29 in this layout). The window registers keep their repair size beside their
pins, so a fix taps their second stage's output. Every tap net takes the branch within
0.446 ns on the routed region.

Using a spare
~~~~~~~~~~~~~

A metal-only fix takes the nearest cluster that has the cells it needs. A gate's inputs are
cut from the tie net and wired to the nets of the fix, and the result goes out to its loads
through the cluster's ``buf_4`` or an ``inv_2``. A spare flip-flop already has its clock, its
scan enable and its place in a chain. For a functional use, ``D`` is cut from the tie-low net
and wired to the new logic, ``RESET_B`` is moved to the reset where the register needs one,
and ``Q`` is taken to its loads while it still drives the next ``SCD``, which keeps the chain
whole. Only metal and via shapes change, and the changed layout
then goes through sign-off like any other. Note that the placed-region equivalence job takes
the spares off its copy of the netlist (``scripts/drop_spares.py``) and stops as soon as a
spare is wired to anything but its tie cell and its chain, so after a fix that job must
compare against the new RTL with the used spares kept.

Spares in this layout
~~~~~~~~~~~~~~~~~~~~~

Release 1.4 made the stub mask in 71 spares of the 1.3 top (``doc/release_notes.rst``). Release
1.5 takes the mask into the base layers and lays the top out again, so every one of the 1,606
spares of the top is free, and every top-logic cell lies within 48.1 um of a cluster centre
with a free flip-flop and ``buf_4``.

Left to the chip
----------------

The block stops at its pins. The chip must provide:

* metal fill and the density rules, which sign-off's DRC did not run (the block has filler
  cells but no metal fill)
* the link receivers and deserialisers that present three hits a cycle on each of the eight
  links, in parallel at the south-edge pins
* the serialisers for the 85-bit stub output and the 34-bit L1 stream, with the
  ``l1_ready`` back-pressure
* the fast-command decoder that gives ``fcmd_valid``, ``fcmd_code`` and ``fcmd_phase0``,
  aligned as above
* the 75 MHz and 10 MHz clocks, the resets, the register-port host, and the tester's access
  to ``scan_*`` and ``test_mode``
* the supply connections at both ends of every met5 strap, the pads, ESD and the chip's own
  grid

Figures of the last layout
--------------------------

The figures below come from runs region_18_21 (commit 172c7b0, the region of releases 1.8 and
1.9 and 1.10) and top_20_3 (commit 20a01f3), as the recorded run on cd81794 read them, from the final DEFs, the stage
and clock reports, ``make cell-growth``, ``make check-utilisation`` and the reach checks. The
clock reports read the final SPEF, which the top extracts from ``final.def`` as sign-off does.
The sign-off figures (slack, power, IR drop and flat timing) are given in the README.

.. list-table::
   :header-rows: 1
   :widths: 34 42 24

   * - figure
     - value
     - source
   * - outline
     - 3,210.80 x 2,045.44 um (W:H 1.570), rows 2.76 um (x) and 2.72 um (y) inside it
     - final DEF
   * - hit pins of ``u_region0`` to ``3``
     - x from 37.95 to 788.67, 832.83 to 1,583.55, 1,626.79 to 2,377.51 and 2,421.67 to
       3,172.39 um, at least 4.6 um apart
     - final DEF
   * - north pins
     - x from 1,356.31 to 1,854.95 um, ``clk_core`` at 1,605.63 um (the centre)
     - final DEF
   * - east pins
     - y from 1,463.70 to 2,025.38 um, ``clk_reg`` at 1,481.38 um
     - final DEF
   * - pin shapes
     - met2 0.14 x 0.485 um (north, south; ``clk_core`` 0.14 x 0.49 um), met3 0.8 x 0.3 um
       (east)
     - final DEF
   * - met5 straps
     - 76 of VDD and 75 of VSS across the whole width, 1.6 um wide at a pitch of 27.2 um
       each
     - final DEF
   * - trunk to the region clock pins
     - slow 1.669, 1.635, 1.650 and 1.681 ns (``u_region0`` to ``3``) on sign-off's
       extraction, against release 1.3's layout on the same extraction 1.642, 1.614, 1.632
       and 1.662 ns (+18 to +27 ps); on the router's own extraction 1.550, 1.526, 1.520 and
       1.541 ns slow. The region pin loads the trunk with 0.052 pF (slow)
     - ``make check-trunk``, run top_20_3
   * - ``clk_core`` registers of the top
     - register skew 0.277 ns slow, 0.131 ns fast (limit 0.40 ns); the groups -9 to +16 ps
       from their targets (3.426 and 3.226 ns) at the clock stage, and the trimmed groups
       -0.022 to +0.031 ns after the trim that follows repair
     - ``make clock-report``; the layout's clock reports
   * - region insertion
     - the views' ``max_clock_tree_path`` at 0.05 ns input slew: slow 1.776 ns, typical
       0.978 ns, fast 0.673 ns (release 1.5: 1.560, 0.852 and 0.575 ns); ``min_clock_tree_path``
       1.519, 0.844 and 0.571 ns (1.5: 1.403, 0.785 and 0.527 ns); over 20 ps at every
       corner, pending as ``region-insertion``. A second layout with the window registers
       left to repair's sizing read +1.9 ps on the slow max path and -0.1 ps on the min path
     - ``make check-region-insertion``, region_18_21 and region_18_22
   * - top timing on the layout's own report
     - setup +1.111 ns, hold +0.085 ns
     - ``build/weymouth/reports/final.rpt``
   * - top cells, spares and taps aside
     - 13,882 after the ECO stage, against a bar of 14,220 (release 1.9: 14,162, release 1.3:
       14,200)
     - ``make cell-growth``
   * - spare cells
     - 1,606 at the top with 149 flip-flops (1,452 in the top logic's 121 clusters, 154 in
       the 14 station clusters); 287 in each region's 41 clusters, 2,668 um2 or 0.78% of its rows
     - ``make cell-growth``; ``make check-utilisation``, region_18_21
   * - guide of the top logic
     - 1,000 x 443.4 um (release 1.1: 372.6 um high), 19.9% of it in cells with the spares
     - placement log
   * - spare reach, top logic
     - farthest top-logic cell 48.1 um from a cluster centre, cluster cells within 9.8 um of
       their centre, on the placed and the routed top
     - ``make check-spare-reach``, ``check-spare-reach-routed``
   * - tap drivers
     - all 400 take the 35 fF branch within 0.5 ns on the routed top (181 register-file and
       219 command-decode nets, worst 0.442 ns; the register-file part is under its floor of
       187, pending as ``spare-tap-list``). In the region all 248 take the 37 fF branch on the
       routed region (worst 0.450 ns)
     - ``check-spare-reach-routed``, ``place_taps.rpt``, ECO log
   * - other nets of the top logic
     - 37.1% of their drivers take the 35 fF branch on the routed top (reported, not
       required)
     - ``check-spare-reach-routed``
   * - scan chains
     - 16 region chains of 552 flip-flops, top chains of 1,087, 1,087, 1,087 and 49, spare
       flip-flops included
     - ``make check-scan-shift``, region_18_21 and top_20_3
   * - static IR drop, top fed at one end of each strap
     - 1.274% from the west ends, 1.277% from the east ends (23.0 mV at ``u_region0``), on
       the release 1.1 top
     - study runs ``build/so_ir_west`` and ``so_ir_east`` on 27e0102,
       ``runs/ir_feed_study.rst``
   * - region sign-off slack
     - setup +0.028 ns, hold +0.036 ns (release 1.7: +0.009, +0.029), setup pending as
       ``region-slack``
     - whole sign-off, recorded runs on da72ccd and 0a7c607 (region_18_21's layout)
