IR drop with the feed at the strap ends
=======================================

The top's supply pins are its horizontal met5 straps, 76 of VDD and 75 of VSS at a pitch
of 27.2 um each, and the chip feeds them at the west and east edges. Release 1.0 let
sign-off feed every strap along its whole length, which is sign-off's default for block
pins, so its figure of 0.043% left out the drop along the straps. That drop was a hand
estimate of about 0.5% in the integration notes. From this run on, sign-off feeds each
strap at its two ends only, and the drop along the straps is part of the signed-off figure.

How it was run
--------------

``scripts/strap_ends.py`` (``make strap-ends``) read the met5 straps of VDD and VSS from
``build/weymouth/final.def`` and wrote ``signoff/weymouth_feed.toml``, 152 points of VDD and
150 of VSS, which ``signoff/weymouth.toml`` includes as ``[power] sources``. The layout is
that of the release (top_route_23 on region_route_6), and the workload power was 157.7 mW
in every run, as in 1.0. Each run took 3 to 4 minutes at ``-j 4``::

    signoff run signoff/weymouth.toml --only ir -j 4 --out build/so_ir_ends
    make ir-feed-study IR_STUDY_ENDS=west THREADS=4      # build/so_ir_west
    make ir-feed-study IR_STUDY_ENDS=east THREADS=4      # build/so_ir_east

The sign-off run was made with the files of 27e0102 and repeated on e0a8ae3, with the same
figures to the last digit. The study runs are no part of sign-off. ``make ir-feed-study`` writes the list for one end
of every strap into ``build/ir_study`` and runs sign-off's ``ir`` check on a copy of
``signoff/weymouth.toml`` that includes it in place of the committed list. The straps run
west to east, so a strap has no north or south end, and the study took the west and the
east ends instead.

Sign-off's output for the committed feed, with the two items of its ``report.json``::

    PASS  ir           2 of 2 items passed, 257 s
            note: static, with ideal supplies: VDD at the 152 points of power.sources; VSS at the 150 points of power.sources
    drop/VDD  0.35389 % (at most 2), 6.37 mV at u_ram_inner1.u_sram (1186.79, 744.73)
    drop/VSS  0.33589 % (at most 2), 6.05 mV at u_ram_inner1.u_sram (1186.79, 744.73)

Results
-------

==========================  ==========  ==================  ==================  ===============================================
feed                        points      VDD                 VSS                 worst place (VDD; VSS)
==========================  ==========  ==================  ==================  ===============================================
whole strap (1.0)           all pins    0.043% (0.78 mV)    0.041% (0.74 mV)    ``u_ram_outer0`` (391.91, 1234.63);
                                                                                ``u_ram_inner0`` (391.91, 744.73)
both ends (sign-off)        152, 150    0.354% (6.37 mV)    0.336% (6.05 mV)    ``u_ram_inner1`` (1186.79, 744.73), both nets
west ends only (study)      76, 75      1.274% (22.9 mV)    1.160% (20.9 mV)    ``u_region3`` (2795.88, 261.12);
                                                                                ``u_ram_inner3`` (2818.89, 744.73)
east ends only (study)      76, 75      1.277% (23.0 mV)    1.154% (20.8 mV)    ``u_region0`` (414.92, 261.12);
                                                                                ``u_ram_inner0`` (391.91, 744.73)
==========================  ==========  ==================  ==================  ===============================================

The whole-strap figures are those of the release run on 877fc27. Its excerpt has no worst
place, so the places and the currents of that row come from the whole sign-off on 9228418
that is still in our build folder (``build/signoff/weymouth``), on the same layout and with
the same figures. The limit is 2% at the top.

Fed at both ends, the drop is 0.35%, eight times the whole-strap figure and below the hand
estimate of 0.5%. Standard cells see nearly as much as the SRAMs (0.341% at a filler at
(1602.64, 266.56)), so most of the drop now lies along the straps and little in the local
grid. Fed at one end, the drop is 3.6 times that at both ends, against 4 for an evenly
loaded strap, and reaches 1.28% at the far end, which leaves 0.7% of the top's share.

Currents
--------

Sign-off does not judge current density, so these figures were read from its
``ir/NET.current.csv`` and set against the technology LEF's ``DCCURRENTDENSITY`` (2.49 mA for
a via4 cut, 10.17 mA/um on met5, at Tj = 90 C). Both via4 arrays of the grid hold a single
cut, so every met4 to met5 joint is one cut.

==========================  ==============================  ====================
feed                        worst via4 cut                  worst met5 segment
==========================  ==============================  ====================
whole strap (1.0)           1.16 mA at (55.99, 737.12)      none (the source)
both ends (sign-off)        2.11 mA at (3154.81, 737.12)    2.88 mA
west ends only (study)      3.75 mA at (48.53, 261.12)      5.57 mA
east ends only (study)      3.72 mA at (3162.27, 261.12)    5.64 mA
==========================  ==============================  ====================

At both ends the worst cut carries 85% of its DC limit. It sits next to the east feed, on
the strap that serves the SRAM pins at the east edge. One end only would put the cuts next
to the feed over their limit, and met5 stays far inside its own (16.3 mA for a 1.6 um strap).
The workload power is that of the typical corner, so a hotter or busier chip leaves less.

The lowest VDD strap
--------------------

The VDD strap at y = 8.50 um runs from x = 2.76 to 3,206.08 um and stops short of both
edges, unlike every other strap, so the chip cannot reach it from outside the outline. The
committed list feeds it at its own ends all the same, as it does every strap. A run
without its two points (``build/so_ir_edge``, sign-off's configuration with those two lines
taken out of a copy of the list) read 0.35394% for VDD against 0.35389%, and 5.38 mV against
5.35 mV at the worst cell below y = 20 um, since the met4 straps feed that strap from its
neighbours. So the strap's ends do not matter to the figure, and the grid was left as it is.

The region's feed
-----------------

``signoff/region.toml`` sets no sources, so sign-off feeds the region over its block pins,
the met4 straps, along their whole length. At the top a met5 strap of the same net
crosses each region strap every 27.2 um, 16 or 17 times over its 452 um, and feeds it there
through a via4. Between two crossings a met4 segment is 17 squares (0.8 ohm) and carries
about 19 uA (8.7 mA over 28 straps and 16 segments), so the drop it leaves out is some
2 uV. The top's run already counts the drop from the strap ends to those crossings, since
it draws the region's power at the region's pins. The region's configuration is right as
it stands, and we left it unchanged.

What was not checked
--------------------

Only sign-off's ``ir`` check was run (with the ``power`` figures that it needs), not the
whole sign-off. The drop is static, at the typical corner on the bench workload, with the
SRAMs at the 5 mW each that the limits file assumes. The chip's own grid, its pads and the
resistance between a pad and the strap ends are outside the block's share and not modelled.
Current density was read from the reports for this record and is judged by no check.
