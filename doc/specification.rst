Weymouth-SF specification
=========================

Weymouth-SF is the stub finder of a pT-module front-end chip. It receives the hits of an
inner and an outer sensor layer on eight links, pairs hits that are close in strip, fine time
and time over threshold, and sends the eight stubs of smallest bend of every bunch crossing
on an 80-bit output. The hits themselves are kept in an SRAM ring of 256 crossings, from which
a trigger on the fast-command input reads one crossing out on the L1 port. The block runs at
75 MHz (13.333 ns) in sky130hd. A bunch crossing is two clock cycles, phase 0 then phase 1.

Ports, registers, handshakes and the behaviour around resets are in :doc:`interface`. This
document gives the function, the pipeline, the memories, the floorplan and the clocking.

RTL freeze is declared: the RTL in ``rtl/`` is frozen as it stood after the first full pass of
both levels to GDS and sign-off (last RTL change in commit 58844c8). From the freeze on, an RTL
change needs a reason from a report, a review or a failing test, named in its commit message.
Three such changes have been made since.

* The read stations are wired into the read bus in a new order (outer1, inner1, inner0, outer0,
  outer3, inner3, inner2, outer2), so that the two stations of a stack are neighbours and the
  chain starts and ends beside the centre gap. The reason is the cell-growth report of release
  1.0, which counted 1,653 repair buffers on the hops from the read stations to the L1
  readout. A station places its words by its ``INDEX`` alone, so the words, their order on the
  L1 port and all timing at the ports stay as they were.
* The register field ``CTRL.l1_mask`` holds off L1 triggers while the run control rewrites
  ``L1_LATENCY`` or clears the counters, without stopping stub finding. It entered the RTL in
  release 1.3, because release 1.2 could not add it in metal alone (release 1.2 run record,
  ``runs/release_1_2.rst``, section Attempts). The mask register sits in the register file,
  and the crossing logic gates the trigger flag with it, while BC0 and EC0 pass ungated. Its
  behaviour at the ports is given under Registers in :doc:`interface`.
* The register field ``CTRL.stub_mask`` takes the stubs of chosen regions out of the output
  frames, while their hits are still stored for the L1 readout. The mask register sits in the
  register file, and the concentrator takes a masked region's entries as empty at its input
  (see Stub mask below).

The die outline at the freeze is given under Floorplan.

Levels
------

The block is built at two levels.

=============  =====================================================================
level          contents
=============  =====================================================================
``region``     hardened partition, placed four times as ``u_region0`` to ``u_region3``
               from west to east. ``u_region2`` and ``u_region3`` are mirrored about
               the y axis (MY)
``weymouth``   the top: the four regions, the eight L1 SRAMs, the stations of the
               stub buses, the concentrator, the L1 readout, the fast-command input,
               the crossing counters, the register port and the register file
=============  =====================================================================

The one sizing parameter is ``SLOTS`` in ``weymouth_pkg``, the hit slots per layer and
crossing. It may be 4 to 6, and it is 5. At the first synthesis a region had 17,809 cells at
6 and 13,745 at 5 (no clock), and after scan, taps and placement about 21,500 and 16,000
placed cells besides taps. With a top of about 10,000 placed cells, 5 brings the block
nearest the planned 17,000 a region and 82,000 in all. Both levels read ``SLOTS`` from the
package and no instance overrides it, because the four regions share one netlist.

At full load a layer brings six own hits a crossing, so a region accepts ``SLOTS`` of them a
layer, and the four regions accept ``8*SLOTS`` hits a crossing (40), eight for each slot.

Data formats
------------

A hit is 16 bits.

=========  =====  ===========================================================
bits       field  meaning
=========  =====  ===========================================================
[15:8]     strip  region-local strip, 0 to 255
[7:4]      time   fine time in sixteenths of a crossing
[3:0]      tot    time over threshold
=========  =====  ===========================================================

A link carries three hits a cycle. Hit ``k`` of a link is on ``data[16k+15:16k]`` and is
present when ``valid[k]`` is 1. The positions are independent, so any pattern of valid bits
is legal. A front end never sends a ToT of 0, so a present hit with ToT 0 is dropped at the
input and counted in ``ZERO_TOT`` (see :doc:`interface`). Everywhere below, a hit means a
present hit with a non-zero ToT. An all-zero 16-bit word marks an empty position wherever
hits are packed (boundary exchange, SRAM words).

