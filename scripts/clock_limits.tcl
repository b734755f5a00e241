# Clock limits of both levels (times in ns)
#
# The port budgets of the interface count from the mean clock arrival at the registers, and
# the locked limits give clk_core 13.333 ns with 0.4 ns of setup uncertainty. We derive:
#
# skew            0.40  spread of the latest arrival over the registers of one level. No budget
#                       keeps a share for skew, so we let the tree take at most the 0.4 ns
#                       (3% of the period) that the setup uncertainty already holds back.
# region_balance  0.30  a region's registers (the arrival at its clock pin plus the insertion
#                       delay of its view) against the top's mean. An offset comes straight out
#                       of a boundary path's budget, and the smallest top share there is the
#                       0.3 ns channel of constraints/region_budgets.tcl.
# sram_balance    0.50  an SRAM clock pin against the top's mean. The inner write port has
#                       1.0 ns from the region's register (region_budgets.tcl), and we give
#                       half of it to the clock.
# unbuilt_fanout  64    loads on one clock net. A built tree has leaves of 20 to 30 loads, while
#                       an unbuilt one hangs every register on the port's net.
set clock_limits {
  skew 0.40
  region_balance 0.30
  sram_balance 0.50
  unbuilt_fanout 64
}
