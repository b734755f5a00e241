Integration notes
=================

Weymouth-SF reaches the chip as one hard block, ``weymouth``, with the four regions, the
eight L1 SRAMs and the top logic inside it. The chip places it, brings its clocks, resets and
supplies to it, and wires the hit links, the fast command, the stub and L1 outputs, the
register port and the scan pins to the block's edge pins. This note gives what the chip
needs for that, beyond the ports and registers in :doc:`interface`. Every measured figure
is collected in the last section, Figures of the last layout, with the run and commit that
made it, so that a new layout changes that table alone.

Hand-off views
--------------

``make handoff`` writes the views of both levels into ``build/handoff/`` with a
``MANIFEST.sha256`` of every file. The chip needs the ``weymouth`` views only, which from
release 1.2 are those of the ECO top, the routed 1.1 top with the trigger mask
(``CTRL.l1_mask``) added. The region's views are there for timing the whole block flat, with
the region's netlist and parasitics read under each ``u_region<r>`` instance.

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
The trunk's delay to the region pins is set by its fixed cells, about 1.6 ns at the slow
corner and 0.6 ns at the fast one. The chip does not see these pins, but they explain why the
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
``signoff/weymouth_feed.toml``), so its figure includes the drop along the straps. That is
0.35% at the top, against 0.04% when every strap was taken as a source along its whole
length. Fed at one end only, the top drops 1.28% at the far end, and the via4 next to each
feed point carries more than the technology's DC limit, so the chip must feed every strap
at both ends. The figures and their runs are in the table below and in
``runs/ir_feed_study.rst``.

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
metal and vias alone. The cells stand in clusters of eleven, and every cluster holds the same
set:

=============  =====  ==========================================================================
cell           count  connection
=============  =====  ==========================================================================
``nand2_1``    2      inputs on the cluster's tie-low net, output open
``nor2_1``     2      inputs on the tie-low net, output open
``inv_1``      2      input on the tie-low net, output open
``mux2_1``     1      inputs on the tie-low net, output open
``buf_1``      1      input on the tie-low net, output open
``sdfrtp_1``   2      ``D`` tied low, ``RESET_B`` tied high, ``CLK`` on a leaf of the ``clk_core``
                      tree, ``SCE`` on ``scan_en``, ``SCD`` and ``Q`` in a scan chain
``conb_1``     1      the cluster's tie cell, ``LO`` and ``HI``
=============  =====  ==========================================================================

Cells are named ``spare_<cluster>_<cell>_<n>`` (``spare_3_nand2_0``, ``spare_3_flop_1``), the
tie cell ``spare_<cluster>_tie`` and its nets ``spare_<cluster>_low`` and
``spare_<cluster>_high``. The gates and tie cells are dont_touch, so no later step sizes or
removes them. The flip-flops are left free, because the clock tree builder stops at a
dont_touch flip-flop. They are ordinary ``clk_core`` sinks and are stitched into the chains by
location with the other flip-flops, so full scan holds. Placement puts the clusters down
after global placement, and legal placement settles them. The region's chains hold 546 and
547 flip-flops and the top's 1,042, 1,043, 1,043 and 44 (``clk_reg``).

=======  ========  =======================================================================
level    clusters  place
=======  ========  =======================================================================
region   9         a 3 x 3 grid over the core, at x about 130, 383 and 634 um and y about
                   76, 229 and 379 um in the region's own frame
top      8         the middle of each read station's rows along its SRAM's ``dout1`` pins,
                   at y about 985 um (inner SRAMs) and 1,475 um (outer SRAMs)
top      4         each control station in corridor 1, under its region's ``ctrl_in`` pins,
                   at y about 512 um
top      2         the two stub stations at the foot of the centre gap, at y about 556 um
top      3         the top logic's strip at north centre, at x about 1,290, 1,620 and
                   1,960 um and y about 1,845 um
=======  ========  =======================================================================

Each cluster spans about 40 um of one or two rows. The block holds 583 spare cells, 106 of
them flip-flops: 99 in each region (396 in all) and 187 at the top. In the region they take
935 um2, 0.27% of the rows, and ``make check-utilisation`` counts them with the other cells.
``make cell-growth`` lists them by cell in a class of their own, below the total of the placed
design. These figures come from ``make cell-growth``, ``make check-utilisation`` and ``make
check-scan-shift`` on the layouts of the 1.1 release run (commit 5bb26fa, 8 threads), which
make rebuilds byte for byte on later commits. Release 1.2 used two of the top's spares for the
trigger mask (``spare_16_flop_0`` and ``spare_16_mux2_0``, in the cluster at x about 1,960 um),
so 185 are left at the top and all 396 in the regions.

