Weymouth-SF interface
=====================

This is what the block shows at its ports and registers. The function behind them is in
:doc:`specification`. Cycles are ``clk_core`` cycles unless a ``clk_reg`` cycle is named.

Top ports
---------

===================  =====  =====  =========  ==================================================
port                 dir    width  clock      meaning
===================  =====  =====  =========  ==================================================
``clk_core``         in     1                 core clock, 75 MHz
``rst_core_n``       in     1      async      core reset, active low
``clk_reg``          in     1                 register-port clock, 10 MHz
``rst_reg_n``        in     1      async      register-port reset, active low
``hit_inner_valid``  in     12     clk_core   region ``r`` has bits ``3r`` to ``3r+2``
``hit_inner_data``   in     192    clk_core   region ``r`` has bits ``48r`` to ``48r+47``
``hit_outer_valid``  in     12     clk_core   as the inner link
``hit_outer_data``   in     192    clk_core   as the inner link
``stub_valid``       out    4      clk_core   one bit a lane
``stub_first``       out    1      clk_core   first cycle of an output frame
``stub_data``        out    80     clk_core   four 20-bit lanes
``l1_valid``         out    1      clk_core   an event word is offered
``l1_last``          out    1      clk_core   the word is the last of its event, 0 while ``l1_valid`` is 0
``l1_data``          out    32     clk_core   event word, zero while ``l1_valid`` is 0
``l1_ready``         in     1      clk_core   the receiver takes the word
``fcmd_valid``       in     1      clk_core   a fast command is present
``fcmd_code``        in     4      clk_core   command flags
``fcmd_phase0``      in     1      clk_core   1 when the hit links present phase 0
``reg_req``          in     1      clk_reg    request, four-phase
``reg_write``        in     1      clk_reg    1 for a write
``reg_addr``         in     8      clk_reg    register address
``reg_wdata``        in     16     clk_reg    write data
``reg_ack``          out    1      clk_reg    acknowledge, four-phase
``reg_rdata``        out    16     clk_reg    read data, valid while ``reg_ack`` is 1
``scan_en``          in     1                 scan shift enable
``test_mode``        in     1                 scan test mode
``scan_in``          in     20                chain inputs, regions 0 to 3 on bits ``4r`` to ``4r+3``, top on 16 to 19
``scan_out``         out    20                chain outputs, as ``scan_in``
===================  =====  =====  =========  ==================================================

Port timing
-----------

All inputs are sampled and all outputs launched on the rising edge of their clock. The
budgets are counted from the mean clock arrival at the registers.

============================  ============  ==========================
ports                         input delay   output delay
============================  ============  ==========================
``hit_*``                     5.3 ns
``fcmd_*``                    7.3 ns
``stub_*``                                  6.0 ns
``l1_*``                      6.0 ns        6.0 ns
``reg_*`` (on ``clk_reg``)    45 ns         45 ns
============================  ============  ==========================

Every port is driven by a ``sky130_fd_sc_hd__buf_4`` and loaded by 10 fF.

Stub output
-----------

A frame of two cycles leaves every crossing. ``stub_first`` is 1 in its first cycle, which
carries ranks 0 to 3, and the second cycle carries ranks 4 to 7. A lane without a stub has
``stub_valid`` 0 and zero data. The first cycle of a window's frame is 14 cycles after the
phase-0 cycle of the window's earlier crossing.

L1 output
---------

``l1_valid``, ``l1_last`` and ``l1_data`` are a valid/ready stream. A word is transferred in a
cycle in which ``l1_valid`` and ``l1_ready`` are both 1. While ``l1_valid`` is 1 and the word is
not taken, the three outputs hold. ``l1_ready`` may be 0 for any number of cycles and may
change in any cycle. Events leave in trigger order. With the stream idle and ``l1_ready`` at 1,
the header of a trigger presented in cycle ``t`` is offered in cycle ``t+18``, or ``t+15`` when
the event is incomplete.

Fast command
------------

``fcmd_phase0`` must alternate 1, 0 with the crossings. The command flags are in
:doc:`specification`. A command presented during a core reset, or within 12 cycles after
``rst_core_n`` rises, may be ignored. Each of its flags may be ignored on its own. A trigger
taken there gives an incomplete event, with trigger crossing label 0 if its crossing comes
before the first crossing that the block processes.

Registers
---------

