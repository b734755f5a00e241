# Top detailed route with antenna repair and fill
source [file join [file dirname [info script]] settings.tcl]
set top_corners $final_corners
source [file join [file dirname [info script]] libraries.tcl]
source [file join [file dirname [info script]] corners.tcl]
if {[info exists ::env(ROUTE_THREADS)]} {
  set_thread_count $::env(ROUTE_THREADS)
}

read_corners $final_corners
read_db $::env(RESULTS_DIR)/groute.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(SET_RC_TCL)
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# detailed route
set drc_report $::env(REPORTS_DIR)/droute_drc.rpt
set route_args [list -output_drc $drc_report -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1] -verbose 1]
detailed_route {*}$route_args

# Antenna repair on the detailed wires costs a route each round, so it runs only while
# violations remain.
set antenna_report $::env(REPORTS_DIR)/droute_antenna.rpt
set antennas [check_antennas -report_file $antenna_report]
for {set round 1} {$antennas > 0 && $round <= $route_rounds} {incr round} {
  repair_antennas $diode_cell -ratio_margin $antenna_margin
  detailed_route {*}$route_args
  set antennas [check_antennas -report_file $antenna_report]
}

# fill
filler_placement $fill_cells
global_connect
check_placement -verbose

# The database and the DEF are written ahead of extraction, which drops the router's patches.
# A route with violations is kept under another name, to be looked at, and the stage fails.
set violations 0
if {[file exists $drc_report]} {
  set handle [open $drc_report]
  set violations [regexp -all {violation type} [read $handle]]
  close $handle
}
if {$violations > 0 || $antennas > 0} {
  write_db $::env(RESULTS_DIR)/droute_failed.odb
  error "droute: $violations router and $antennas antenna violations remain"
}
write_db $::env(RESULTS_DIR)/route.odb
write_def $::env(RESULTS_DIR)/route.def
