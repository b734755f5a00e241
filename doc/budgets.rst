.. Written by scripts/port_budgets.py (make budgets) from the port lists in rtl/, the SDCs in
   constraints/ and the [[timing.port]] entries in signoff/. Do not edit by hand.

Port budgets
============

Every port of both levels is listed with its budget in the functional mode (``func``) and in
scan shift (``shift``). An input budget is the delay that the outside takes before the pin,
and an output budget the delay that it needs after the pin, both counted from the mean
clock arrival at the registers. The share is the functional budget over its clock's period.
The minimum delay is 0.0 ns wherever no other figure is shown. A port without a delay is
listed with what bounds it instead: a clock period, a maximum delay from the pin or a value
that case analysis holds in sign-off. The sign-off column gives the bound of sign-off's
configuration, and ``(spec)`` marks a figure of the specification's limits.

.. list-table::
   :header-rows: 1
   :widths: 8 20 4 4 8 14 7 14 12 12

   * - level
     - port
     - dir
     - bits
     - clock
     - func (ns)
     - share
     - shift (ns)
     - sign-off
     - class
   * - weymouth
     - ``clk_core``
     - in
     - 1
     -
     - clock, 13.333 ns
     -
     - clock, 50.000 ns
     -
     -
   * - weymouth
     - ``rst_core_n``
     - in
     - 1
     -
     - max delay 13.333
     -
     - max delay 50.000
     -
     -
   * - weymouth
     - ``clk_reg``
     - in
     - 1
     -
     - clock, 100.000 ns
     -
     - clock, 50.000 ns
     -
     -
   * - weymouth
     - ``rst_reg_n``
     - in
     - 1
     -
     - max delay 13.333
     -
     - max delay 50.000
     -
     -
   * - weymouth
     - ``hit_inner_valid``
     - in
     - 12
     - clk_core
     - 5.300
     - 39.75%
     - 19.875
     - 5.3 ns (spec) func, 39.75% shift
     -
   * - weymouth
     - ``hit_inner_data``
     - in
     - 192
     - clk_core
     - 5.300
     - 39.75%
     - 19.875
     - 5.3 ns (spec) func, 39.75% shift
     -
   * - weymouth
     - ``hit_outer_valid``
     - in
     - 12
     - clk_core
     - 5.300
     - 39.75%
     - 19.875
     - 5.3 ns (spec) func, 39.75% shift
     -
   * - weymouth
     - ``hit_outer_data``
     - in
     - 192
     - clk_core
     - 5.300
     - 39.75%
     - 19.875
     - 5.3 ns (spec) func, 39.75% shift
     -
   * - weymouth
     - ``stub_valid``
     - out
     - 4
     - clk_core
     - 6.000
     - 45.00%
     - 22.501
     - 6 ns (spec) func, 45% shift
     -
   * - weymouth
     - ``stub_first``
     - out
     - 1
     - clk_core
     - 6.000
     - 45.00%
     - 22.501
     - 6 ns (spec) func, 45% shift
     -
   * - weymouth
     - ``stub_data``
     - out
     - 80
     - clk_core
     - 6.000
     - 45.00%
     - 22.501
     - 6 ns (spec) func, 45% shift
     -
   * - weymouth
     - ``l1_valid``
     - out
     - 1
     - clk_core
     - 6.000
     - 45.00%
     - 22.501
     - 6 ns (spec) func, 45% shift
     -
   * - weymouth
     - ``l1_last``
     - out
     - 1
     - clk_core
     - 6.000
     - 45.00%
     - 22.501
     - 6 ns (spec) func, 45% shift
     -
   * - weymouth
     - ``l1_data``
     - out
     - 32
     - clk_core
     - 6.000
     - 45.00%
     - 22.501
     - 6 ns (spec) func, 45% shift
     -
   * - weymouth
     - ``l1_ready``
     - in
     - 1
     - clk_core
     - 6.000
     - 45.00%
     - 22.501
     - 6 ns (spec) func, 45% shift
     -
   * - weymouth
     - ``fcmd_valid``
     - in
     - 1
     - clk_core
     - 7.300
     - 54.75%
     - 27.376
     - 7.3 ns (spec) func, 54.75% shift
     -
   * - weymouth
     - ``fcmd_code``
     - in
     - 4
     - clk_core
     - 7.300
     - 54.75%
     - 27.376
     - 7.3 ns (spec) func, 54.75% shift
     -
   * - weymouth
     - ``fcmd_phase0``
     - in
     - 1
     - clk_core
     - 7.300
     - 54.75%
     - 27.376
     - 7.3 ns (spec) func, 54.75% shift
     -
   * - weymouth
     - ``reg_req``
     - in
     - 1
     - clk_reg
     - 45.000
     - 45.00%
     - 22.500
     - 45 ns (spec) func, 45% shift
     -
   * - weymouth
     - ``reg_write``
     - in
     - 1
     - clk_reg
     - 45.000
     - 45.00%
     - 22.500
     - 45 ns (spec) func, 45% shift
     -
   * - weymouth
     - ``reg_addr``
     - in
     - 8
     - clk_reg
     - 45.000
     - 45.00%
     - 22.500
     - 45 ns (spec) func, 45% shift
     -
   * - weymouth
     - ``reg_wdata``
     - in
     - 16
     - clk_reg
     - 45.000
     - 45.00%
     - 22.500
     - 45 ns (spec) func, 45% shift
     -
   * - weymouth
     - ``reg_ack``
     - out
     - 1
     - clk_reg
     - 45.000
     - 45.00%
     - 22.500
     - 45 ns (spec) func, 45% shift
     -
   * - weymouth
     - ``reg_rdata``
     - out
     - 16
     - clk_reg
     - 45.000
     - 45.00%
     - 22.500
     - 45 ns (spec) func, 45% shift
     -
   * - weymouth
     - ``scan_en``
     - in
     - 1
     - clk_core
     - 5.333, held at 0
     - 40.00%
     - held at 1
     - 40% func
     -
   * - weymouth
     - ``test_mode``
     - in
     - 1
     - clk_core
     - 1.333, held at 0
     - 10.00%
     - held at 1
     - 10% func
     -
   * - weymouth
     - ``scan_in[18:0]``
     - in
     - 19
     - clk_core
     - 5.333
     - 40.00%
     - 20.000
     - 40%
     -
   * - weymouth
     - ``scan_in[19]``
     - in
     - 1
     - clk_reg
     - 40.000
     - 40.00%
     - 20.000
     - 40%
     -
   * - weymouth
     - ``scan_out[18:0]``
     - out
     - 19
     - clk_core
     - 5.333
     - 40.00%
     - 20.000
     - 40%
     -
   * - weymouth
     - ``scan_out[19]``
     - out
     - 1
     - clk_reg
     - 40.000
     - 40.00%
     - 20.000
     - 40%
     -
   * - region
     - ``clk_core``
     - in
     - 1
     -
     - clock, 13.333 ns
     -
     - clock, 50.000 ns
     -
     -
   * - region
     - ``rst_n``
     - in
     - 1
     - clk_core
     - 8.000
     - 60.00%
     - max delay 20.000
     - 60% func
     - ``boundary_in``
   * - region
     - ``scan_en``
     - in
     - 1
     - clk_core
     - 8.000, held at 0
     - 60.00%
     - held at 1
     - 60% func
     - ``boundary_in``
   * - region
     - ``test_mode``
     - in
     - 1
     - clk_core
     - 1.333, held at 0
     - 10.00%
     - held at 1
     - 10% func
     - ``static_in``
   * - region
     - ``scan_in``
     - in
     - 4
     - clk_core
     - 8.000
     - 60.00%
     - 30.000
     - 60%
     - ``boundary_in``
   * - region
     - ``scan_out``
     - out
     - 4
     - clk_core
     - 8.000
     - 60.00%
     - 30.000
     - 60%
     - ``boundary_out``
   * - region
     - ``mirrored``
     - in
     - 1
     - clk_core
     - 1.333
     - 10.00%
     - 5.000
     - 10%
     - ``static_in``
   * - region
     - ``ctrl_in``
     - in
     - 29
     - clk_core
     - 8.000
     - 60.00%
     - 30.000
     - 60%
     - ``boundary_in``
   * - region
     - ``hit_inner_valid``
     - in
     - 3
     - clk_core
     - 5.300
     - 39.75%
     - 19.875
     - 39.75%
     - ``hit_in``
   * - region
     - ``hit_inner_data``
     - in
     - 48
     - clk_core
     - 5.300
     - 39.75%
     - 19.875
     - 39.75%
     - ``hit_in``
   * - region
     - ``hit_outer_valid``
     - in
     - 3
     - clk_core
     - 5.300
     - 39.75%
     - 19.875
     - 39.75%
     - ``hit_in``
   * - region
     - ``hit_outer_data``
     - in
     - 48
     - clk_core
     - 5.300
     - 39.75%
     - 19.875
     - 39.75%
     - ``hit_in``
   * - region
     - ``nbr_a_in``
     - in
     - 64
     - clk_core
     - 11.733
     - 88.00%
     - 44.000
     - 87.99%
     - ``nbr_in``
   * - region
     - ``nbr_a_out``
     - out
     - 64
     - clk_core
     - 1.500
     - 11.25%
     - 5.625
     - 11.25%
     - ``nbr_out``
   * - region
     - ``nbr_b_in``
     - in
     - 64
     - clk_core
     - 11.733
     - 88.00%
     - 44.000
     - 87.99%
     - ``nbr_in``
   * - region
     - ``nbr_b_out``
     - out
     - 64
     - clk_core
     - 1.500
     - 11.25%
     - 5.625
     - 11.25%
     - ``nbr_out``
   * - region
     - ``ft_in_valid``
     - in
     - 2
     - clk_core
     - 2.500
     - 18.75%
     - 9.375
     - 18.75%
     - ``ft_in``
   * - region
     - ``ft_in_data``
     - in
     - 36
     - clk_core
     - 2.500
     - 18.75%
     - 9.375
     - 18.75%
     - ``ft_in``
   * - region
     - ``ft_out_valid``
     - out
     - 2
     - clk_core
     - 8.000
     - 60.00%
     - 30.000
     - 60%
     - ``boundary_out``
   * - region
     - ``ft_out_data``
     - out
     - 36
     - clk_core
     - 8.000
     - 60.00%
     - 30.000
     - 60%
     - ``boundary_out``
   * - region
     - ``stub_out_valid``
     - out
     - 2
     - clk_core
     - 10.933
     - 82.00%
     - 41.000
     - 81.99%
     - ``stub_out``
   * - region
     - ``stub_out_data``
     - out
     - 36
     - clk_core
     - 10.933
     - 82.00%
     - 41.000
     - 81.99%
     - ``stub_out``
   * - region
     - ``ram_inner_din``
     - out
     - 32
     - clk_core
     - 1.000
     - 7.50%
     - 3.750
     - 7.5%
     - ``ram_inner_out``
   * - region
     - ``ram_inner_addr``
     - out
     - 9
     - clk_core
     - 1.000
     - 7.50%
     - 3.750
     - 7.5%
     - ``ram_inner_out``
   * - region
     - ``ram_inner_csb``
     - out
     - 1
     - clk_core
     - 1.000
     - 7.50%
     - 3.750
     - 7.5%
     - ``ram_inner_out``
   * - region
     - ``ram_inner_web``
     - out
     - 1
     - clk_core
     - 1.000
     - 7.50%
     - 3.750
     - 7.5%
     - ``ram_inner_out``
   * - region
     - ``ram_outer_din``
     - out
     - 32
     - clk_core
     - 2.000
     - 15.00%
     - 7.500
     - 15%
     - ``ram_outer_out``
   * - region
     - ``ram_outer_addr``
     - out
     - 9
     - clk_core
     - 2.000
     - 15.00%
     - 7.500
     - 15%
     - ``ram_outer_out``
   * - region
     - ``ram_outer_csb``
     - out
     - 1
     - clk_core
     - 2.000
     - 15.00%
     - 7.500
     - 15%
     - ``ram_outer_out``
   * - region
     - ``ram_outer_web``
     - out
     - 1
     - clk_core
     - 2.000
     - 15.00%
     - 7.500
     - 15%
     - ``ram_outer_out``
   * - region
     - ``zero_tot_count``
     - out
     - 3
     - clk_core
     - 8.000
     - 60.00%
     - 30.000
     - 60%
     - ``boundary_out``

