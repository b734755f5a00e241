# Weymouth-SF top level, functional mode

# clocks
set core_period 13.333
set reg_period 100.0
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_reg -period $reg_period [get_ports clk_reg]
set_clock_uncertainty -setup 0.4 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# scan controls
# Sign-off and the layout hold both at 0 in this mode (SCAN_CONTROLS=held), and the layout
# times them free in weymouth_scan.sdc. Synthesis leaves them free here.
if {[info exists ::env(SCAN_CONTROLS)] && $::env(SCAN_CONTROLS) eq "held"} {
    # scan_en is 0 outside scan shift
    set_case_analysis 0 [get_ports scan_en]
    # test_mode is 0 outside scan test
    set_case_analysis 0 [get_ports test_mode]
}

# drivers, loads and slew
# The timing views are written with PORT_DRIVERS=none, because a driver on a clock port
# would be counted into every arc of the views.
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
set_input_delay {*}$core -max 5.3 [get_ports hit_*]
set_input_delay {*}$core -min 0.0 [get_ports hit_*]

# fast command
set_input_delay {*}$core -max 7.3 [get_ports fcmd_*]
set_input_delay {*}$core -min 0.0 [get_ports fcmd_*]

# stub output
set_output_delay {*}$core -max 6.0 [get_ports stub_*]
set_output_delay {*}$core -min 0.0 [get_ports stub_*]

# L1 readout
set_input_delay {*}$core -max 6.0 [get_ports l1_ready]
set_input_delay {*}$core -min 0.0 [get_ports l1_ready]
set_output_delay {*}$core -max 6.0 [get_ports {l1_valid l1_last l1_data*}]
set_output_delay {*}$core -min 0.0 [get_ports {l1_valid l1_last l1_data*}]

# register port
set_input_delay {*}$reg -max 45.0 [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_input_delay {*}$reg -min 0.0 [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_output_delay {*}$reg -max 45.0 [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$reg -min 0.0 [get_ports {reg_ack reg_rdata*}]

# scan
# Scan ports take 40% of their clock's period at the pins, as the region's budgets expect. The
# top's last chain (bit 19) holds the clk_reg registers, so its two pins count on clk_reg and
# the others on clk_core.
set scan_share 0.4
set reg_chain 19
set core_scan_ins {}
set core_scan_outs {}
for {set bit 0} {$bit < $reg_chain} {incr bit} {
    lappend core_scan_ins "scan_in\[$bit\]"
    lappend core_scan_outs "scan_out\[$bit\]"
}
set_input_delay {*}$core -max [expr {$scan_share * $core_period}] [get_ports [list scan_en {*}$core_scan_ins]]
set_input_delay {*}$core -min 0.0 [get_ports [list scan_en {*}$core_scan_ins]]
set_output_delay {*}$core -max [expr {$scan_share * $core_period}] [get_ports $core_scan_outs]
set_output_delay {*}$core -min 0.0 [get_ports $core_scan_outs]
set_input_delay {*}$reg -max [expr {$scan_share * $reg_period}] [get_ports "scan_in\[$reg_chain\]"]
set_input_delay {*}$reg -min 0.0 [get_ports "scan_in\[$reg_chain\]"]
set_output_delay {*}$reg -max [expr {$scan_share * $reg_period}] [get_ports "scan_out\[$reg_chain\]"]
set_output_delay {*}$reg -min 0.0 [get_ports "scan_out\[$reg_chain\]"]
# test_mode holds through a whole test and gets a nominal tenth of the period
set_input_delay {*}$core -max [expr {0.1 * $core_period}] [get_ports test_mode]
set_input_delay {*}$core -min 0.0 [get_ports test_mode]

# resets
# Both resets are asserted asynchronously and released through reset_sync, so the raw pins keep
# a bound of one core period on their way to the synchronisers.
set_max_delay -ignore_clock_latency $core_period -from [get_ports {rst_core_n rst_reg_n}]
# The raw resets have no clock to hold against, only the bound above.
set_false_path -hold -from [get_ports {rst_core_n rst_reg_n}]

# clock crossings
# clk_core and clk_reg are asynchronous. The register-port handshake crosses as levels through
# two-stage synchronisers, with the data held until the acknowledge, so each crossing is bounded
# by one period of the faster clock.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk_reg] -to [get_clocks clk_core]
# the same bound from the core to the register port
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk_core] -to [get_clocks clk_reg]
# Hold has no meaning between asynchronous clocks, so the bound above stands alone.
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]
# the same from the core to the register port
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]

# In synthesis only, where scan_en and test_mode are left free: they count on clk_core, and the
# clk_reg registers see them only in scan test, which weymouth_scan.sdc times at the shift
# period. Under the crossing bound above, the scan_en tree would have to reach the clk_reg
# registers 2.5 ns after leaving the pin, which cost about 5,000 buffers at the top.
if {!([info exists ::env(SCAN_CONTROLS)] && $::env(SCAN_CONTROLS) eq "held")} {
    set_false_path -from [get_ports {scan_en test_mode}] -to [get_clocks clk_reg]
}