The registers live in the ``clk_core`` domain. A core reset sets them to their reset values.
Bits above a field read 0 and ignore writes. An address not in the table reads 0 and ignores
writes, and its access is acknowledged like any other.

=======  ===============  ======  ===========  ====================================================
addr     name             access  reset        field
=======  ===============  ======  ===========  ====================================================
0x00     ``ID``           R       0x5346       block identifier
0x01     ``CTRL``         RW      0x0001       [0] enable: 1 lets the regions keep stubs.
                                               [1] l1_mask: 1 ignores the trigger flag of
                                               fast commands.
                                               [5:2] stub_mask: bit r at 1 keeps the stubs of
                                               ``u_region<r>`` out of the output frames
0x02     ``BEND_LO``      RW      0x001C       [4:0] lowest bend, two's complement (-4)
0x03     ``BEND_HI``      RW      0x0004       [4:0] highest bend, two's complement (4)
0x04     ``TIME_WIN``     RW      0x0002       [3:0] largest fine-time difference
0x05     ``TOT_WIN``      RW      0x0003       [3:0] largest ToT difference
0x06     ``L1_LATENCY``   RW      0x0064       [8:0] trigger latency in crossings, 4 to 256.
                                               A write whose bits [8:0] are below 4 stores 4,
                                               and one whose bits [8:0] are above 256 stores
                                               256
0x07     ``L1_DROPPED``   R, W0   0x0000       [7:0] triggers discarded, stops at 255. Any write
                                               clears it
0x08     ``ZERO_TOT``     R, W0   0x0000       [15:0] hits dropped for ToT 0, all links, stops at
                                               65535. Any write clears it
0x09     ``CROSSING``     R       0x0000       [7:0] label of the latest crossing whose phase 1
                                               was presented at least three cycles before
0x0A     ``EVENT_NUM``    R       0x0000       [7:0] number that the next trigger gets
=======  ===============  ======  ===========  ====================================================

Register-port handshake
~~~~~~~~~~~~~~~~~~~~~~~

An access is a four-phase handshake on ``clk_reg``. The host sets ``reg_write``, ``reg_addr``
and ``reg_wdata``, raises ``reg_req`` and holds all four until it sees ``reg_ack`` at 1. For a
read, ``reg_rdata`` is valid from the cycle in which ``reg_ack`` rises until ``reg_req`` falls.
The host then lowers ``reg_req``, and the block lowers ``reg_ack``. The host may raise
``reg_req`` again in the cycle after it sees ``reg_ack`` at 0.

Request and acknowledge cross between the clocks as levels, through two-stage synchronisers.
With no reset in progress, ``reg_ack`` rises at most five ``clk_reg`` cycles after ``reg_req``
does, and falls at the first ``clk_reg`` edge at which ``reg_req`` is 0. The block performs
each access once, except that an access pending at a core reset is performed again after it.
The register-port side remembers that an access was acknowledged until ``reg_req`` falls, so
an acknowledged access is never repeated, even if a core reset comes between the acknowledge
and the fall of ``reg_req``.

When registers change
~~~~~~~~~~~~~~~~~~~~~

A write to ``BEND_LO``, ``BEND_HI``, ``TIME_WIN``, ``TOT_WIN`` or ``CTRL`` changes the stub finding
of all four regions from the same window. Every window whose last cycle on the links comes
before ``reg_req`` rises uses the old value, and every window whose first cycle comes after the
host sees ``reg_ack`` uses the new one. A window in between uses one or the other, the same in
every region.

A write to ``L1_LATENCY`` applies to triggers. A trigger presented before ``reg_req`` rises
uses the old latency, and one presented after the host sees ``reg_ack`` uses the new one. A
trigger already accepted keeps the crossing that it selected. A trigger in between uses one
or the other.

A write to ``CTRL.l1_mask`` applies to triggers by the same rule as ``L1_LATENCY``. A trigger
presented before ``reg_req`` rises uses the old value, one presented after the host sees
``reg_ack`` uses the new one, and one in between uses either. While ``l1_mask`` is 1, the
trigger flag of a fast command is ignored. No event is taken, ``EVENT_NUM`` does not advance
and ``L1_DROPPED`` does not count. Events accepted before the mask was set are read out
normally, and BC0 and EC0 still act, also in the cycle of a masked trigger. For example, the
run control sets ``l1_mask``, waits for ``l1_valid`` to stay 0, writes ``L1_LATENCY`` and
clears ``L1_DROPPED``, and then clears ``l1_mask``, while stub finding goes on throughout.

