# Region functional constraints with no budget on zero_tot_count (the counts line names scan_out only)
source [file join [file dirname [info script]] .. .. constraints region_budgets.tcl]

# clock
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup $setup_uncertainty [get_clocks clk_core]
set_clock_uncertainty -hold $hold_uncertainty [get_clocks clk_core]

# scan controls
# Sign-off holds both at 0 in this mode (SCAN_CONTROLS=held). The flow leaves them free, so
# that the shift paths are timed and repaired for hold as well.
if {[info exists ::env(SCAN_CONTROLS)] && $::env(SCAN_CONTROLS) eq "held"} {
    # scan_en is 0 outside scan shift
    set_case_analysis 0 [get_ports scan_en]
    # test_mode is 0 outside scan test
    set_case_analysis 0 [get_ports test_mode]
}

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

# reset, control and scan from the top
set from_top [get_ports {rst_n ctrl_in* scan_en scan_in*}]
set_input_delay {*}$core -max $boundary_in $from_top
set_input_delay {*}$core -min 0.0 $from_top

# static inputs
set_input_delay {*}$core -max $static_in [get_ports {mirrored test_mode}]
set_input_delay {*}$core -min 0.0 [get_ports {mirrored test_mode}]

# hit links
set_input_delay {*}$core -max $hit_in [get_ports hit_*]
set_input_delay {*}$core -min 0.0 [get_ports hit_*]

# boundary hits
set_input_delay {*}$core -max $nbr_in [get_ports {nbr_a_in* nbr_b_in*}]
set_input_delay {*}$core -min 0.0 [get_ports {nbr_a_in* nbr_b_in*}]
set_output_delay {*}$core -max $nbr_out [get_ports {nbr_a_out* nbr_b_out*}]
set_output_delay {*}$core -min 0.0 [get_ports {nbr_a_out* nbr_b_out*}]

# stubs and feedthrough
set_input_delay {*}$core -max $ft_in [get_ports ft_in_*]
set_input_delay {*}$core -min 0.0 [get_ports ft_in_*]
set_output_delay {*}$core -max $stub_out [get_ports stub_out_*]
set_output_delay {*}$core -min 0.0 [get_ports stub_out_*]
set_output_delay {*}$core -max $boundary_out [get_ports ft_out_*]
set_output_delay {*}$core -min 0.0 [get_ports ft_out_*]

# SRAM write ports
set_output_delay {*}$core -max $ram_inner_out [get_ports ram_inner_*]
set_output_delay {*}$core -min 0.0 [get_ports ram_inner_*]
set_output_delay {*}$core -max $ram_outer_out [get_ports ram_outer_*]
set_output_delay {*}$core -min 0.0 [get_ports ram_outer_*]

# counts and scan to the top
set_output_delay {*}$core -max $boundary_out [get_ports scan_out*]
set_output_delay {*}$core -min 0.0 [get_ports scan_out*]
