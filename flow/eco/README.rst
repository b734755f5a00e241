Stub-mask ECO
=============

Release 1.4 adds ``CTRL.stub_mask`` to the routed 1.3 top in spare cells and metal alone. The
1.3 sources and flow stay as they are, so ``make region top`` still gives the 1.3 databases,
and everything here starts from ``build/weymouth/final.odb``. The RTL and bench changes are
``eco/stub_mask_rtl.patch`` and ``eco/stub_mask_tb.patch``. ``make eco-src`` applies them to a
copy in ``build/eco/src`` and stops if one does not apply, and ``make synth-eco`` synthesises
the patched RTL with the top's settings as the ECO's reference netlist.

The stages, each in a session of its own, write ``build/eco/``:

==================  ==========================================================================
script              what it does
==================  ==========================================================================
``find.tcl``        finds the objects that the change taps or cuts by structure: the ``CTRL``
                    selects, the read-mux terms of ``core_rdata[5:2]``, the write-data nets,
                    the core reset leaves and the concentrator-side nets of every ``in_valid``
``plan.tcl``        lays the change onto the spare clusters and lists its pin moves; the field
                    clusters, relay paths, gate clusters and select trees are set at its top
``study.tcl``       ``make eco-study``: the plan applied in memory, every changed net estimated
                    at 1.5 times the unit wire against 0.44 ns, and the slack of the touched
                    paths before and after, in ``reports/study.rpt``
``stub_mask.tcl``   makes the moves once the study passes and writes ``connect_full.def``, the
                    lists of changed, rewired and trimmed nets, ``reports/cells.rpt`` and
                    ``reports/spares.rpt``
``route.tcl``       routes the changed nets alone, every other net held as special wiring, with
                    the slow corner's timing loaded and antennas cured in metal
``finish.tcl``      reads the spliced DEF, writes the database, netlist and parasitics of each
                    corner, and holds every ECO net to 0.5 ns at the slow corner in
                    ``reports/nets.rpt``
==================  ==========================================================================

``scripts/def_trim.py`` takes the ends at lost loads off each cut net, so that its long runs
keep their routes, ``scripts/eco_guides.py`` opens the ECO nets' guides on every layer, and
``scripts/def_splice.py`` takes their wiring from the route session into the connected DEF.
``make eco-top`` then writes the GDS and the clock reports, ``make eco-checks`` runs the own
checks on the ECO top, and ``signoff/weymouth_eco.toml`` is its sign-off configuration, with a
``[frozen]`` table against the 1.3 top.

The router moves neighbouring nets and clock trunks even when they are fixed, so the route
session starts from the DEF and makes every other net special wiring, which it cannot touch.
New wires still couple to the nets beside them, which is why the cut nets keep their routes
and why ``make check-eco-trunk`` compares the trunk's arrival at every region pin with the
1.3 top.
