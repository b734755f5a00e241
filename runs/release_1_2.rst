Release 1.2: the trigger mask as an ECO on the routed 1.1 top
=============================================================

Release 1.2 adds ``CTRL.l1_mask`` to the routed 1.1 top. The 1.1 RTL, constraints and flow
scripts are untouched, and ``make region top`` still gives the 1.1 final DEFs byte for byte. The
RTL and bench changes are the patches in ``eco/``, which make applies to a copy under
``build/eco/src``, and the patched RTL is synthesised with the top's settings as the ECO's
reference netlist. The ECO stage (``flow/eco/``) works on the routed 1.1 top database.

The change was planned as metal-only, on the spare cells that 1.1 put into the north strip. It
is not: the study and three routed attempts showed that the spares cannot carry it within the
slew limit, so the fallback was taken with three new cells in place of four fill cells. The
region, the floorplan, the pins, the clock tree and every other cell are those of 1.1.

Start
-----

==================.. list-table::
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
read-back at x = 1,972 um wandered between x = 1,870 and 2,015 um before it found a way down. Nets with strong
drivers took the detours within the limit, which the spares' outputs could not.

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

``nets_rerouted`` equals the ECO's own 13 nets, so no clock or neighbouring wire moved.
``placement`` and ``clock_tree`` pass with no exception, since no start cell other than fill
moved or went and no flip-flop was added. ``base_layers`` stays kept and fails, and the miss
stands in ``signoff/pending`` with the cells and places above.

Before and after
----------------

=======================================  ====================  ====================
figure                                   1.1 top               ECO top
=======================================  ====================  ====================
sign-off setup, slow                     +1.068 ns             +1.0675 ns
sign-off hold, fast                      +0.083 ns             +0.0827 ns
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
