# Region routing on met1 to met4, with antenna repair and fill

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/route_settings.tcl

read_corners $repair_corners
read_db $results_dir/4_cts.odb
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
source $rc_script
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# timing report, written at global route and after extraction
proc report_route {file} {
  sta::redirect_file_begin $file
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -digits 3
  foreach corner $::repair_corners {
    report_checks -path_delay min_max -scenes $corner -group_path_count 1 -format end -digits 3
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end -digits 3
  report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end -digits 3
  report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3
  sta::redirect_file_end
}

# global route
# The pair and match logic fills about a sixth of the die beyond what the global router
# counts as free, and larger reserves on met1 and met2 (0.6 and 0.45) left 7,000 gcell
# edges over their adjusted capacity. With these the global route closes, and the detailed
# router still finds room for pin access.
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $reports_dir/5_congestion.rpt

# repair on global routes
estimate_parasitics -global_routing
repair_design
set_dont_use $delay_cells
repair_timing -setup -setup_margin $grt_setup_margin {*}$grt_setup_options
unset_dont_use $delay_cells
repair_hold $grt_hold_margin

# drive at the tap, with the buffers that repair put on the tap nets
source $flow_dir/../top/tap_nets.tcl
source $flow_dir/spares.tcl
lassign [size_region_taps $tap_branch_load $tap_route_wire_factor $tap_slew_target 1 {estimate_parasitics -global_routing}] \
  tap_nets tap_resized tap_area tap_misses tap_stages tap_waiting
write_tap_report $reports_dir/5_route_taps.rpt $tap_route_wire_factor $tap_nets $tap_resized $tap_area $tap_misses $tap_stages $tap_waiting
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports_dir/5_congestion_repair.rpt
check_placement -verbose

estimate_parasitics -global_routing
report_route $reports_dir/5_global_route.rpt
write_db $results_dir/5_1_grt.odb

# antennas
repair_antennas $diode_cell -iterations 5 -ratio_margin $antenna_ratio_margin
check_placement -verbose

# detailed route
detailed_route -output_drc $reports_dir/5_route_drc.rpt \
  -bottom_routing_layer $bottom_route_layer -top_routing_layer $top_route_layer -verbose 1

# fill
filler_placement $fill_cells
global_connect
check_placement -verbose

# The database and DEF are written before any extraction, which drops the router's patches.
write_db $results_dir/5_route.odb
write_def $results_dir/5_route.def
write_verilog $results_dir/5_route.v

# routed timing
check_antennas -report_file $reports_dir/5_antennas.rpt
extract_corners $repair_corners $results_dir/5_route
report_route $reports_dir/5_route.rpt
