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

# latest branch
# The builder left weak cells on some branches (a clkbuf_1 on the second level and a buf_4 at
# 0.37 ns of slew in front of the window's gate), and the latest sink sets the views' insertion.
# The slowest cell with a larger size on the latest sink's clock path is sized up one step at a
# time, until the latest arrival stops falling.
source $flow_dir/../top/tap_nets.tcl
estimate_parasitics -placement
set sinks [get_pins -of_objects [all_registers -clock clk_core] -filter "direction == input && is_clock"]
proc latest_sink {sinks} {
  set latest ""
  set arrival -1.0
  foreach pin $sinks {
    set value [get_property $pin arrival_max_rise]
    if {$value ne "INF" && $value ne "" && $value > $arrival} {
      set arrival $value
      set latest $pin
    }
  }
  list $latest $arrival
}
proc clock_path_cells {pin} {
  set cells {}
  while 1 {
    set driver ""
    foreach other [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      set driver $other
    }
    if {$driver eq ""} {
      break
    }
    set cell [get_cells -of_objects $driver]
    set input [get_pins -of_objects $cell -filter "direction == input && is_clock"]
    if {$input eq ""} {
      set input [lindex [get_pins -of_objects $cell -filter "direction == input"] 0]
    }
    set delay [expr {[get_property $driver arrival_max_rise] - [get_property $input arrival_max_rise]}]
    lappend cells [list $cell $delay]
    set pin $input
  }
  return $cells
}
lassign [latest_sink $sinks] latest start
set best $start
set stalled 0
set sized 0
for {set step 0} {$step < 60 && $stalled < 6} {incr step} {
  set choice ""
  foreach entry [lsort -real -decreasing -index 1 [clock_path_cells $latest]] {
    lassign $entry cell delay
    set master [get_property $cell ref_name]
    set sizes [tap_sizes $master]
    set next [lindex $sizes [expr {[lsearch $sizes $master] + 1}]]
    if {$next ne "" && [regexp {__(clkbuf|clkinv|buf|inv|sdlclkp)_} $master]} {
      set choice [list $cell $next]
      break
    }
  }
  if {$choice eq ""} {
    break
  }
  replace_cell {*}$choice
  incr sized
  lassign [latest_sink $sinks] latest arrival
  if {$arrival < $best - 0.001} {
    set best $arrival
    set stalled 0
  } else {
    incr stalled
  }
}
puts [format "latest branch: %d clock cells sized up, latest arrival %.3f ns to %.3f ns" $sized $start $best]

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
write_tap_report $reports_dir/4_cts_taps.rpt $tap_nets $tap_resized $tap_area $tap_misses $tap_stages $tap_waiting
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
