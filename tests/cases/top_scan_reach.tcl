# scan_en's reach in the scan mode, checked on the clock-tree database with the constraints given
source flow/top/settings.tcl
set top_corners slow
source flow/top/libraries.tcl
source flow/top/corners.tcl
read_corners slow
read_db $::env(RESULTS_DIR)/cts.odb
set ::clock_tree_built 1
read_sdc $::env(REACH_SDC)
set_propagated_clock [all_clocks]
source $::env(SET_RC_TCL)
estimate_parasitics -placement
source flow/top/scan_reach.tcl
puts "scan_reach: [check_scan_enable_reach scan_en] pins reached"
