Release 1.2: the trigger mask as an ECO on the routed 1.1 top
=============================================================

Release 1.2 adds ``CTRL.l1_mask`` to the routed 1.1 top. The 1.1 RTL, constraints and flow
scripts are untouched, and ``make region top`` still gives the 1.1 final DEFs byte for byte. The
RTL and bench changes are the patches in ``eco/``, which make applies to a copy under
``build/eco/src``, and the patched RTL is synthesised with the top's settings as the ECO's
reference netlist. The ECO stage (``flow/eco/``) works on the routed 1.1 top database.

The change was planned as metal-only, on the spare cells that 1.1 put into the north strip. It
is not: the study and five routed attempts showed that the spares cannot carry it within the
slew limit, so the fallback was taken with three new cells in place of four fill cells. The
region, the floorplan, the pins, the clock tree and every other cell are those of 1.1.

Start
-----

=========================  ====================================================================
start DEF                  ``build/weymouth/final.def``, the routed 1.1 top as make rebuilds it,
                           sha256 25690e5c99e1585bb0d16c41180b18dbe03259321a2cce414c735a6a04cf4a33
region final DEF           sha256 fbcc24da1fb7b0b7b45619c1ee4d2bca1f148f12d3fc050e9fdc85e899959d51,
                           unchanged
ECO final DEF              ``build/eco/final.def``, sha256
                           b50a9873cb5d4cddbfd9b5b2837a16fd3f884b33b6bd8e337b8efa9d6bfa7bfa
=========================  ====================================================================

Feasibility study
-----------------

``make eco-study`` reads the routed 1.1 top at the slow corner with its extracted wires and finds
the nets by structure: the write select of ``CTRL`` is the select of the o22a that holds
``enable``, the read select is the and3 that feeds the same decode, the trigger flag is
``u_ctrl.station_code[0]`` (which feeds only the trigger), and the read data bit 1 enters
``core_rdata[1]`` through an a21oi whose A1 input is the term that is 1 for ``CTRL``. The cap
columns give the load at which each driver reaches 0.5 ns and 0.45 ns (the SDC's limit, and the
limit less the 10% that the 1.1 ECO keeps), read from the slow-corner Liberty tables at an input
slew of 0.08 ns.

=================  ========================  ========  =====  =======  =======  ======  =============  ==============
role               net                       driver    loads  wire um  cap fF   slew    0.5/0.45 ns    um to clusters
                                                                                ns      fF             14 / 15 / 16
=================  ========================  ========  =====  =======  =======  ======  =============  ==============
CTRL write select  ``_07330_``               inv_1     1      4.1      3.6      0.076   40 / 36        778 / 446 / 129
its complement     ``_07329_``               nand2_1   2      14.7     8.3      0.160   31 / 28        778 / 446 / 129
CTRL read select   ``_07328_``               and3_1    2      51.1     15.6     0.258   32 / 29        793 / 461 / 130
trigger flag       ``station_code[0]``       sdfrtp_2  4      116.9    32.8     0.269   66 / 60        805 / 473 / 137
write data bit 1   ``net3876``               clkbuf_4  5      193.7    49.3     0.246   --             716 / 384 / 128
core reset leaf    ``tree_core_rst_n_2969``  buf_16    12     447.2    110.9    0.188   --             631 / 299 / 42
read bit-1 term    ``net5353``               buf_1     1      51.5     12.9     0.254   26 / 24        777 / 445 / 136
=================  ========================  ========  =====  =======  =======  ======  =============  ==============

The select nets exist, so no decode has to be built, and only cluster 16 (x 1,939 um) is within
reach. The other two lie 300 to 800 um away. A spare's output reaches 0.5 ns at 16 fF (nor2_1),
26 fF (buf_1), 34 fF (nand2_1), 35 fF (mux2_1), 37 fF (sdfrtp_1) and 40 fF (inv_1). The routed
1.1 wires measure 0.17 to 0.23 fF/um after extraction here, so the 120 to 140 um from the
cluster to the register file cost 22 to 30 fF before any detour. The planned mapping onto
cluster 16 was the mask register on ``spare_16_flop_0``, its hold mux on ``spare_16_mux2_0``
(S on the write select, A1 on write data bit 1), the trigger gate as nand2 and inverter after an
inverted mask, and the read-back as the one cell that the spares could not make: the read select
(and3_1, 15.6 fF at 0.258 ns) would reach about 40 fF with the branch to the cluster, so its
gate had to sit beside the read mux as a new cell. The decision was therefore the fallback from
the start, with the fewest new cells that the routes allow.