Strips increase from west to east in every region. In ``u_region0`` and ``u_region1`` the low
strips lie on side A, the region's own west edge. In the mirrored regions they lie on side B,
and the ``mirrored`` strap tells the region so. The global strip of a hit in region ``r`` is
``256*r + strip``, but no global strip is ever formed in the design.

A stub is 20 bits at the output.

=========  ========  ============================================================
bits       field     meaning
=========  ========  ============================================================
[19:18]    region    region number, 0 to 3, added by the concentrator
[17:10]    strip     strip of the inner hit
[9:5]      bend      outer strip minus inner strip, two's complement, -16 to 15
[4:1]      time      stub fine time
[0]        crossing  0 when the stub belongs to the earlier crossing of its window,
                     1 for the later one
=========  ========  ============================================================

A region sends bits [17:0] only. The concentrator adds the region from the bus on which a
stub arrives, because the four regions share one netlist.

Windows
-------

A window is two consecutive crossings, the earlier ``E`` and the later ``L``. Every crossing
is the later crossing of one window and the earlier crossing of the next, so one window
completes every crossing. We number cycles in this document from ``c0``, the phase-0 cycle of
the earlier crossing. The hits of a window are presented in cycles ``c0`` to ``c0+3``.

Slots
~~~~~

Each region keeps ``SLOTS`` inner and ``SLOTS`` outer slots for each of the two crossings
that it holds. Slots are filled once a crossing is complete, so the order below covers the
whole crossing.

* Inner slots take the region's own inner hits in arrival order: phase 0 positions 0, 1, 2,
  then phase 1 positions 0, 1, 2. Hits beyond ``SLOTS`` are dropped.
* Outer slots take the region's own outer hits first, in the same arrival order. The slots
  that remain take boundary hits in this order: the low-strip neighbour's phase-0 hits, its
  phase-1 hits, the high-strip neighbour's phase-0 hits, then its phase-1 hits, each in bus
  position order. Hits beyond ``SLOTS`` are dropped.

Own hits therefore have priority over the whole crossing. An own hit in phase 1 takes a slot
that a boundary hit of phase 0 would otherwise have kept, and the neighbours are ranked by
strip, not by side, so the mirrored regions behave like the others.

Boundary exchange
~~~~~~~~~~~~~~~~~

Each cycle a region sends to its low-strip neighbour the outer hits of its own link with
strips 0 to 14, and to its high-strip neighbour those with strips 240 to 255. A bus has four
16-bit positions. Position ``k`` (0 to 2) carries hit ``k`` of the outer link when it is in the
zone and zero otherwise, and position 3 is always zero. The choice is made from the hit pins
without a register, and the receiver registers the bus in the same cycle as its own hits.

The receiver places a boundary hit in strip coordinates extended past its own edge: a hit of
the low-strip neighbour at strip ``s`` stands at ``s - 256`` (-16 to -1), one of the
high-strip neighbour at ``s + 256`` (256 to 270). With a bend of at most -16 and 15, these
zones are exactly the hits that can pair with an inner hit across the edge. The outer
boundaries of ``u_region0`` and ``u_region3`` receive zero.

Only a region's own hits are ever written to the L1 ring.

Pair checks
~~~~~~~~~~~

Inner hit ``i`` (strip ``s``, crossing offset ``ci``, fine time ``ti``, ToT ``ui``) and outer
hit ``o`` (extended strip ``x``, crossing offset ``co``, fine time ``to``, ToT ``uo``) match
when all three hold, with the window registers of :doc:`interface`:

* bend ``b = x - s`` lies in ``[BEND_LO, BEND_HI]``, both signed;
* ``|Ti - To| <= TIME_WIN``, where ``T = 16*c + t`` and the offset ``c`` is 0 for the earlier
  crossing and 1 for the later one;
* ``|ui - uo| <= TOT_WIN``.

The stub time is ``Ts = floor((Ti + To) / 2)``, 0 to 31. Its bit 4 is the stub's crossing
bit and bits [3:0] its fine time. This is how fine time assigns a stub to one crossing.

For one inner hit and a set of outer hits, the best match is the matching outer hit of
smallest ``|b|``, then of the earlier crossing, then of the lower slot. Every window has
``3*SLOTS`` candidates:

==========  =========================================================================
candidate   pair
==========  =========================================================================
``EE[i]``   inner slot ``i`` of E with its best match among the outer slots of E
``EL[i]``   inner slot ``i`` of E with its best match among the outer slots of L
``LA[i]``   inner slot ``i`` of L with its best match among the outer slots of E and L
==========  =========================================================================

A pair with both hits in L is seen again in the next window, as a pair with both hits in E.
``EE[i]`` is therefore dropped as a duplicate when the previous window kept its ``LA[i]`` and
that stub paired inner slot ``i`` with outer slot ``j`` of its later crossing, where ``j`` is
the outer slot of ``EE[i]``. No other candidate can repeat a stub that was sent. Keeping
``EL`` apart from ``EE`` means that an inner hit whose pair in E was sent in the previous
window still finds its new pair in L.

Keep four
~~~~~~~~~

After the duplicate check a region keeps the first four candidates in the order
``EE[0]`` to ``EE[SLOTS-1]``, ``EL[0]`` up, then ``LA[0]`` up. Stubs of the earlier crossing
come first because this is their last window. When ``CTRL.enable`` is 0, nothing is kept,
and the next window has no duplicates to drop.

The duplicate check of a window uses what the keep-four step of the previous window kept. One
window completes every two cycles, so the two steps form a loop of exactly two cycles, one
cycle each. Candidate reduction happens before the loop.

Concentrator and output frame
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The concentrator receives four stubs a window from each region, sixteen in all, and sorts
them by ``|bend|``, then by region, then by the region's own order (kept stub 0 to 3). The
first eight leave in one output frame of two cycles: ranks 0 to 3 on lanes 0 to 3 in the
first cycle, which has ``stub_first`` at 1, and ranks 4 to 7 in the second. Lane ``k`` is
``stub_data[20k+19:20k]`` with ``stub_valid[k]``. A lane without a stub carries zero. A frame
leaves every crossing, with ``stub_first`` at 1 even when it carries no stub.

Stub mask
~~~~~~~~~

``CTRL.stub_mask`` (bits [5:2]) holds one bit for each region. It lets the run control take a
noisy region out of the output frames while its hits are still written to the L1 ring and read
out by triggers. The regions themselves are not touched. A masked region still fills its
slots, pairs hits, drops duplicates against its earlier window and keeps four stubs, and
``CTRL.enable`` still acts on all four regions.

The mask acts at the concentrator's input. Stub bus ``r`` (entries ``2r`` and ``2r+1``)
carries the stubs of ``u_region<r>``, kept stubs 0 and 1 in one cycle and 2 and 3 in the next.
While bit ``r`` is 1, both entries of bus ``r`` are taken as empty, so they take no rank and the
other regions' stubs move up in the frame. For example, with ``stub_mask`` at ``0101`` a frame
carries only stubs of ``u_region1`` and ``u_region3``, sorted as before, and with ``1111`` every
frame is empty but still has ``stub_first``.

Each pair is judged by the mask in the cycle in which it enters the concentrator, which is
``c0+10`` for the first pair and ``c0+11`` for the second. A write that changes the mask
therefore drops all, none or exactly one pair of a changed region in the frames around it,
as the register rule in :doc:`interface` states.

Latency
~~~~~~~

The first cycle of a window's output frame is ``c0+14``. The latency of a stub counts from
the cycle in which its earlier hit was presented to that first cycle, so it is at most 14
and does not depend on the stub's rank, its region or its lane. Every stub passes exactly one
station between its region and the concentrator: the stubs of ``u_region0`` and
``u_region3`` pass the feedthrough station in their inner neighbour, and those of the inner
regions a station of the top.

======================================================  ===========  ======  ==========
step                                                    where        cycles  ends in
======================================================  ===========  ======  ==========
the window's hits are presented                         link         4       ``c0+3``
input register, boundary hits registered                region       1
slot assignment and write                               region       1
pair checks                                             region       1
best match of each inner hit, stub time                 region       1
duplicate check                                         region       1
keep four, stub register (stubs 0 and 1 on the port)    region       1       ``c0+9``
one station                                             region, top  1
concentrator input, second pair one cycle later         top          2
sort, merge, output register                            top          2       ``c0+14``
======================================================  ===========  ======  ==========

L1 ring
-------

