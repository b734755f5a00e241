Release 1.4: the per-region stub mask as a metal-only ECO on the routed 1.3 top
================================================================================

Release 1.4 adds ``CTRL.stub_mask`` (bits 5:2) to the routed 1.3 top. While bit ``r`` is set,
the stubs of ``u_region<r>`` count as invalid at the concentrator's input, so they take no
rank and the other regions' stubs move up. The regions, the SRAMs, the L1 readout and
``CTRL.enable`` are untouched. The change is made in spare cells and metal alone: no cell is
added, removed, resized or moved, and only signal wires and vias up to via3 change. The 1.3
RTL, bench, constraints and flow stay as they are, and ``make region top`` still gives the 1.3
final DEFs.

Function and tests
------------------

``eco/stub_mask_rtl.patch`` adds the field to the register file (reset by the core reset, read
back in ``CTRL[5:2]``) and gates the eight ``in_valid`` inputs of the concentrator with it,
ahead of the sort. ``eco/stub_mask_tb.patch`` adds the field to the model and the run
``+test=stub_mask``, which checks every output frame, with regions masked singly, in groups
and all four, with ``CTRL.enable``, under back-to-back writes and across both resets. A frame
that leaves during a mask-changing write is held to each allowed outcome: the old mask, the
new one, or the first pair under the old mask and the second under the new. The register
rule and its cases are in the interface's case table.

=========================================  ==========================================================
check                                      result
=========================================  ==========================================================
twelve 1.3 runs on the patched RTL         pass; eleven print as on the 1.3 sources, ``+test=mask``
                                           differs in stub counts since its writes set the field
``+test=stub_mask``                        pass; 2,106 masked frames, 1,081 inside a write, of which
                                           990 tell the outcomes apart (old 326, one pair 6, new 658)
sign-off ``design``, ``bench``,            pass: twelve runs, coverage 610 of 610 lines and 230 of
``coverage``, ``mutants`` (ECO top)        230 branches, drawn mutants 30 of 30 and 20 of 20
``make check-eco-mutants``                 29 mutants of the patch's 13 code lines, all caught, 18
                                           minutes at four jobs; seven only by ``+test=stub_mask``
``make bench-eco``, ``bench-eco-sim``      all thirteen runs pass in Verilator and in the
                                           four-state simulator
=========================================  ==========================================================

Sign-off holds a design file to twelve runs. The twelve of 1.3 fill ``design_eco.json``, so
``+test=stub_mask`` stands as an ``[[extra_bench]]`` of ``signoff/weymouth_eco.toml``: it counts
for coverage and mutants there, but sign-off's ``bench`` and ``gatesim`` checks, and the release
bars, judge the twelve. ``make bench-eco`` and the mutant check run all thirteen, and ``make
check-eco-netlist-runs`` runs ``+test=stub_mask`` on the ECO top's synthesized and final
netlists with the region's, where it passes with the same counts as on the RTL.

The plan
--------

``flow/eco/find.tcl`` finds every object by structure on the routed 1.3 database, and
``flow/eco/plan.tcl`` lays the change onto the spares:

- The four field bits sit in clusters 99, 110, 111 and 121 beside the register file, each as
  the cluster's ``sdfrtp_1`` with its ``mux2_2`` as hold mux on the ``CTRL`` write select and
  its write-data bit, and its reset taken from the nearest leaf of the core reset tree
  (``tree_core_rst_n_*``). The flops keep their clock, scan input, scan enable and place in
  their chains.
- The write select (``_06707_``, an ``inv_2``) is tapped once into cluster 121 and the read
  select (``_06317_``, an ``and2b_2``) once into cluster 111. Each is re-driven by that
  cluster's ``buf_4`` to two field clusters and by a second ``buf_4`` to the fourth, so that
  no buffer drives more than about 200 um of tree.
- The read-back is an ``a21oi_2`` (field, read select, read term) and an ``inv_2`` in each
  field cluster, cut into one OR term of the read mux of ``core_rdata[5:2]``, ahead of the
  gating by the write flag.
- The eight ``in_valid`` inputs reach the sort as sixteen nets: the bus repeaters' last
  segment and the slew buffers' branch of each. Each is cut at the concentrator's side into a
  gate of its bus's cluster (128, 117, 118, and 129 with 116 for bus 3, whose loads lie 270 um
  apart): ``nand2_2`` and ``inv_2`` for the heavier cuts, then ``mux2_2`` (select on the
  inverted mask, other input low) and ``a21oi_2`` with a ``nor2_2``.
