# Weymouth-SF top level, scan test mode of the layout flow

# clocks
# The tester drives both clocks at 20 MHz and in phase, in shift and in capture alike, so they
# are timed together here. Every port keeps its functional share of its clock's period.
set scan_period 50.0
set core_scale [expr {$scan_period / 13.333}]
set reg_scale [expr {$scan_period / 100.0}]
create_clock -name clk_core -period $scan_period [get_ports clk_core]
create_clock -name clk_reg -period $scan_period [get_ports clk_reg]
set_clock_uncertainty -setup 0.4 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# scan controls
# Neither is held here. scan_en switches between shift and capture, and its edge has to reach
# every scan flip-flop, clock gate and region pin within the cycle. test_mode switches only at
# the start and end of a test, and is timed so that its tree gets a bound at all.

# drivers, loads and slew
if {![info exists ::env(PORT_DRIVERS)] || $::env(PORT_DRIVERS) ne "none"} {
    set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
}
set_load 0.010 [all_outputs]
# The SRAMs' address and mask pins carry a 0.04 ns limit that no cell meets. They are held to
# this limit instead, which the SRAM's Liberty sets on its other inputs.
set_max_transition 0.5 [current_design]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM has a typical view only, so its delays get twice the margin.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]

# port budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set reg [at_mean_arrival clk_reg]

# hit links
set_input_delay {*}$core -max [expr {$core_scale * 5.3}] [get_ports hit_*]
set_input_delay {*}$core -min 0.0 [get_ports hit_*]

# fast command
set_input_delay {*}$core -max [expr {$core_scale * 7.3}] [get_ports fcmd_*]
set_input_delay {*}$core -min 0.0 [get_ports fcmd_*]

# stub output
set_output_delay {*}$core -max [expr {$core_scale * 6.0}] [get_ports stub_*]
set_output_delay {*}$core -min 0.0 [get_ports stub_*]

# L1 readout
set_input_delay {*}$core -max [expr {$core_scale * 6.0}] [get_ports l1_ready]
set_input_delay {*}$core -min 0.0 [get_ports l1_ready]
set_output_delay {*}$core -max [expr {$core_scale * 6.0}] [get_ports {l1_valid l1_last l1_data*}]
set_output_delay {*}$core -min 0.0 [get_ports {l1_valid l1_last l1_data*}]

# register port
set_input_delay {*}$reg -max [expr {$reg_scale * 45.0}] [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_input_delay {*}$reg -min 0.0 [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_output_delay {*}$reg -max [expr {$reg_scale * 45.0}] [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$reg -min 0.0 [get_ports {reg_ack reg_rdata*}]

# scan chains and controls
# Chains and scan_en take 40% of the period at the pins and test_mode a tenth, the shares they
# have in the functional constraints. All count on clk_core, which is in phase with clk_reg.
set scan_share 0.4
set_input_delay {*}$core -max [expr {$scan_share * $scan_period}] [get_ports {scan_in* scan_en}]
set_input_delay {*}$core -min 0.0 [get_ports {scan_in* scan_en}]
set_output_delay {*}$core -max [expr {$scan_share * $scan_period}] [get_ports scan_out*]
set_output_delay {*}$core -min 0.0 [get_ports scan_out*]
set_input_delay {*}$core -max [expr {0.1 * $scan_period}] [get_ports test_mode]
set_input_delay {*}$core -min 0.0 [get_ports test_mode]

# resets
# Under test_mode the reset_sync bypass takes both reset pins straight to the registers'
# clears, and outside it they are released through the synchronisers, which this mode times
# at the scan period. The pins stay asynchronous to the tester's clock and keep a bound of one
# period.
set_max_delay -ignore_clock_latency $scan_period -from [get_ports {rst_core_n rst_reg_n}]
# The raw resets have no clock to hold against, only the bound above.
set_false_path -hold -from [get_ports {rst_core_n rst_reg_n}]