Each region has two ``sky130_sram_2kbyte_1rw1r_32x512_8`` macros behind the ``l1_ram``
wrapper, the inner one (``u_ram_inner<r>``) and the outer one (``u_ram_outer<r>``). The first
four own hits of each layer in arrival order are stored, two to a word: word 0 holds hits 0
(bits [15:0]) and 1, word 1 holds hits 2 and 3, and an absent hit is zero. A crossing takes
two words at address ``{ring, w}``, where ``ring`` is an 8-bit ring number that advances by
one every crossing. After a core reset, ring number 0 and crossing label 0 both go to the
first crossing that the block processes, and the label then advances with the ring. The ring
number is not the crossing label: a crossing-zero command renames crossings but never moves
the ring, so the ring's addressing stays contiguous.

Port 0 writes every cycle. Word ``w`` of the crossing presented in ``c0`` and ``c0+1`` is
written in cycle ``c0+7+w``.

A trigger presented in cycle ``t`` of crossing ``m`` selects crossing ``m - L``, where ``L``
is ``L1_LATENCY``, 4 to 256. Both words of all eight SRAMs are read on port 1 in cycles
``t+4`` (word 0) and ``t+5`` (word 1). When the trigger before it was presented in cycle
``t-1``, the port is still busy, and the reads move one cycle later, to ``t+5`` and ``t+6``.
The SRAM gives read data after the falling edge, so a station of flip-flops along each
``dout1`` captures it at the next rising edge. The stations hold two events. A 32-bit read bus
drains them in order, and the L1 port sends the event.

With ``L`` = 256 the selected crossing has the address of crossing ``m`` itself. A trigger in
phase 1 reads it in ``c0+5`` and ``c0+6``, and crossing ``m`` is written in ``c0+7`` and
``c0+8``, so the oldest crossing is read on earlier edges than it is overwritten. The
``l1_ram`` wrapper asserts that the two ports never access one address on the same edge. With
``L`` = 4, a phase-0 trigger reads in ``c0+4``, while crossing ``m - 4`` was written by
``c0-8+8 = c0``, so the smallest latency has a cycle to spare.

An event is complete only if every word that it reads was written after the last core reset.
Otherwise its sixteen words are sent as zero and its header has the incomplete flag. The top
counts the crossings written since the core reset, saturating at 256, to decide this. After
power-up or a core reset, old ring contents therefore never appear as a valid event.

Event format
~~~~~~~~~~~~

An event is a header and sixteen words, seventeen transfers, with ``l1_last`` on the last.
Word ``4r + 2*layer + w`` (after the header) is word ``w`` of region ``r``, with layer 0 inner
and 1 outer.

=========  ==================  ======================================================
bits       field               meaning
=========  ==================  ======================================================
[31:28]    marker              4'b1010
[27]       incomplete          the selected crossing was not written since core reset
[26:24]    reserved            0
[23:16]    event number        number of the trigger, counting discarded ones too
[15:8]     trigger crossing    crossing label of the trigger
[7:0]      selected crossing   trigger crossing minus ``L``, modulo 256
=========  ==================  ======================================================

A trigger presented in cycle ``t`` reaches the readout in cycle ``t+2``. One that reaches it
while both event slots are held is discarded. It still takes an event number, so the gap shows
downstream, and ``L1_DROPPED`` counts it. A slot is free again in the cycle after the last word
of its event is sent.

Crossing phase and fast commands
--------------------------------

``fcmd_phase0`` is 1 in the cycle in which the hit links present phase 0 of a crossing, and
the fast command in that cycle belongs to that crossing. The block takes its crossing phase
from this input through a pipeline of an even number of cycles. It therefore needs no
counter that a reset could start on the wrong cycle, and a reset released on either cycle of
a crossing groups the hits as the links do.

``fcmd_code`` is a set of flags, read when ``fcmd_valid`` is 1.

======  ===========  ===============================================================
bit     command      action
======  ===========  ===============================================================
0       trigger      read out crossing ``m - L`` as one event, unless ``CTRL.l1_mask`` is 1
1       BC0          the crossing in which it arrives, in either of its cycles, is labelled 0
2       EC0          the event number restarts at 0 with this command's cycle
3       reserved     ignored
======  ===========  ===============================================================

Two triggers in one crossing give two events of the same crossing. A trigger in a crossing
with BC0 carries label 0, whichever of the two cycles each came in. A trigger together with EC0
has event number 0.

