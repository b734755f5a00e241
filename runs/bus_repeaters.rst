Read-bus order and planned repeaters
====================================

Release 1.0's top holds 19,428 cells against about 14,000 planned, and 8,006 of them are
repair buffers. The largest groups sit on the long buses that the bus plan drew as plain wires:
1,653 on the read stations' nets, 597 on the SRAM write buses, 423 on the control bus and 286
behind the stub stations. Two changes were made. The read stations are chained stack by stack
(readout, outer1, inner1, inner0, outer0, outer3, inner3, inner2, outer2), so that no hop
climbs from an upper station to the lower station of the next stack, and every long bus gets
``buf_12`` repeaters at planned places before global placement, as ``doc/bus_plan.rst``
derives them.

All runs below are ``make top THREADS=4`` in this branch's build, with the regions of release
1.0. The baseline is main at 619a48f, which gave the release's figures exactly.

Runs
----

=========================  ==========  ==========  ==========  ==========
figure                     619a48f     c96e02d     c7e6d49     1153767
                           (main)      (order)     (planned)   (bit-aware)
=========================  ==========  ==========  ==========  ==========
cells, placement           14,482      14,646      14,614      14,127
cells, clock tree          18,416      18,779      17,903      17,928
cells, global route        19,293      20,155      18,711      19,433
cells, final               19,428      20,256      18,764      19,464
planned repeaters          0           0           1,565       1,570
repair buffers             8,006       7,924       5,840       5,651
  read stations            1,653       1,618       879         566
  control bus              423         468         54          54
  region SRAM writes       597         670         267         275
  stub stations            286         303         135         146
hold buffers               1,138       2,014       1,004       1,898
signal and clock wire um   1,928,707   not kept    2,196,722   1,963,881
global-route overflow      0           0           0           0
setup slack, final         +0.926 ns   +1.012 ns   +0.879 ns   +0.583 ns
hold slack, final          +0.072 ns   +0.063 ns   +0.072 ns   +0.052 ns
=========================  ==========  ==========  ==========  ==========

The cell counts leave out taps, fill, decap cells and macros (``make cell-growth``). Slack is
the ECO stage's own (``final.rpt``, slow and fast corners on extracted wires). The last
column is the branch as it stands: ``make bus-plan-table`` on that run passed all 69 buses,
with a worst segment slack of +0.644 ns setup and +0.085 ns hold.

The new order alone (c96e02d) hardly moved the repair on the read stations (1,653 to 1,618).
Repeaters at the guides' centres (c7e6d49) took repair down by 2,166 buffers for 1,565
repeaters, but routed 14% more wire, because every read-bus bit away from the station's centre
ran back to the chain's first repeater. Starting each bit over its SRAM's ``dout1`` pin
(1153767) took the wire back to within 2% of main and the read stations' repair to 566.

Repair and repeaters together fall from 8,006 to 7,221 buffers. The final count does not fall
with them in every run, because the hold buffers move by about 1,000 between runs: they follow
the clock tree, whose insertion to the region pins changes with small changes of placement
(``runs/outline_closure.rst``). The worst setup path of the last run is the boundary bus into
``u_region1/nbr_b_in[22]``, as in main, and no planned bus is among the worst paths.

What was not done
-----------------

The longest routed bits of the read-bus hops through the side gaps run up to twice their
planned length (``doc/bus_plan_routed.rst``), while their means stay within the plan. The
remaining repair on the read stations' nets sits mostly on the station's own wires from the
slot registers to the bus multiplexer, which no plan covers. No run was made at 8 threads,
and no whole sign-off was run. Sign-off's design, bench, coverage and mutants checks passed on
the RTL of c96e02d, and its rtl and equiv checks on the final netlist of 1153767.
