# Scan test after the clock tree: hold in shift, then scan_en and test_mode free at the scan
# period, with setup and hold repair at the slow and fast corners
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

source [file join [file dirname [info script]] scan_reach.tcl]

# Worst path from a control port at each corner, and how many ends it reaches with a check,
# by kind of end.
proc report_control {port} {
  foreach corner $::repair_corners {
    foreach delay {max min} {
      report_checks -from [get_ports $port] -path_delay $delay -scenes $corner -format full \
        -fields {slew cap fanout} -digits 3
    }
  }
  set ends [dict create]
  foreach path [find_timing_paths -from [get_ports $port] -path_delay max -group_path_count 100000 \
      -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set pin [get_full_name [get_property $path endpoint]]
    regexp {/([^/]+)$} $pin -> name
    set cell [get_property [get_cells -of_objects [get_pins $pin]] ref_name]
    if {$cell eq "region"} {
      dict incr ends "region $name"
    } elseif {[string match *clkp* $cell]} {
      dict incr ends "clock gate $name"
    } else {
      dict incr ends "flip-flop $name"
    }
  }
  puts "$port reaches, with a check: [join [lmap {kind count} [lsort -stride 2 $ends] {format "%d %s" $count $kind}] {, }]"
}

# shift
# Both clocks come in phase from the tester, so the paths between clk_reg and clk_core, which
# the functional constraints bound as crossings only, are repaired for hold, first in shift
# with the margin that the release flow kept there.
estimate_parasitics -placement
sta::redirect_file_begin $::env(REPORTS_DIR)/scan_mode.rpt
puts "scan shift ([file tail $::env(SHIFT_SDC_FILE)]) at [join $repair_corners { and }], wires estimated from placement"
report_worst_slack -min -digits 3
report_tns -min -digits 3
sta::redirect_file_end
repair_timing -hold -hold_margin $shift_hold_margin
estimate_parasitics -placement
sta::redirect_file_append_begin $::env(REPORTS_DIR)/scan_mode.rpt
puts "after hold repair"
report_worst_slack -min -digits 3
report_tns -min -digits 3
sta::redirect_file_end

# scan mode
# Capture, and the edges of scan_en and test_mode, are timed with both controls free. The
# shift constraints differ only in holding them, so the scan mode's are read over them.
unset_case_analysis [get_ports {scan_en test_mode}]
read_sdc $::env(SCAN_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
sta::redirect_file_append_begin $::env(REPORTS_DIR)/scan_mode.rpt
puts ""
puts "scan mode ([file tail $::env(SCAN_SDC_FILE)]) before repair"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end -digits 3
sta::redirect_file_end

repair_design -slew_margin $slew_margin
# Setup repair sizes every path, met or not, and at the scan period it would give back the
# functional mode's slack for area. It runs only where this mode misses.
if {[sta::worst_slack -max] < $setup_margin} {
  repair_timing -setup -setup_margin $setup_margin
}
repair_timing -hold -hold_margin $scan_hold_margin
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
set enable_pins [check_scan_enable_reach scan_en]
sta::redirect_file_append_begin $::env(REPORTS_DIR)/scan_mode.rpt
puts ""
puts "scan mode after repair"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
foreach corner $repair_corners {
  report_checks -path_delay min_max -scenes $corner -group_path_count 1 -format end -digits 3
}
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end -digits 3
puts ""
puts "worst scan_en and test_mode paths"
puts "scan_en reaches all $enable_pins scan enable pins of flip-flops, clock gates and regions with a check"
report_control scan_en
report_control test_mode
sta::redirect_file_end

write_db $::env(RESULTS_DIR)/cts.odb
write_def $::env(RESULTS_DIR)/cts.def
