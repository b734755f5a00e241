Bus plan
========

The bus plan lists every bus of the top with its width, its layers, its pipeline stations, the
regions that it passes through and its planned route and length. The table for scripts is
``flow/top/bus_plan.csv``, one row per bus. Its column ``routed_um`` stays empty here and is
filled in by the script that compares the routed top with the plan. The routed lengths and
the slack of each segment of the signed-off top are listed in :doc:`bus_plan_routed`.

Signals at the top are routed on met1 to met4 only, because met5 carries the power grid. The
planned length of a bus is that of its longest bit, from pin to pin along the planned route and
through its stations, counted on the top's wires only. The wire inside a region that a bus
crosses is not counted (about 650 um for the feedthrough stubs). The lengths were taken from the
floorplan with regions 765.44 um wide and 470 to 566 um tall. Everything above the regions keeps
its size when their height changes, so the lengths moved by under 10 um over that range.

Columns
-------

=================  ==================================================================
column             content
=================  ==================================================================
``bus``            name of the bus, with the region or SRAM that it serves
``width``          number of wires
``source``         driving pins, as ``INSTANCE:PINS`` or ``port:PORTS``, bit ranges
                   high to low, several patterns separated by spaces
``sink``           receiving pins in the same form, or the receiving instance
``layers``         routing layers planned for the bus
``stations``       pipeline registers that the bus passes, in order
``crossed``        region that the bus passes through on its feedthrough
``route``          channels of the floorplan that the bus uses
``planned_um``     planned length of the longest bit, rounded to 10 um
``routed_um``      routed length of the longest bit, written after routing
``repeater_cell``  planned repeater cell, for the long buses below
``repeater_um``    largest planned distance between two repeaters
``repeaters``      planned repeaters on the longest bit
=================  ==================================================================

The last three columns are written by ``scripts/repeater_plan.py`` (see Repeaters).

Buses
-----

====================  ======  =========  ==================================  ===============
bus                   copies  width      stations                            planned um
====================  ======  =========  ==================================  ===============
hit link              8       51         none                                20
boundary hits         6       64         none                                30
stubs, outer regions  2       38         feedthrough in the inner neighbour  1,650
stubs, inner regions  2       38         ``u_stub_station1``, ``2``          1,570
control bus           4       29         ``u_ctrl_station0`` to ``3``        1,810 and 2,600
inner SRAM write      4       43         none                                310
outer SRAM write      4       43         none                                850
L1 read command       1       11         none                                2,200
SRAM read address     8       10         none                                700
SRAM read data        8       32         none                                30
L1 read bus           9       39         one read station a hop              700 to 2,900
fast command          1       6          ``u_fcmd`` at the east edge         1,810
register request      1       26         ``u_reg_port`` at the east edge     1,810
register response     1       17         ``u_reg_port`` at the east edge     1,810
stub and L1 outputs   2       85 and 35  none                                150
ToT-zero counts       4       3          none                                1,810 and 2,600
region scan           4       8          none                                1,950 and 2,740
====================  ======  =========  ==================================  ===============

A hit link runs straight up from its pins on the south edge to the region above, and a
boundary bus crosses the 30 um channel between two regions on met3. Between ``u_region1`` and
``u_region2`` both side-B edges face each other, and each wire jogs by one track there.

Every stub passes exactly one station between its region and the concentrator. The stubs of
``u_region0`` hop through corridor 1 from its north-east corner to the ``ft_in`` pins of
``u_region1``, cross that region to its feedthrough station beside ``ft_out``, and rise through
the centre gap. ``u_region3`` mirrors this through ``u_region2``. The stubs of the inner regions
pass ``u_stub_station1`` and ``u_stub_station2`` in corridor 1 under the centre gap.

The control bus leaves ``u_ctrl`` at north centre as one 29-bit trunk down the centre gap and
branches along corridor 1 to the four control stations, one under each region's ``ctrl_in``
pins. All four regions therefore see a change in the same cycle. The fast command is
registered in ``u_fcmd`` beside its pins and crosses to the station registers at the input of
``u_ctrl``. The register port crosses the same way between ``u_reg_port`` on ``clk_reg`` and the
register file.

Each SRAM's ``dout1`` pins are captured by a read station in the rows along them, so every
``dout1`` net stays under 80 um. The read bus leaves the L1 readout for ``u_read_station_outer1``
just below it, goes down to inner1, west along the lower station row to inner0, up to outer0,
east along the north strip to outer3, down to inner3, west to inner2, up to outer2 and back
into the readout. The two stations of a stack are therefore neighbours on the bus, and only
one hop (outer0 to outer3, 2,900 um) runs the width of the die. A hop between the lower and the
upper station of a stack cannot pass over the SRAM, so it goes round it through the gap on the
stack's outer side, and the centre gap carries no read-bus hop. Release 1.0 chained the
stations inner0, outer0, inner1 and on, so that four hops climbed from an upper station to
the lower station of the next stack. Its layout needed 1,653 repair buffers on the read
stations' nets, and the new order takes the planned length of the bus from 13,590 to
11,740 um. Every station places its words by its ``INDEX``, whatever its place in the chain, so
the order on the L1 port is unchanged.

Channels
--------

