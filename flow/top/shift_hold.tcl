# Hold repair in scan shift mode
source [file join [file dirname [info script]] settings.tcl]
set top_corners $repair_corners
source [file join [file dirname [info script]] libraries.tcl]
source [file join [file dirname [info script]] corners.tcl]

read_corners $repair_corners
read_db $::env(RESULTS_DIR)/cts.odb
set ::clock_tree_built 1
read_sdc $::env(SHIFT_SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(SET_RC_TCL)
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

estimate_parasitics -placement
sta::redirect_file_begin $::env(REPORTS_DIR)/shift_hold.rpt
puts "scan shift hold before repair, wires estimated from placement"
report_worst_slack -min -digits 3
report_tns -min -digits 3
sta::redirect_file_end

# Both clocks come in phase in shift mode, so the paths between clk_reg and clk_core, which
# the functional constraints leave without a hold bound, are repaired here.
repair_timing -hold -hold_margin $shift_hold_margin
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
sta::redirect_file_append_begin $::env(REPORTS_DIR)/shift_hold.rpt
puts "scan shift hold after repair"
report_worst_slack -min -digits 3
report_tns -min -digits 3
foreach corner $repair_corners {
  report_checks -path_delay min -scenes $corner -group_path_count 1 -format end -digits 3
}
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end -digits 3
sta::redirect_file_end

write_db $::env(RESULTS_DIR)/cts.odb
write_def $::env(RESULTS_DIR)/cts.def