Region budgets
--------------

The region's budgets are derived by path class in ``constraints/region_budgets.tcl``, in ns
at the functional period of 13.333 ns. The class column above names the figure
that each port takes. The shift mode scales every one to its period of 50 ns.

.. list-table::
   :header-rows: 1
   :widths: 14 8 30 48

   * - figure
     - ns
     - derivation
     - note
   * - ``core_period``
     - 13.333
     -
     -
   * - ``setup_uncertainty``
     - 0.4
     -
     -
   * - ``boundary_in``
     - 8
     - ``0.6 * core_period``
     - The sender takes 40% of the period, the top's wiring 20% and the receiver 40%.
   * - ``boundary_out``
     - 8
     - ``0.6 * core_period``
     -
   * - ``static_in``
     - 1.333
     - ``0.1 * core_period``
     - The mirrored strap is tied in each placement and test_mode holds through a whole test. Neither moves in operation, so both get a nominal tenth of the period.
   * - ``hit_in``
     - 5.3
     -
     - The top's hit budget, as the region sits 20 um from the south edge
   * - ``channel``
     - 0.3
     -
     - 30 um channel to the neighbour, unbuffered
   * - ``receiver``
     - 1.2
     -
     - The receiver's input buffer, a hold buffer and the register beside nbr_*_in. Rebalanced once against flat timing: the first split gave the receiver 1.0 ns, and the routed region missed it by 0.032 ns (setup 0.44, port buffer 0.19, hold buffer 0.17, derate on the clock 0.17), while flat timing across both levels left the whole path +0.41 ns.
   * - ``sender``
     - 6.133
     - ``core_period - setup_uncertainty - hit_in - channel - receiver``
     - What the cycle leaves for the sender, about 6.1 ns
   * - ``nbr_out``
     - 1.5
     - ``channel + receiver``
     -
   * - ``nbr_in``
     - 11.733
     - ``hit_in + sender + channel``
     - Arrival at nbr_*_in after the hit budget, the sender and the channel, about 11.7 ns
   * - ``stub_launch``
     - 2
     -
     - The neighbour's stub register beside its pin, with clock to output and the port buffer
   * - ``stub_hop``
     - 0.5
     -
     - The hop through corridor 1 from the neighbour's north-east corner to ft_in
   * - ``ft_in``
     - 2.5
     - ``stub_launch + stub_hop``
     - ft_in leaves most of the cycle for the 700 um run across the region
   * - ``stub_out``
     - 10.933
     - ``core_period - setup_uncertainty - stub_launch``
     - stub_out starts that path in the outer regions, so the region keeps only stub_launch
   * - ``ram_inner_out``
     - 1
     -
     - 40 um of corridor 1 and the SRAM's setup of 0.11 ns with its derate, rounded up
   * - ``ram_outer_out``
     - 2
     -
     - About 550 um through corridor 1, the side-A gap and corridor 2, with one repeater

This page is written by ``scripts/port_budgets.py`` (``make budgets``), and ``make check-budgets``
fails when it no longer matches the constraints.
