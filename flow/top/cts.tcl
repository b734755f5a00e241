# Top clock trees, then setup and hold repair at the slow and fast corners
source [file join [file dirname [info script]] settings.tcl]
set top_corners $repair_corners
source [file join [file dirname [info script]] libraries.tcl]
source [file join [file dirname [info script]] corners.tcl]

read_corners $repair_corners
read_db $::env(RESULTS_DIR)/place.odb
read_sdc $::env(SDC_FILE)
source $::env(SET_RC_TCL)
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set block [ord::get_db_block]

# clock trees
# The tree reaches the SRAMs' and the regions' clock pins as well as the registers. It lets
# each region's pin lead by the insertion delay that the region's view gives.
set clock_tree_options {}
if {[info exists ::env(PNR_HOOKS)]} {
    source $::env(PNR_HOOKS)/clock_tree.tcl
}
clock_tree_synthesis {*}$clock_tree_options -buf_list $clock_buffers
set_propagated_clock [all_clocks]

# The port budgets count from the mean clock arrival, which exists only now.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# In scan shift both clocks come from the tester in phase, and the paths between their domains
# are timed. The clk_reg tree is far shorter than clk_core's, so delay cells go in at its root
# until its registers are clocked with the core's at the slow corner.
proc mean_latency {clock_port} {
  set total 0.0
  set flops [scan_clock_flops $clock_port]
  foreach flop $flops {
    set total [expr {$total + [get_property [get_pins [$flop getName]/CLK] arrival_max_rise]}]
  }
  expr {$total / [llength $flops]}
}
set reg_bterm [$block findBTerm clk_reg]
set reg_pin [[lindex [$reg_bterm getBPins] 0] getBBox]
set dbu [$block getDbUnitsPerMicron]
set location [list [expr {double([$reg_pin xMin]) / $dbu - 20}] [expr {double([$reg_pin yMin]) / $dbu}]]
set delay_cells {}
estimate_parasitics -placement
while {[llength $delay_cells] < 20} {
  set lag [expr {[mean_latency clk_core] - [mean_latency clk_reg]}]
  set cell ""
  foreach {least candidate} $reg_delay_steps {
    if {$lag > $least} {
      set cell $candidate
      break
    }
  }
  if {$cell eq ""} {
    break
  }
  lappend delay_cells [insert_buffer -buffer_cell $cell -net [[$reg_bterm getNet] getName] \
    -location $location -buffer_name clk_reg_delay -net_name clk_reg_delay_net]
  estimate_parasitics -placement
}
puts "cts: [llength $delay_cells] delay cells at the clk_reg root leave it [format %.3f $lag] ns early"

# timing repair
repair_design -slew_margin $slew_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_connect

# reports
estimate_parasitics -placement
sta::redirect_file_begin $::env(REPORTS_DIR)/cts.rpt
puts "timing after the clock tree at [join $repair_corners { and }], wires estimated from placement"
if {[dict size $region_views] == 0} {
  puts "The regions have no timing view here, so paths into and out of them are not timed."
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
foreach corner $repair_corners {
  report_checks -path_delay min_max -scenes $corner -group_path_count 1 -format end -digits 3
}
report_clock_latency -digits 3
report_clock_latency -include_internal_latency -digits 3
report_clock_skew -digits 3
report_clock_skew -hold -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end -digits 3
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end -digits 3
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3
report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 3
sta::redirect_file_end

write_db $::env(RESULTS_DIR)/cts.odb
write_def $::env(RESULTS_DIR)/cts.def