- Each mask bit travels to its gates as a relay chain of 100 um stages through the clusters on
  its way and arrives inverted. Of the ways to reach each gate cluster inverted, the one with
  the strongest cells is taken.

71 spare cells in 22 clusters carry the change (17 ``buf_4``, 22 ``inv_2``, 10 ``nand2_2``,
7 ``mux2_2``, 7 ``a21oi_2``, 3 ``nor2_2``, 4 ``sdfrtp_1``), and 125 nets change.
``build/eco/reports/cells.rpt`` lists each cell with its place and function, and
``spares.rpt`` the cells left in every cluster. 104 clusters still hold a free flip-flop and
``buf_4``, and the farthest top-logic cell from one of them is ``_08144_`` at 136.9 um, from
48.1 um before the change.

Study
-----

``make eco-study`` applies the plan in a session of its own on the routed 1.3 top with its
extracted wires at both corners. The timer estimates every net whose pins change from its
placement, at 1.5 times the extracted capacitance per micron of the 1.3 routes (0.23 fF/um)
and the met1 resistance, against 0.44 ns at the slow corner. The connect stage runs only once
the study passes. Its first form took each new wire as a lumped load and failed six nets at
0.47 to 0.63 ns that routed at 0.27 to 0.33 ns (the select trees and the long write-data
taps); the distributed estimate replaced it. Two nets were then reworked in the study:

=================================  ===========  =========================================================
net                                first        rework
=================================  ===========  =========================================================
``eco_read_select`` (three         0.502 ns     the tree split over two ``buf_4`` stages, write and read
clusters from one ``buf_4``)                    select each tapped into the field cluster nearest its
                                                driver (121 for the ``inv_2``, 111 for the ``and2b_2``)
``eco_write_select``               0.471 ns     the same
``spare_99_flop_0`` output         0.443 ns     the read-back takes the field on ``A1``, 0.4 fF lighter
                                                than ``A2``; 0.438 ns
=================================  ===========  =========================================================

After the rework the worst study net is 0.438 ns. The study's slacks through the sixteen cut
nets move from 3.99 to 10.22 ns before to 3.66 to 9.53 ns after (setup, slow) and from 0.48 to
1.03 ns to 0.64 to 1.14 ns (hold, fast). The field registers have 6.02 to 6.95 ns of setup
and 0.35 to 0.42 ns of hold at their inputs, and 2.81 to 4.09 ns and 0.27 to 0.37 ns from their
outputs. The four read-data registers keep 6.88 to 7.19 ns of setup and 0.41 to 0.54 ns of
hold.

Routing
-------

``flow/eco/route.tcl`` reads the connected DEF in a scratch session, makes every other net
special wiring shape by shape, routes the ECO nets alone, and ``scripts/def_splice.py`` takes
their wiring into the connected DEF. A cut net keeps its route but for the ends at the loads
that it lost, which ``scripts/def_trim.py`` takes off within 2 um of each lost load's cell;
the router then adds the branch to the new gate. Nets that only gain pins keep their wiring.
Tie outputs that lost their last load are left unrouted.

.. list-table::
   :header-rows: 1
   :widths: 10 48 42

   * - run
     - change
     - result
   * - eco_stub_1
     - every other net held as special wiring, the router without timing; variants: the global
       guides as they are, no first nets, guides grown by 5 and 15 um, met2 to met4 guides,
       obstructions in place of special wiring, li1 allowed
     - the router gave up after its first pass with 1,360 to 2,285 violations, routing 10 mm
       of the 17 mm on met1 and crossing its rails; with li1 777 after four rounds (li1 not
       taken)
   * - eco_stub_2
     - the slow corner's timing and the SDC loaded in the route session
     - clean in three rounds on met1 to met4, but the router cured an antenna with a ``buf_1``
       in the fill (``antbuf3``), and the splice refused the changed cells
   * - eco_stub_3
     - antennas cured by metal bridges only (``-bridge_antennas``), the route's cell count
       checked
     - clean, no antenna, 120 ECO nets at 0.354 ns worst; the trunk 1 ps later at all four region
       pins (slow), from long cut nets routed anew beside it
   * - eco_stub_4
     - select trees on two ``buf_4`` stages, read-back pins swapped (study 0.438 ns)
     - clean, 125 nets, 0.351 ns worst
   * - eco_stub_5
     - cut nets keep their routes but for the ends at lost loads
     - clean, 125 nets, 0.350 ns worst; three trunk arrivals 1 ps later (taken)
   * - eco_stub_6
     - a 1 um keep-out around the clock trunk on its own layer and those next to it
     - 8,468 violations against held wires that cross the trunk; not taken

