# Region clock tree, then setup and hold repair at the slow and fast corners

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/route_settings.tcl

read_corners $repair_corners
read_db $results_dir/3_place.odb
read_sdc $sdc_file
source $rc_script
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# clock tree
# Every enable of eight bits or more has its own clock gate, and a tree that balances the
# gated branches against the free ones grew to 2.1 ns at the slow corner. The 5% derates
# on that latency take 0.2 ns from the ports timed against the mean arrival. Copies of the
# gates near their registers brought it down to 1.7 ns.
set clock_tree_options {}
if {[info exists ::env(PNR_HOOKS)]} {
    source $::env(PNR_HOOKS)/clock_tree.tcl
}
clock_tree_synthesis {*}$clock_tree_options -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter
set_propagated_clock [all_clocks]

# The port budgets count from the mean clock arrival, which exists only now.
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# scan enable tree
# The scan enable reaches every flip-flop and clock gate through the buffers and inverters
# that placement put in. Repair holds their slew and load, and this check catches a tree
# that is missing or was undone: no net of it may drive more than scan_enable_fanout pins.
set block [ord::get_db_block]
set nets [list [$block findNet $scan_enable]]
set widest 0
set tree_nets 0
while {$nets ne {}} {
  set nets [lassign $nets net]
  incr tree_nets
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    incr loads
    set inst [$iterm getInst]
    if {[pin_is_repeater $inst]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  set widest [expr {max($widest, $loads)}]
}
puts "$scan_enable tree: $tree_nets nets, at most $widest loads on one"
if {$tree_nets < 2 || $widest > $scan_enable_fanout} {
  error "$scan_enable has no buffer tree ($tree_nets nets, up to $widest loads on one)"
}

# timing repair
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $cts_setup_margin
repair_hold $cts_hold_margin

# drive at the tap
# The tree copied and moved the clock gates, so every tap driver is sized again on its net as
# it now stands, and the nets into the gates get their second stages here.
source $flow_dir/../top/tap_nets.tcl
source $flow_dir/spares.tcl
estimate_parasitics -placement
lassign [size_region_taps $tap_branch_load $tap_wire_factor $tap_slew_target 1] \
  tap_nets tap_resized tap_area tap_misses tap_stages tap_waiting
write_tap_report $reports_dir/4_cts_taps.rpt $tap_wire_factor $tap_nets $tap_resized $tap_area $tap_misses $tap_stages $tap_waiting
puts "tap nets: [dict size $tap_nets], $tap_resized drivers resized, [llength $tap_stages] second stages,\
  [llength $tap_misses] short of the branch"
detailed_placement
check_placement -verbose

# reports
estimate_parasitics -placement
sta::redirect_file_begin $reports_dir/4_cts.rpt
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
foreach corner $repair_corners {
  report_checks -path_delay min_max -scenes $corner -group_path_count 1 -format end -digits 3
}
report_clock_skew -digits 3
report_clock_skew -hold -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end -digits 3
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end -digits 3
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3
sta::redirect_file_end

write_db $results_dir/4_cts.odb
write_def $results_dir/4_cts.def
