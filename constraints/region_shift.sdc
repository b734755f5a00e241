# Region partition, scan shift mode
source [file join [file dirname [info script]] region_budgets.tcl]

# clock
# The tester shifts at 20 MHz. Every port keeps its functional share of the period.
set shift_period 50.0
set scale [expr {$shift_period / $core_period}]
create_clock -name clk_core -period $shift_period [get_ports clk_core]
set_clock_uncertainty -setup $setup_uncertainty [get_clocks clk_core]
set_clock_uncertainty -hold $hold_uncertainty [get_clocks clk_core]

# scan controls
# scan_en is 1 while the chains shift
set_case_analysis 1 [get_ports scan_en]
# test_mode is 1 throughout scan test
set_case_analysis 1 [get_ports test_mode]

# drivers, loads and slew
# The timing views are written with PORT_DRIVERS=none, because a driver on the clock port
# would be counted into every arc of the views.
if {![info exists ::env(PORT_DRIVERS)] || $::env(PORT_DRIVERS) ne "none"} {
    set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
}
set_load $port_load [all_outputs]
set_load $ram_inner_load [get_ports ram_inner_*]
set_max_transition $out_slew [all_outputs]
set_max_transition $ram_slew [get_ports ram_*]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# port budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]

# reset
# In scan test the top passes its reset pin straight to rst_n, so the reset is asynchronous
# here. It keeps a bound on its way to the registers' clears.
set_max_delay -ignore_clock_latency [expr {$shift_reset_share * $shift_period}] -from [get_ports rst_n]
# The raw reset has no clock to hold against, only the bound above.
set_false_path -hold -from [get_ports rst_n]

# control and scan from the top
set from_top [get_ports {ctrl_in* scan_in*}]
set_input_delay {*}$core -max [expr {$scale * $boundary_in}] $from_top
set_input_delay {*}$core -min 0.0 $from_top

# static input
set_input_delay {*}$core -max [expr {$scale * $static_in}] [get_ports mirrored]
set_input_delay {*}$core -min 0.0 [get_ports mirrored]

# hit links
set_input_delay {*}$core -max [expr {$scale * $hit_in}] [get_ports hit_*]
set_input_delay {*}$core -min 0.0 [get_ports hit_*]

# boundary hits
set_input_delay {*}$core -max [expr {$scale * $nbr_in}] [get_ports {nbr_a_in* nbr_b_in*}]
set_input_delay {*}$core -min 0.0 [get_ports {nbr_a_in* nbr_b_in*}]
set_output_delay {*}$core -max [expr {$scale * $nbr_out}] [get_ports {nbr_a_out* nbr_b_out*}]
set_output_delay {*}$core -min 0.0 [get_ports {nbr_a_out* nbr_b_out*}]

# stubs and feedthrough
set_input_delay {*}$core -max [expr {$scale * $ft_in}] [get_ports ft_in_*]
set_input_delay {*}$core -min 0.0 [get_ports ft_in_*]
set_output_delay {*}$core -max [expr {$scale * $stub_out}] [get_ports stub_out_*]
set_output_delay {*}$core -min 0.0 [get_ports stub_out_*]
set_output_delay {*}$core -max [expr {$scale * $boundary_out}] [get_ports ft_out_*]
set_output_delay {*}$core -min 0.0 [get_ports ft_out_*]

# SRAM write ports
set_output_delay {*}$core -max [expr {$scale * $ram_inner_out}] [get_ports ram_inner_*]
set_output_delay {*}$core -min 0.0 [get_ports ram_inner_*]
set_output_delay {*}$core -max [expr {$scale * $ram_outer_out}] [get_ports ram_outer_*]
set_output_delay {*}$core -min 0.0 [get_ports ram_outer_*]

# counts and scan to the top
set_output_delay {*}$core -max [expr {$scale * $boundary_out}] [get_ports {zero_tot_count* scan_out*}]
set_output_delay {*}$core -min 0.0 [get_ports {zero_tot_count* scan_out*}]