A write to ``CTRL.stub_mask`` applies to output frames. A region's stubs of a window enter the
concentrator as two pairs in two cycles, and each pair is judged by the mask in the cycle in
which it enters. Every frame that leaves before ``reg_req`` rises uses the old mask, and every
frame of a window whose first cycle on the links comes after the host sees ``reg_ack`` uses the
new one. A frame in between drops all, none or exactly one pair of each changed region. The one
pair is the second when the bit is set (the first pair is kept) and the first when the bit is
cleared. The same cycle decides for every changed region, and once a pair has used the new
mask no later pair uses the old one. A masked region's hits are still stored and sent in L1
events, and ``CTRL.enable`` still acts on every region. Like the other ``CTRL`` fields,
``stub_mask`` is cleared by a core reset and kept by a register-port reset.

A read of ``CROSSING``, ``EVENT_NUM`` or a counter returns the value at the cycle in which the
core performs the access, a cycle between the rise of ``reg_req`` and that of ``reg_ack``. A write that clears a counter in the same cycle as the counter would
count leaves it at 0.

Resets
------

Each reset is asserted asynchronously and released through two ``reset_sync`` stages of its
own clock. Each domain's reset is also synchronised into the other domain, where it clears
that side's handshake state. No port accepts a transfer while the logic behind it is in
reset.

Core reset alone (``rst_core_n`` low)
  All registers of the core domain return to their reset values and the ring number,
  crossing label, event number and the count of written crossings restart at 0. The SRAM
  contents are kept but are never sent as valid data. ``stub_valid``, ``stub_first``,
  ``l1_valid`` and ``reg_ack`` are 0 during the reset. Hits and fast commands are ignored.
  Windows whose hits were presented within 16 cycles before the reset falls and events not yet
  sent are lost. Hits presented from 12 cycles after ``rst_core_n`` rises are processed
  normally, and windows that mix earlier hits are not specified. An access counts as
  acknowledged once ``reg_ack`` has risen. One still pending at the reset is carried out after
  it, even if the core had performed it before. An acknowledged access is not repeated, and
  ``reg_ack`` rises again after the reset until ``reg_req`` falls.

Register-port reset alone (``rst_reg_n`` low)
  The register-port side forgets the access in progress, and ``reg_ack`` and ``reg_rdata``
  are 0 during the reset and until ``reg_ack`` of the next access rises. The core registers
  keep their values. A write whose ``reg_ack`` has not risen when the reset comes is either
  carried out whole or dropped, and read data in flight is lost. The core's side of the
  handshake returns to idle. The host may start an access in the first ``clk_reg`` cycle after
  ``rst_reg_n`` rises, and it is carried out once. A request still high when the reset ends is
  taken as a new access.

First access after a reset
  An access started in the first ``clk_reg`` cycle after either reset ends completes
  normally. After a core reset it is performed once the core's reset has been released.

Requests that meet
------------------

===========================================  ===========================================================
case                                         outcome
===========================================  ===========================================================
window write during traffic                  all regions change in the same window, see above
trigger and BC0 in one crossing             the trigger carries label 0, in either phase
trigger and EC0 in one cycle                 the trigger has event number 0
two triggers in one crossing                 two events of the same selected crossing
trigger with both event slots held           discarded, counted in ``L1_DROPPED``, number used
latency write with triggers pending          accepted triggers keep their crossing, see above
trigger selects a crossing from before a     sixteen zero words, incomplete flag set
core reset, or one never written
counter cleared as it counts                 the counter reads 0 after the write
register access during a core reset          carried out after the reset ends
register access during a register reset      abandoned, see Resets
trigger while ``l1_mask`` is 1               ignored: no event, ``EVENT_NUM`` and ``L1_DROPPED`` unchanged
masked trigger with the readout busy         the events accepted before the mask are sent in full
masked trigger and BC0 in one cycle          the crossing is labelled 0, no event
masked trigger and EC0 in one cycle          ``EVENT_NUM`` restarts at 0, no event
``l1_mask`` written around triggers          old value before ``reg_req`` rises, new after ``reg_ack``
``l1_mask`` around a ``L1_LATENCY`` write    triggers after the mask clears use the new latency
core reset with ``l1_mask`` at 1             the mask is 0 after the reset and the next trigger is taken
register-port reset with ``l1_mask`` at 1    the mask stays 1
``stub_mask`` bit set around frames          old mask in frames before ``reg_req`` rises, new in windows
                                             after ``reg_ack``, in between all, none or the second pair
                                             of the region dropped