The gaps between the SRAM stacks are kept free of cells by soft blockages, for the wires below.
The counts are for each row of SRAMs separately, since most buses use only one of them. A gap
should not carry more than half of its met2 and met4 tracks.

===============  ========  ======  ==================  ===========  ==================  ===========
gap              width um  tracks  lower row wires     lower share  upper row wires     upper share
===============  ========  ======  ==================  ===========  ==================  ===========
west edge        50.4      163     43                  26%          39                  24%
0-1              112.7     367     62                  17%          69                  19%
centre           155.0     505     219                 43%          219                 43%
2-3              112.7     367     62                  17%          69                  19%
east edge        50.4      163     43                  26%          39                  24%
===============  ========  ======  ==================  ===========  ==================  ===========

The centre gap carries the four stub buses north, the control trunk south, the read addresses
of the two inner stacks and the counts and scan wires of ``u_region1`` and ``u_region2``. Each
side gap carries the outer SRAM write bus of the region on its side A and the read addresses of
the stack on its other side, and in its upper row the read command and one read-bus hop.
Clock, reset and scan-enable wires are not counted.

Repeaters
---------

The long buses are buffered by plan instead of by repair. The plan keeps 30% of the 0.5 ns slew
limit of the constraints in hand, more than the 22% that repair keeps, so every pin of these
buses must see 0.35 ns or less at the slow corner (ss, 100 C, 1.60 V) and repair leaves them
alone. A bus runs on met2 to met4, and we take the mean of its
layers' figures, since a long bit uses all three in turn. Per layer the larger of the
platform's RC table and the technology LEF (width times area capacitance plus both edges) is
used:

=========  =========  ==========  ============================
layer      ohm/um     fF/um       source of the capacitance
=========  =========  ==========  ============================
met2       0.893      0.136       RC table (LEF 0.078)
met3       0.157      0.215       RC table (LEF 0.086)
met4       0.157      0.148       RC table (LEF 0.076)
mean       0.402      0.166
=========  =========  ==========  ============================

The delay-optimal spacing of a repeater on such a wire, about the square root of
2 R\ :sub:`drive` C\ :sub:`in` / rc, comes to several millimetres for every buffer of the
library, because the wire resistance is small against the drive resistance. The slew limit
therefore sets the spacing. For each buffer the generator finds the longest wire, ending in the
input of the next buffer of the same kind, at which the output slew from the Liberty table
with 0.35 ns at the input, added as root of squares to ln 9 times the wire's Elmore delay,
stays at 0.35 ns. It plans 70% of that reach, to leave room for detours, for the pins along
the way and for legal placement moving a repeater off its planned spot:

==========  =============  ===========  ============
cell        planned reach  delay ns/mm  area um2/mm
==========  =============  ===========  ============
buf_2       179 um         2.64         28.0
buf_4       317 um         1.50         23.7
buf_6       440 um         1.00         25.6
buf_8       542 um         0.82         27.7
buf_12      745 um         0.62         26.9
==========  =============  ===========  ============

``buf_12`` is the fastest per millimetre, at 14% more area per millimetre than the smallest, so
every long bus uses it with a spacing of 740 um. The first stretch is driven by a station
flip-flop (or a region output, which leaves through a ``buf_4``). A ``dfrtp_1``, as synthesis
leaves it, reaches 64 um into a ``buf_12``, so the first repeater stands 60 um from the driver.
A net of up to 270 um needs none, since repair can size its flip-flop to ``dfrtp_4``, which
drives 275 um into a flip-flop, and a net from a region output needs none up to 310 um, the
reach of the region's ``buf_4``. A longer bus of planned length L thus gets
ceil((L - 60) / 740) repeaters on its longest bit: none for the inner write buses (310 um),
one for the SRAM read addresses and the readout's own hops, two for the outer write buses and
the hops between stations, three for the stubs, the read command and the inner control
branches, and four for the outer control branches and the hop from outer0 to outer3. The
generator is run as::

   python3 scripts/repeater_plan.py --plan flow/top/bus_plan.csv \
     --set-rc $FLOW_HOME/platforms/sky130hd/setRC.tcl \
     --tech-lef $FLOW_HOME/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
     --liberty $PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
     --sdc constraints/weymouth_func.sdc --slew-margin 30 --write

``flow/top/repeaters.tcl`` puts the repeaters in before global placement. It takes the nets of
each planned bus from its block pins and from the nets that its units drive into its stations
or its sink, finds where each end stands (a block pin just outside the block's halo, a unit at
the centre of its guide, and bit b of the read bus in a read station over its SRAM's
``dout1[b]`` pin, since that bit is muxed from the registers on the pin) and routes each net as the shortest L-shaped path, or path through one
of the gaps, that crosses no macro or region. A net with loads in several units (the control
trunk, the read command) is split into a western and an eastern chain, each passing its units
nearest first, and a repeater drives the next one and every unit before it. The repeaters stand
at 60 um from the driver and then at equal steps of at most 740 um, on nets longer than
270 um (310 um from a region output). Global placement takes them as fixed, legal placement
may then move them to a free site, and ``set_dont_touch`` keeps later repair from removing
them, while it may still add buffers where a net still misses its limit. Every net is planned
once, with the first row that takes it, so the nets of the control trunk are counted under
``ctrl_0``.