A metal-only ECO takes the nearest cluster that has the cells it needs. A gate's inputs are
cut from the tie net and wired to the nets of the fix, and its output to the loads. A spare
flip-flop already has its clock, its scan enable and its place in a chain. For a functional
use, ``D`` is cut from the tie-low net and wired to the new logic, ``RESET_B`` is moved to the
reset where the register needs one, and ``Q`` is taken to its loads while it still drives the
next ``SCD``, so the chain stays whole. Only metal and via shapes change, and the patched
layout then goes through sign-off like any other. Note that the placed-region equivalence job
takes the spares off its copy of the netlist (``scripts/drop_spares.py``) and stops as soon as
a spare is wired to anything but its tie cell and its chain, so after an ECO that job must
compare against the new RTL with the used spares kept.

The trigger-mask ECO of release 1.2 also showed the limit of these clusters. The north strip's
clusters stand 120 to 130 um from the register file and the trigger's loads, through the
densest wiring of the top, and no spare output can drive that far within the slew limit, so
that ECO added three cells in place of fill (``runs/release_1_2.rst``). A derivative's spare
mix should put a strong buffer, an and2b and an o2bb2a within 30 um of the register file's
read mux and of the fast-command station.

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

Unless a row says otherwise, every figure comes from the layouts that ``make signoff`` signed
off with ``--record`` on commit 1c0d9ea (SIGNOFF PASS at both levels, runs region_route_7 and
top_route_55), read from its own checks, its sign-off reports or the hand-off views written
from the same layouts. The ECO top of release 1.2, whose views are handed off, differs from
that top only in the 13 nets and 5 cells of the trigger mask. The ``--record`` run of
``make signoff`` on e7210e7 read the same outline, pins, clocks, flat timing and IR drop on it,
sign-off slack of +1.068 ns setup and +0.083 ns hold, 160.07 mW, and 19,009 timed endpoints
against 19,005.

.. list-table::
   :header-rows: 1
   :widths: 34 42 24

   * - figure
     - value
     - source
   * - outline
     - 3,210.80 x 2,045.44 um (W:H 1.570), rows 2.76 um (x) and 2.72 um (y) inside it
     - ``weymouth.lef``
   * - hit pins of ``u_region0`` to ``3``
     - x from 37.95 to 788.67, 832.83 to 1,583.55, 1,626.79 to 2,377.51 and 2,421.67 to
       3,172.39 um, at least 4.6 um apart
     - ``weymouth.lef``
   * - north pins
     - x from 1,356.31 to 1,854.95 um, ``clk_core`` at 1,605.63 um (the centre)
     - ``weymouth.lef``
   * - east pins
     - y from 1,463.70 to 2,025.38 um, ``clk_reg`` at 1,477.30 um
     - ``weymouth.lef``
   * - pin shapes
     - met2 0.14 x 0.485 um (north, south), met3 0.8 x 0.3 um (east)
     - ``weymouth.lef``
   * - met5 straps
     - 76 of VDD and 75 of VSS across the whole width, 1.6 um wide at a pitch of 27.2 um
       each
     - ``weymouth.lef``
   * - ``clk_core`` insertion, top registers
     - slow 3.116 to 3.439 ns (mean 3.284), fast 1.133 to 1.292 ns (mean 1.214)
     - ``make clock-report``
   * - ``clk_reg`` insertion
     - slow 3.102 to 3.139 ns, fast 1.127 to 1.145 ns
     - ``make clock-report``
   * - region clock pin lead on the top's mean
     - pins at slow 1.564 to 1.591 ns, fast 0.621 to 0.633 ns after the port. Region
       registers then lie 0.088 to 0.115 ns (slow) and 0.001 to 0.014 ns (fast) before the
       top's mean
     - ``make clock-report``
   * - region insertion
     - slow 1.794 to 1.960 ns (mean 1.887), fast 0.656 to 0.706 ns
     - ``make clock-report``
   * - SRAM clock pins on the top's mean
     - slow -0.201 to +0.072 ns; the write ports (clk0) are clocked with the regions'
       registers
     - ``make clock-report``
   * - power, typical corner, bench workload
     - 160.1 mW for the block, of which 15.9 mW in each region and 5 mW assumed for each SRAM
     - sign-off ``power``
   * - static IR drop, sign-off
     - top 0.356% (6.41 mV at ``u_ram_inner1``), each met5 strap fed at both ends; region
       0.006% (worst rail). The top of 1.0 read 0.043% with every strap fed along its whole
       length
     - whole sign-off; the whole-strap figure from the release run of 1.0
   * - static IR drop, top fed at one end of each strap
     - 1.274% from the west ends, 1.277% from the east ends (23.0 mV at ``u_region0``)
     - study runs ``build/so_ir_west`` and ``so_ir_east`` on 27e0102,
       ``runs/ir_feed_study.rst``
   * - scan chains
     - 16 region chains of 546 or 547 flip-flops, top chains of 1,042, 1,043, 1,043 and 44,
       spare flip-flops included
     - ``make check-scan-shift``
   * - flat timing of both levels
     - setup +0.093 ns (slow), hold +0.097 ns (fast)
     - ``make flat-timing``
   * - region sign-off slack
     - setup +0.070 ns, hold +0.037 ns
     - whole sign-off
   * - top sign-off slack
     - setup +1.068 ns, hold +0.083 ns
     - whole sign-off