The ECO nets at the slow corner on their extracted wires (``build/eco/reports/nets.rpt``, 125
nets against 0.5 ns):

==============================  ======================  =======  =======  =======
net                             driver                  wire um  cap fF   slew ns
==============================  ======================  =======  =======  =======
``spare_121_flop_0_scan_q``     sdfrtp_1 (field 3)      60.9     25.6     0.350
``net3981`` (write data 5)      buf_8, tapped           722.9    115.9    0.329
``eco_stub_mask_n_1_117``       inv_2 relay             118.2    40.7     0.298
``_06317_`` (read select)       and2b_2, tapped         62.1     30.6     0.259
``eco_read_select_111``         buf_4                   176.3    48.1     0.223
``eco_write_select_121``        buf_4                   151.7    40.8     0.193
``_06707_`` (write select)      inv_2, tapped           73.1     24.5     0.185
==============================  ======================  =======  =======  =======

The median ECO net is at 0.139 ns. No diode was added and the antenna check after the route
found no violation.

Before and after
----------------

The recorded run, ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of 844101b
(73 minutes), gave SIGNOFF PASS for the region (28 checks), the 1.3 top (30) and the ECO top
(31). The release run, ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` from a clean
checkout of a126571 (72 minutes), gave SIGNOFF PASS for the region (29), the 1.3 top (31) and
the ECO top (32, the record included), with the same three final DEFs. In both, every own
check passed but the spare reach checks on the 1.3 top and ``check-eco-trunk``, which end OPEN
on their pending rows. The
region's and the 1.3 top's final DEFs are those of 1.3 (fbcc24da..., b5399244...), and the ECO
top's is de08dd23.... Sign-off's ``frozen`` on the ECO top reads 0 cells added, removed,
resized or moved and ``nets_rerouted`` 125, the ECO's own list, with met5 and via4 unchanged.

=======================================  ==========================  ==========================
figure                                   1.3 top                     ECO top
=======================================  ==========================  ==========================
sign-off setup, slow                     +1.0667 ns                  +1.0666 ns
sign-off hold, fast                      +0.0791 ns                  +0.0791 ns
flat setup (slow) / hold (fast)          +0.093 / +0.086 ns          +0.093 / +0.086 ns
trunk to the region pins, slow           1.549, 1.528, 1.533,        1.549, 1.529, 1.534,
                                         1.554 ns                    1.554 ns
trunk to the region pins, fast           0.619, 0.608, 0.610,        0.619, 0.609, 0.610,
                                         0.621 ns                    0.621 ns
cells placed (spares, taps, fill aside)  14,200                      14,200
spare cells free                         1,606                       1,535 (71 used)
farthest top-logic cell from a cluster   48.1 um (any cluster)       136.9 um
with a free flip-flop and ``buf_4``
worst ECO net, slow, extracted           --                          0.350 ns (125 nets)
static IR drop, power                    0.357%, 160.41 mW           0.357%, 160.43 mW
scan chains                              20, flushed                 20, unchanged in length and
                                                                     order, flushed
=======================================  ==========================  ==========================

What failed or went unchecked
-----------------------------

- The clock trunk is 1 ps later at ``u_region1/clk_core`` (slow and fast) and
  ``u_region2/clk_core`` (slow), against unchanged to the picosecond. Its wiring is held; the
  ECO's met3 wires that cross its met4 run at x = 1,611 um add 0.24 fF to ``clk_trunk_pin_out``.
  Three attempts (eco_stub_3, 5 and 6) are above; it stays in ``signoff/pending`` as
  ``eco-trunk`` and ``make check-eco-trunk`` ends OPEN on it.
- The router without timing could not route the ECO nets between the held wires at all. With
  timing it closed in three rounds; why the untimed router keeps to met1 was not found.
- The study's first, lumped form read long nets 1.5 to 2 times slower than they routed. The
  distributed estimate at 1.5 times the unit wire was judged against the routed figures of
  eco_stub_3, so it is calibrated on this ECO's own routes.
- ``+test=stub_mask`` is an extra bench of the ECO configuration, not a run of its design file.
  Sign-off's ``gatesim`` does not run it; ``make check-eco-netlist-runs`` does, on both
  netlists, from one start state (sign-off's runs use four).
- The bench saw a frame with exactly one pair dropped only 6 times in 990 write windows.
- The trigger gate's tap drive, the region's spare reach and flat setup stay pending, since a
  metal-only release cannot change base cells.