The planned nets, with lengths as Manhattan distances and loads at 0.19 fF/um:

=============================  ==============================  ======  =======  ===================
net                            from, to                        um      fF       driver's 0.5 ns
=============================  ==============================  ======  =======  ===================
write select, new branch       inv_1 to the spare mux's S      145     32       40 (inv_1)
write data bit 1, new branch   ``net3876`` to the mux's A1     130     75       clkbuf_4, ample
mask register D                spare mux to spare flip-flop    10      4        35 (mux2_1)
mask register reset            reset leaf to the flip-flop     12      --       buf_16, ample
trigger flag, new branch       ``station_code[0]`` to nand2    140     60       66 (sdfrtp_2)
trigger, gated                 spare inverter to the slew      115     24       40 (inv_1)
                               buffer ``load_slew3679``
trigger, two further loads     slew buffer to the a31o and     30      17       26 (clkbuf_1)
                               nand4 that took the flag
read select, new branch        and3_1 to the cluster           130     41       32 (and3_1), over
mask to a new read-back gate   spare flip-flop to the read     130     31       37 (sdfrtp_1)
                               mux
=============================  ==============================  ======  =======  ===================

Routing held to its neighbours
------------------------------

The router moves neighbouring nets and the clock trunk even when they are fixed, so
``flow/eco/route.tcl`` reads the changed DEF in a scratch session, turns every other net into
special wiring shape by shape, routes the ECO nets alone and writes their statements, which
``scripts/def_splice.py`` puts into the changed DEF. The global router sees none of the held
wiring and guides the ECO nets along met1 and met2, which the register file's wiring fills,
and the detailed router keeps them to their guides' layers, so ``scripts/eco_guides.py`` opens
every guide box of an ECO net on all layers from li1 to met4. A net that only gains pins keeps
its wiring, and the router adds the branches.

Attempts
--------

Each attempt was routed to the end and measured on extracted wires at the slow corner.

