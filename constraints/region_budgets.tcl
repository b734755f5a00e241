# Region port budgets by path class, in ns at the functional period
#
# Input delays count before the region's pin and output delays after it, both from the mean
# clock arrival. The shift mode scales every budget to its own period. signoff/region.toml
# holds the SDCs to the same budgets, given there as shares of the period.

set core_period 13.333
set setup_uncertainty 0.4
set hold_uncertainty 0.05

# register to register across the edge
# The sender takes 40% of the period, the top's wiring 20% and the receiver 40%.
set boundary_in [expr {0.6 * $core_period}]
set boundary_out [expr {0.6 * $core_period}]

# The mirrored strap is tied in each placement and test_mode holds through a whole test.
# Neither moves in operation, so both get a nominal tenth of the period.
set static_in [expr {0.1 * $core_period}]

# boundary hits, combinational in the sender from its hit pins to nbr_*_out
# the top's hit budget, as the region sits 20 um from the south edge
set hit_in 5.3
# 30 um channel to the neighbour, unbuffered
set channel 0.3
# the receiver's input buffer, a hold buffer and the register beside nbr_*_in
# Rebalanced once against flat timing: the first split gave the receiver 1.0 ns, and the
# routed region missed it by 0.032 ns (setup 0.44, port buffer 0.19, hold buffer 0.17, derate
# on the clock 0.17), while flat timing across both levels left the whole path +0.41 ns.
set receiver 1.2
# what the cycle leaves for the sender, about 6.1 ns
set sender [expr {$core_period - $setup_uncertainty - $hit_in - $channel - $receiver}]
set nbr_out [expr {$channel + $receiver}]
# arrival at nbr_*_in after the hit budget, the sender and the channel, about 11.7 ns
set nbr_in [expr {$hit_in + $sender + $channel}]

# stubs of the outer neighbour, unregistered here until the feedthrough station beside ft_out
# the neighbour's stub register beside its pin, with clock to output and the port buffer
set stub_launch 2.0
# the hop through corridor 1 from the neighbour's north-east corner to ft_in
set stub_hop 0.5
# ft_in leaves most of the cycle for the 700 um run across the region
set ft_in [expr {$stub_launch + $stub_hop}]
# stub_out starts that path in the outer regions, so the region keeps only stub_launch
set stub_out [expr {$core_period - $setup_uncertainty - $stub_launch}]

# SRAM port 0, written from registers beside the pins
# 40 um of corridor 1 and the SRAM's setup of 0.11 ns with its derate, rounded up
set ram_inner_out 1.0
# about 550 um through corridor 1, the side-A gap and corridor 2, with one repeater
set ram_outer_out 2.0

# electrical
# 10 fF at every port, and at the inner SRAM its 6.9 fF pin and 40 um of wire at 0.15 fF/um
set port_load 0.010
set ram_inner_load 0.015
# the SRAM's limit on its other inputs, which its address pins are also held to at the top
set ram_slew 0.5
# The top holds every net to 0.5 ns, and repairs to 30% under it. The region's outputs drive
# top nets, so they are held to the same limit here: a region pin that the view gives 0.33 ns
# at no load can't be mended from outside, and the top's repair then strings buffers on it.
set out_slew 0.5

# raw reset in shift mode
# The test bypass takes the reset pin straight to the registers. The region takes 40% of the
# top's bound of one shift period.
set shift_reset_share 0.4
