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

==============  ==================================================================
column          content
==============  ==================================================================
``bus``         name of the bus, with the region or SRAM that it serves
``width``       number of wires
``source``      driving pins, as ``INSTANCE:PINS`` or ``port:PORTS``, bit ranges
                high to low, several patterns separated by spaces
``sink``        receiving pins in the same form, or the receiving instance
``layers``      routing layers planned for the bus
``stations``    pipeline registers that the bus passes, in order
``crossed``     region that the bus passes through on its feedthrough
``route``       channels of the floorplan that the bus uses
``planned_um``  planned length of the longest bit, rounded to 10 um
``routed_um``   routed length of the longest bit, written after routing
==============  ==================================================================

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
L1 read bus           9       39         one read station a hop              1,210 to 2,200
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
``dout1`` net stays under 80 um. The read bus runs from the L1 readout through the stations in
the order inner0, outer0, inner1 and on to outer3, and back to the readout. A hop between the
lower and the upper stations of a stack cannot pass over the SRAM, so it goes round it through
the nearest gap.

Channels
--------

The gaps between the SRAM stacks are kept free of cells by soft blockages, for the wires below.
The counts are for each row of SRAMs separately, since most buses use only one of them. A gap
should not carry more than half of its met2 and met4 tracks.

===============  ========  ======  ==================  ===========  ==================  ===========
gap              width um  tracks  lower row wires     lower share  upper row wires     upper share
===============  ========  ======  ==================  ===========  ==================  ===========
west edge        50.4      163     43                  26%          39                  24%
0-1              112.7     367     62                  17%          115                 31%
centre           155.0     505     219                 43%          219                 43%
2-3              112.7     367     62                  17%          147                 40%
east edge        50.4      163     43                  26%          39                  24%
===============  ========  ======  ==================  ===========  ==================  ===========

The centre gap carries the four stub buses north, the control trunk south, the read addresses
of the two inner stacks and the counts and scan wires of ``u_region1`` and ``u_region2``. Each
side gap carries the outer SRAM write bus of the region on its side A and the read addresses of
the stack on its other side, and in its upper row the read command and the read-bus hops.
Clock, reset and scan-enable wires are not counted.