Floorplan
---------

The floorplan follows the data flow. The four regions stand in a row on the south edge, each
under its own hit-link pins, 30 um apart, and each region's two SRAMs stand north of it, lower
over upper, in the region's own orientation (R0 for the west pair, MY for the east pair) and
at the same offset in the region's frame. The concentrator, the L1 readout and the register
file sit at north centre, stubs and L1 readout leave on the north edge near the centre, and
the fast command and register port enter on the east edge at the height of the north strip.

The outline and the macro positions are computed by ``flow/top/floorplan.tcl`` from the
measured region size. At the RTL freeze the floorplan uses this outline (lower-left corners,
in um):

===========================  ==========================================================
object                       outline
===========================  ==========================================================
die                          3,213.56 x 2,015.52 (W:H 1.594); core 2.76 (x) and 2.72 (y) inside
region                       765.44 x 437.92, at y = 29.92
``u_region0`` to ``3``       x = 30.36, 826.16, 1,621.96 and 2,417.76; R0, R0, MY, MY
SRAM stacks                  lower SRAM tops at y = 925.40, upper at 1,415.30; each stack
                             at x = 50.36, 846.16 (R0) and 1,684.30, 2,480.10 (MY)
channels                     30.36 between regions; corridor 1 41.02 high, corridor 2
                             73.36, north strip 600.22
===========================  ==========================================================

Clocking and resets
-------------------

``clk_core`` (75 MHz) clocks everything except the register-port front end, which runs on
``clk_reg`` (10 MHz, asynchronous). Each clock has its own reset pin, asserted
asynchronously and released through ``reset_sync``. The regions get the top's synchronised
core reset. In scan shift both clocks run at 20 MHz and ``test_mode`` passes the reset pins
straight through.

The top's tree reaches its own flip-flops, the sixteen SRAM clock pins and the four region
clock pins. Each region builds its own tree, and the top balances each region's clock pin to
lead the top's registers by that region's insertion delay.

Every enable of eight or more bits uses a ``clock_gate`` (sky130 ``sdlclkp``) whose test
enable is ``scan_en``. Every flip-flop is a scan flip-flop. Each region has four chains and
the top four, one of which holds the ``clk_reg`` domain.

Tap nets of the region
----------------------

A fix in metal inside a region takes a spare cell and wires it to the nets that the fix
changes. The nets that such a fix would most likely tap are named here by their registers, and
the region's placement sizes their drivers so that each can drive a branch to a spare cell. A
net belongs to the list when it is the output of a named register or lies within the given
levels of logic after it. Buffers and inverters take no level, so level 0 is the register's
output together with the buffers and inverters that carry it. For the L1 writer the list also
takes the gates before its control registers and clock gates.

==========  ================================================  ================================
part        registers (RTL names)                             nets
==========  ================================================  ================================
window      ``u_pairs``: ``bend_lo``, ``bend_hi``,            level 0
            ``time_win``, ``tot_win``
input       ``u_input``: ``phase``, ``run_now``, ``run_q``    level 0
record      ``u_select``: ``kept_valid``, ``kept_slot``       level 0
keep        ``u_select.enable_q`` and ``keep_load``, whose    level 0
            AND is the keep term
l1_write    ``u_l1_write``: ``second``, ``inner_word``,       level 0
            ``outer_word``
l1_write    ``u_l1_write``: ``second``, ``ram_*_csb``,        two levels before their data
            ``ram_*_web``, the enables of ``u_aside_gate``    and enable pins (``first`` and
            and ``u_port_gate``                               ``write``)
==========  ================================================  ================================

Nets of over 32 pins (the resets, ``scan_en`` and wide enables), nets that leave the region
and the spare cells' own nets are not in the list.

Each driver is sized for the branch at placement, again once the clock tree stands, on the
global routes and in the ECO. A driver that cannot take the branch at its largest size gets one
buffer as a second stage (``tap_stage_*``) among its far loads, and then both nets are tap
points. Nets into clock gates (``phase`` and the L1 writer's gate) get their second stage only
after the tree, because the tree copies and moves the gates. The window registers stand beside
their ``ctrl_in`` pins and keep the size that timing repair gives them, so each of their second
stages takes all the register's loads, and an ECO taps the second stage's output, never the
register's own net.