.. list-table::
   :header-rows: 1
   :widths: 8 50 42

   * - run
     - mapping
     - result
   * - eco_1
     - spares for the register, hold mux and trigger gate (nand2 and inverters, with the
       trigger's slew buffer taking its two other loads); one new a21boi_0 for the read-back,
       fed by the register's output; every touched net routed anew
     - mask net 432 um, 85.6 fF, 1.113 ns; the slew buffer's ``net3680`` 100 um, 0.568 ns;
       write data ``net3876`` 718 um, 0.755 ns
   * - eco_2
     - as eco_1 with the guides' long runs lifted to met3 and met4, then opened on all layers,
       router seeds 1 and 2, and nets that only gain pins keeping their wiring
     - ``net3876`` 346 um and within the limit once it kept its wiring; the mask net 385 to
       543 um in every variant (over 1.1 ns), ``net3680`` 0.568 ns
   * - eco_3
     - spare register and hold mux; a new buf_4 driving the mask, a new and2b_2 trigger gate
       and a new a21boi_1 read-back, each in the fill gap with the least wire over it; then an
       o2bb2a_1 read-back at the source end of the bit-1 term
     - mask 0.242 ns and trigger 0.384 ns, but the read-back, 49 um from the read mux, left the
       read select at 0.700 ns, the bit-1 term at 0.641 ns and its own output at 1.773 ns; at
       the source end 0.599 and 0.601 ns
   * - eco_4
     - as eco_3 with an and2b_4, and an o2bb2a_1 read-back in the fill nearest the read mux
     - every ECO net within 0.45 ns, worst the write select at 0.449 ns (taken)
   * - eco_5
     - as eco_4 with the spare inverters as the mask's driver in place of the buf_4
     - mask net 207 um, 39.2 fF, 0.488 ns, over the 0.45 ns limit (not taken)

The detours come from the held wiring. Around the register file the 1.1 route uses most of
met1 and met2, and a new pin there is reached only around it: in eco_1 the mask's branch to the
read-back at x = 1,972 um wandered between x = 1,870 and 2,015 um before it found a way down.
Nets with strong drivers took the detours within the limit, which the spares' outputs could not.

The ECO
-------

``flow/eco/trigger_mask.tcl`` finds the same objects as the study, rewires two spares, places
three new cells in runs of abutting fill cells of exactly their width, and removes the changed
nets' wiring where they lost pins. ``build/eco/reports/spares.rpt`` and ``cells.rpt`` list the
result.

==========================  ==============  =====================  ===================================
cell                        kind            place (um)             function
==========================  ==============  =====================  ===================================
``spare_16_flop_0``         spare sdfrtp_1  1,962.82 x 1,844.16    ``l1_mask``; D from the hold mux,
                                                                   RESET_B on ``tree_core_rst_n_2969``,
                                                                   CLK, SCD and Q as in the chain
``spare_16_mux2_0``         spare mux2_1    1,954.54 x 1,844.16    write hold
``eco_l1_mask_buffer``      new buf_4       1,976.62 x 1,846.88    drives the mask south
``eco_trigger_gate``        new and2b_4     1,953.62 x 1,746.24    ``station_code[0] & ~l1_mask`` to
                                                                   the flag's three loads
``eco_l1_mask_read``        new o2bb2a_1    1,972.02 x 1,713.60    the bit-1 term forced to read 1 for
                                                                   ``CTRL`` while the mask is set
==========================  ==============  =====================  ===================================

The new cells replace ``FILLER_678_4291`` (fill_4) and ``FILLER_678_4295`` (fill_2), for the
buffer, ``FILLER_641_4241`` (fill_8), for the trigger gate, and ``FILLER_629_4281`` (fill_8),
for the read-back. Cluster 16 keeps 8 spares (2 nand2, 2 nor2, 2 inv, 1 buf, 1 flip-flop), and
the other 16 clusters keep all 10 each. No diode was added: the detailed router cleared the
antennas of the new nets by itself, and the antenna check after the route found none.

The 13 ECO nets at the slow corner, from ``build/eco/reports/nets.rpt``, against 0.45 ns:

==========================  ======================  =======  =======  =======
net                         driver                  wire um  cap fF   slew ns
==========================  ======================  =======  =======  =======
``_07328_`` (read select)   and3_1                  55.6     18.2     0.295
``_07330_`` (write select)  inv_1                   158.6    36.0     0.449
``eco_l1_mask``             buf_4                   156.8    29.5     0.146
``eco_l1_mask_next``        mux2_1 (spare)          11.2     4.1      0.124
``eco_read_bit1``           o2bb2a_1                1.3      2.8      0.108
``eco_trigger``             and2b_4                 186.6    45.0     0.256
``net3876`` (write data)    clkbuf_4                327.0    75.5     0.362
``net5353`` (bit-1 term)    buf_1                   57.5     16.4     0.318
``spare_16_flop_0_scan_q``  sdfrtp_1 (spare)        27.4     12.5     0.191
``spare_16_high``           conb_1 (spare)          45.4     13.3     0.001
``spare_16_low``            conb_1 (spare)          45.3     38.3     0.003
``tree_core_rst_n_2969``    buf_16                  450.3    117.1    0.198
``station_code[0]``         sdfrtp_2                214.3    45.1     0.354
==========================  ======================  =======  =======  =======

Sign-off of the ECO top
-----------------------

``signoff/weymouth_eco.toml`` includes the locked limits, which are the top's, and keeps
``ports``, ``pins``, ``pin_order``, ``outline``, ``base_layers``, ``placement`` and
``clock_tree`` against the start DEF. Its ``equiv`` compares with the patched RTL's netlist and
``rtl`` with the patched RTL, with the modes, SDCs and exceptions of the top. ``frozen`` reads:

::

    cells_added 3, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 13
    fail base_layers: 7 changes: FILLER_629_4281 (sky130_fd_sc_hd__fill_8 gone from 1972.02 1713.6 MX),
      FILLER_641_4241 (sky130_fd_sc_hd__fill_8 gone from 1953.62 1746.24 MX), FILLER_678_4291
      (sky130_fd_sc_hd__fill_4 gone from 1976.62 1846.88 R0), FILLER_678_4295 (sky130_fd_sc_hd__fill_2
      gone from 1978.46 1846.88 R0), eco_l1_mask_buffer (sky130_fd_sc_hd__buf_4 new at 1976.62 1846.88 R0)
      and 2 more

The whole run of ``make signoff --record`` on e7210e7 gave SIGNOFF OPEN for the ECO top: 30
checks pass, DRC and LVS among them, and ``frozen`` is open on ``base_layers`` alone. The
region and the 1.1 top passed in the same run, and every own check passed on both tops. The
release run from a clean checkout of f30c5f3 (58 minutes at 8 threads) gave the same with the
release bars: region PASS (29 checks), 1.1 top PASS (31), ECO top FAIL with 31 checks passing,
the record among them, and ``frozen`` failing on ``base_layers``. All three final DEFs matched
the recorded run byte for byte.

``nets_rerouted`` equals the ECO's own 13 nets, so no clock or neighbouring wire moved.
``placement`` and ``clock_tree`` pass with no exception, since no start cell other than fill
moved or went and no flip-flop was added. ``base_layers`` stays kept and fails, and the miss
stands in ``signoff/pending`` with the cells and places above.

Before and after
----------------

=======================================  ====================  ====================
figure                                   1.1 top               ECO top
=======================================  ====================  ====================
sign-off setup, slow                     +1.0675 ns            +1.0675 ns
sign-off hold, fast                      +0.08275 ns           +0.08273 ns
sign-off power, typical, workload        160.06 mW             160.07 mW
static IR drop, VDD                      0.356%                0.356%
port registers against the mean          0.1829 ns             0.1828 ns
flat setup (slow) / hold (fast)          +0.093 / +0.097 ns    +0.093 / +0.097 ns
trunk to the region pins, slow           1.586, 1.564, 1.569,  the same, to the ps
                                         1.591 ns
trunk to the region pins, fast           0.631, 0.621, 0.623,  the same, to the ps
                                         0.633 ns
cells placed (spares, taps, fill aside)  15,480                15,483 (three new)
spares                                   187                   185
worst ECO net slew, slow                 --                    0.449 ns
=======================================  ====================  ====================

Function and tests
------------------

The bench patch adds ``+test=mask`` (the twelfth run) and the model's ``l1_mask``. On the patched
RTL all twelve runs pass, coverage is 608 of 608 lines and 230 of 230 branches, and sign-off's
drawn mutants are 30 of 30 and 20 of 20; the draw touched the new logic once (the inverted mask
in the trigger), and it was caught. ``make check-eco-mutants`` makes ten mutants of the patch's
own lines and runs all twelve runs on each: all ten are caught. The eleven 1.1 runs print the
same as with the unpatched bench.

What failed or went unchecked
-----------------------------

- Metal-only failed, as above. The next derivative's spare mix needs a driver of buf_4 strength,
  an and2b and an o2bb2a within 30 um of the register file's read mux and of the trigger's
  loads.
- The write select is at 0.449 ns, 1 ps inside the ECO's own limit; its driver is a 1.1 cell.
- Triggers inside the window of a mask-changing write are not checked by the bench, which the
  window rule allows either way.
- The whole sign-off runs are named in the README with their commits.
- The runs are rows eco_1 to eco_5 of ``runs/runs.csv``. Timing there is the flow's own report on
  the ECO top, which a change of 13 nets in the north strip did not move; eco_2 was several short
  runs of which only the routes were measured.
