# Top global route on met1 to met4, repair on the routed estimates and antenna repair
source [file join [file dirname [info script]] settings.tcl]
set top_corners $repair_corners
source [file join [file dirname [info script]] libraries.tcl]
source [file join [file dirname [info script]] corners.tcl]

read_corners $repair_corners
read_db $::env(RESULTS_DIR)/cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(SET_RC_TCL)
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# global route
# Congestion is allowed here so that the stage can report where it lies, and the stage
# fails below if any remains.
set congestion_report $::env(REPORTS_DIR)/groute_congestion.rpt
file delete $congestion_report
global_route -congestion_report_file $congestion_report -allow_congestion -verbose

# timing repair on the routed estimates, each round followed by legal placement and an
# update of the routes that it moved
estimate_parasitics -global_routing
repair_design -slew_margin $groute_slew_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental

# Hold repair puts weak delay cells on long nets, such as those into the SRAMs, so slew and
# load are repaired once more.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin $groute_slew_margin
detailed_placement
global_route -end_incremental

# antennas
repair_antennas $diode_cell -ratio_margin $antenna_margin
check_placement -verbose
global_connect

# reports
estimate_parasitics -global_routing
set overflow 0
if {[file exists $congestion_report]} {
  set handle [open $congestion_report]
  foreach {all amount} [regexp -all -inline {congestion:([0-9]+)} [read $handle]] {
    incr overflow $amount
  }
  close $handle
}
sta::redirect_file_begin $::env(REPORTS_DIR)/groute.rpt
puts "global route overflow: $overflow tracks"
puts "timing after global routing at [join $repair_corners { and }], wires estimated from the global routes"
if {[dict size $region_views] == 0} {
  puts "The regions have no timing view here, so paths into and out of them are not timed."
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
foreach corner $repair_corners {
  report_checks -path_delay min_max -scenes $corner -group_path_count 1 -format end -digits 3
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end -digits 3
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end -digits 3
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3
sta::redirect_file_end

# A route with overflow is kept under another name, to be looked at, and the stage fails.
if {[file exists $congestion_report]} {
  write_db $::env(RESULTS_DIR)/groute_congested.odb
  write_guides $::env(RESULTS_DIR)/groute_congested.guide
  error "groute: $overflow tracks of overflow remain, see [file tail $congestion_report]"
}
write_db $::env(RESULTS_DIR)/groute.odb
write_def $::env(RESULTS_DIR)/groute.def
write_guides $::env(RESULTS_DIR)/groute.guide
