Placement trial
===============

The first full-size netlists of both levels were taken through placement to choose ``SLOTS``
and to see whether the pipeline meets 13.333 ns at the slow corner. Timing was read at
ss_100C_1v60 with the functional SDCs, 5% derates, 0.4 ns setup uncertainty, scan
flip-flops in place and an ideal clock.

Region at SLOTS = 6 and 5
-------------------------

The region was synthesized and placed at both sizes from the same scripts. At 6 the region
came out 568 um tall, which left the top's W:H at 1.507, close to its lower bound, and four
regions and a top of about 10,000 placed cells would have given about 96,000 placed cells
against the planned 82,000. At 5 the placed region is nearest the planned 17,000 cells.

=========================  ===============  ===============
figure                     SLOTS = 6        SLOTS = 5
=========================  ===============  ===============
synthesized cells          19,401           14,272
flip-flops                 2,625            2,168
placed cells, taps incl.   27,064           20,292
core                       756 x 558 um     756 x 427 um
utilization                49.9%            50.4%
setup slack, ideal clock   +0.345 ns        +0.344 ns
worst path                 ``nbr_b_in``     ``nbr_b_in``
=========================  ===============  ===============

The worst path at both sizes is the boundary-hit input ``nbr_b_in`` into its input
registers, which is budgeted to arrive at about 11.9 ns. The longest internal path is the LA best-match search in ``u_match``, with about
0.55 ns to spare.

Top
---

The top was placed on the region abstract of the 568 um region first and then of the
438 um one. With the smaller region the die is 3,214 x 2,010 um (W:H 1.599). Setup slack is
+0.957 ns and hold slack +0.189 ns, with no region timing view, so paths into and out of the
regions are not timed. Repair left 14 slew violations on nets driven by region outputs,
which need the region's timing view to repair, and put about 620 buffers into the gaps
between SRAM stacks after global placement had left them nearly empty.

The floorplan check then failed on the regions' south halo, which the floorplan had cut to
4 um to keep rows for the hit-link buffers. The regions now stand 30 um up instead of 20, so
the full 10 um halo leaves 20 um of rows, enough for taps. This has not been rerun yet.

Not checked
-----------

Clock trees, routing and every sign-off check except the early constraint checks were not
run. The top's flip-flops were not yet swapped for scan flip-flops.