``stub_mask`` bit cleared around frames      as above, in between all, none or the first pair of the
                                             region dropped
several regions masked                       their stubs take no rank, the other regions' stubs move up
all four regions masked                      every frame is empty, with ``stub_first`` at 1
``stub_mask`` with ``CTRL.enable`` at 0      no region keeps stubs, whatever the mask
core reset with ``stub_mask`` set            the mask is 0 after the reset and every region shows
register-port reset with ``stub_mask`` set   the mask is kept
``CTRL`` write in the first cycle after a    performed, as any first access after a reset
reset
===========================================  ===========================================================

Region ports
------------

The region is used only inside the top, and its ports are named in its own frame: side A is
its own west edge and side B its own east edge.

======================  =====  =====  =======================================================
port                    dir    width  meaning
======================  =====  =====  =======================================================
``clk_core``            in     1      core clock
``rst_n``               in     1      the top's synchronised core reset
``hit_inner_valid``     in     3      own inner link
``hit_inner_data``      in     48
``hit_outer_valid``     in     3      own outer link
``hit_outer_data``      in     48
``nbr_a_in``            in     64     boundary hits from the side-A neighbour
``nbr_a_out``           out    64     boundary hits for the side-A neighbour, unregistered
``nbr_b_in``            in     64     boundary hits from the side-B neighbour
``nbr_b_out``           out    64     boundary hits for the side-B neighbour, unregistered
``ft_in_valid``         in     2      stubs of the outer neighbour, unregistered
``ft_in_data``          in     36
``ft_out_valid``        out    2      ``ft_in`` after the feedthrough station
``ft_out_data``         out    36
``stub_out_valid``      out    2      own stubs, two a cycle
``stub_out_data``       out    36     stub 0 (or 2) on bits [17:0], stub 1 (or 3) on [35:18]
``ctrl_in``             in     29     control bus, fields below
``mirrored``            in     1      1 when the region's low strips lie on side B
``ram_inner_din``       out    32     port 0 of the inner SRAM
``ram_inner_addr``      out    9
``ram_inner_csb``       out    1
``ram_inner_web``       out    1
``ram_outer_*``         out    43     port 0 of the outer SRAM
``zero_tot_count``      out    3      hits dropped for ToT 0 in the cycle, both links
``scan_en``             in     1
``test_mode``           in     1
``scan_in``             in     4
``scan_out``            out    4
======================  =====  =====  =======================================================

``ctrl_in`` fields:

=========  ============  =====================================================================
bits       field         meaning
=========  ============  =====================================================================
[4:0]      bend_lo       ``BEND_LO``
[9:5]      bend_hi       ``BEND_HI``
[13:10]    time_win      ``TIME_WIN``
[17:14]    tot_win       ``TOT_WIN``
[18]       enable        ``CTRL.enable``
[19]       phase         crossing phase of the hits on the region's hit pins in this cycle
[27:20]    ring          ring number of the crossing on the region's hit pins in this cycle
[28]       run           1 when phase and ring are valid. It rises in a phase-0 cycle after a
                         core reset and stays 1 until the next one
=========  ============  =====================================================================

The region samples the window fields for a window in cycle ``c0+4`` and the enable in cycle
``c0+7``. The top drives every region's ``ctrl_in`` through the same number of stations, so all
four see a change in the same cycle. The first pair of stubs of a window is on ``stub_out`` in
cycle ``c0+9`` and the second pair in ``c0+10``. ``ft_out`` repeats ``ft_in`` one cycle later.
``ram_*`` carries the write of word ``w`` of the crossing presented in ``c0`` in cycle ``c0+7+w``,
with ``csb`` and ``web`` at 0. A crossing is written only if ``run`` was 1 in both of its cycles,
and ``csb`` is 1 in a cycle that has nothing to write. The top counts the written crossings by
the same rule. In a core reset the region holds ``csb`` and ``web`` of both SRAMs at 1 from the
moment ``rst_n`` falls, and keeps them at 1 until its first write after the reset. A region
keeps no stubs from a window unless ``run`` was 1 in all four of its cycles. Every region
output except ``nbr_*_out`` and ``scan_out`` comes from a register beside its pin.
