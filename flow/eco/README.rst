Trigger-mask ECO
================

Release 1.2 adds ``CTRL.l1_mask`` to the routed 1.1 top without rebuilding it. The 1.1
sources and flow stay as they are, so ``make region top`` still gives the 1.1 databases, and
everything here starts from ``build/weymouth/final.odb``. The RTL and bench changes are
``eco/trigger_mask_rtl.patch`` and ``eco/trigger_mask_tb.patch``. ``make eco-src`` applies
them to a copy in ``build/eco/src`` and stops if one does not apply, and ``make synth-eco``
synthesises the patched RTL with the top's settings as the ECO's reference netlist.

The stages, each in a session of its own, write ``build/eco/``:

====================  ========================================================================
script                what it does
====================  ========================================================================
``study.tcl``         ``make eco-study``: the nets that the change taps or breaks, their drivers'
                      slew and load at the slow corner and their distance to each north-strip
                      spare cluster, in ``reports/study.rpt``
``find.tcl``          the queries that find those objects by structure and location, shared by
                      the study and the ECO stage
``trigger_mask.tcl``  rewires the spare register and hold mux, puts the new cells in runs of
                      fill of their width, and writes ``connect.def`` with the list of changed
                      nets, the cells used and the spares left
``route.tcl``         routes the changed nets alone, every other net held as special wiring, and
                      checks the route and its antennas
``finish.tcl``        reads the spliced DEF, writes the database, netlist and parasitics of each
                      corner, and holds every changed net to 0.45 ns at the slow corner
====================  ========================================================================

``scripts/def_splice.py`` takes the changed nets' wiring from the route session into the
changed DEF, and ``scripts/eco_guides.py`` opens their routing guides on every layer. ``make
eco-top`` then writes the GDS and the clock reports, ``make eco-checks`` runs the own checks
on the ECO top, and ``signoff/weymouth_eco.toml`` is its sign-off configuration, with a
``[frozen]`` table against the 1.1 top.

The router moves neighbouring nets and clock trunks even when they are fixed, so the route
session starts from the DEF and makes every other net special wiring, which it cannot touch.
The global router sees none of that wiring and guides the new nets along the full met1 and
met2 of the register file, so the guides are opened on every layer before the detailed route.
A net that only gains pins keeps its wiring, and the router adds the branches.
