# The three worst setup paths of each class at the slow corner and the worst hold paths at the
# fast corner, on the final database and its extracted parasitics, in the functional mode with
# the scan controls held. WORST_LEVEL is region or weymouth, WORST_OUT the report.

set level $::env(WORST_LEVEL)
set ::env(SCAN_CONTROLS) held
if {$level eq "region"} {
  source flow/region/settings.tcl
  source flow/region/route_settings.tcl
  read_corners {slow fast}
  read_db $results_dir/final.odb
  set ::clock_tree_built 1
  read_sdc $sdc_file
  foreach corner {slow fast} {
    read_spef -corner $corner $results_dir/region_$corner.spef
  }
} elseif {$level eq "weymouth"} {
  set top_corners {slow fast}
  source flow/top/libraries.tcl
  source flow/top/corners.tcl
  read_corners {slow fast}
  read_db $::env(RESULTS_DIR)/final.odb
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/final_$corner.spef
  }
} else {
  error "worst_paths: WORST_LEVEL is $level, not region or weymouth"
}
set_propagated_clock [all_clocks]

# classes by start and end
set registers [all_registers -edge_triggered]
set classes [list \
  "register to register" [list -from [all_registers -clock_pins] -to [all_registers -data_pins]] \
  "input to register" [list -from [all_inputs] -to [all_registers -data_pins]] \
  "register to output" [list -from [all_registers -clock_pins] -to [all_outputs]]]
if {$level eq "weymouth"} {
  set sram_in [get_pins -quiet {u_ram_*.u_sram/din* u_ram_*.u_sram/addr* u_ram_*.u_sram/csb* u_ram_*.u_sram/web*}]
  set sram_out [get_pins -quiet {u_ram_*.u_sram/dout*}]
  set region_in [get_pins -quiet u_region*/* -filter "direction == input"]
  set region_out [get_pins -quiet u_region*/* -filter "direction == output"]
  foreach {name pins} [list "SRAM inputs" $sram_in "SRAM outputs" $sram_out "region inputs" $region_in "region outputs" $region_out] {
    if {[llength $pins] == 0} {
      error "worst_paths: no pins for $name"
    }
  }
  lappend classes "into SRAM pins" [list -to $sram_in] "from SRAM read data" [list -through $sram_out] \
    "into region pins" [list -to $region_in] "from region pins" [list -through $region_out]
}

sta::redirect_file_begin $::env(WORST_OUT)
puts "worst paths of $level, functional mode, scan controls held"
foreach {name options} $classes {
  puts "\n== $name: setup at slow"
  report_checks -path_delay max -scenes slow {*}$options -group_path_count 3 -endpoint_path_count 1 -format end -digits 3
  puts "\n== $name: hold at fast"
  report_checks -path_delay min -scenes fast {*}$options -group_path_count 3 -endpoint_path_count 1 -format end -digits 3
}
sta::redirect_file_end
