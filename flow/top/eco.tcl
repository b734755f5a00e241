# Top ECO on the routed database: hold and electrical repair on extracted wires, then the final
# database, netlist and timing
source [file join [file dirname [info script]] settings.tcl]
set top_corners $final_corners
source [file join [file dirname [info script]] libraries.tcl]
source [file join [file dirname [info script]] corners.tcl]
if {[info exists ::env(ROUTE_THREADS)]} {
  set_thread_count $::env(ROUTE_THREADS)
}

read_corners $final_corners
read_db $::env(RESULTS_DIR)/route.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(SET_RC_TCL)
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
foreach corner $final_corners {
  read_spef -corner $corner $::env(RESULTS_DIR)/route_$corner.spef
}

proc failures {} {
  return [list \
    setup [expr {[worst_slack -max] < 0}] \
    hold [expr {[worst_slack -min] < 0}] \
    slew [sta::max_slew_violation_count] \
    capacitance [sta::max_capacitance_violation_count] \
    fanout [sta::max_fanout_violation_count]]
}

set before [failures]
set before_hold [worst_slack -min]
puts "routed design: $before, worst hold [format %.3f $before_hold] ns"
set eco_cells 0
set violations 0
set antennas 0

# Repair runs on every routed top, since sign-off reads hold a few ps worse than the routed
# design shows here, and the margins below cover that.
if {1} {
  # Cells as they stand, so that only new and resized ones move and get new wires.
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }

  remove_fillers
  global_route -start_incremental

  # test-tree nets that the router took round, routed again below
  set dbu [$block getDbUnitsPerMicron]
  set long_tree_nets {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {[string match tree_* [$net getName]] && $wire ne "NULL"
        && [$wire getLength] > $eco_tree_wire_um * $dbu} {
      lappend long_tree_nets $net
    }
  }
  puts "eco: [llength $long_tree_nets] test-tree nets over $eco_tree_wire_um um routed again"

  repair_design -slew_margin $eco_slew_margin
  if {[dict get $before setup]} {
    repair_timing -setup -setup_margin 0
  }
  repair_timing -hold -hold_margin $eco_hold_margin

  # Drivers that the repairs put into the tap nets are sized for the branch too.
  source [file join [file dirname [info script]] tap_nets.tcl]
  lassign [size_tap_drivers $tap_branch_load $tap_slew_target 0] tap_resized tap_moved tap_area tap_misses
  puts "eco: $tap_resized tap drivers resized, [llength $tap_misses] short of the branch at their largest size"

  # A diode beside each pin that OpenROAD's antenna check, which sign-off runs, finds broken
  # on the routed wires; the router's own check can pass them.
  set diode_master [[ord::get_db] findMaster $diode_cell]
  set antenna_pins [open $::env(RESULTS_DIR)/route_antenna_pins.txt]
  set antenna_diodes 0
  foreach line [split [read $antenna_pins] "\n"] {
    if {[llength $line] != 3} {
      continue
    }
    lassign $line net_name inst_name pin_name
    set net [$block findNet $net_name]
    set sink [$block findInst $inst_name]
    if {$net eq "NULL" || $sink eq "NULL" || [set iterm [$sink findITerm $pin_name]] eq "NULL"} {
      error "eco: antenna pin $inst_name/$pin_name on $net_name is not in the design"
    }
    set box [$iterm getBBox]
    set diode [odb::dbInst_create $block $diode_master ANTENNA_eco_$antenna_diodes]
    $diode setLocation [$box xMin] [$box yMin]
    $diode setPlacementStatus PLACED
    [$diode findITerm DIODE] connect $net
    incr antenna_diodes
  }
  close $antenna_pins
  puts "eco: $antenna_diodes diodes at pins that break an antenna rule on the routed wires"

  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
      lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  # The padding serves legal placement only. Diodes that routing put beside a tie cell earlier
  # would fail its check.
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
  set eco_cells [llength $changed]
  puts "ECO cells: $eco_cells new or resized"

  # Every net on a new or resized cell is routed afresh, and so are the long test-tree nets.
  foreach net $long_tree_nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  global_route -end_incremental
  set drc_report $::env(REPORTS_DIR)/eco_drc.rpt
  set route_args [list -output_drc $drc_report -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer [lindex [split $signal_layers -] 1] -verbose 1]
  detailed_route {*}$route_args
  set antenna_report $::env(REPORTS_DIR)/eco_antenna.rpt
  set antennas [check_antennas -report_file $antenna_report]
  for {set round 1} {$antennas > 0 && $round <= $route_rounds} {incr round} {
    repair_antennas $diode_cell -ratio_margin $antenna_margin
    detailed_route {*}$route_args
    set antennas [check_antennas -report_file $antenna_report]
  }
  filler_placement $fill_cells
  global_connect
  check_placement -verbose

  if {[file exists $drc_report]} {
    set handle [open $drc_report]
    set violations [regexp -all {violation type} [read $handle]]
    close $handle
  }
  if {$violations > 0 || $antennas > 0} {
    write_db $::env(RESULTS_DIR)/eco_failed.odb
    error "eco: $violations router and $antennas antenna violations remain"
  }
}

# The database and the DEF are written ahead of extraction, which drops the router's patches.
write_db $::env(RESULTS_DIR)/final.odb
write_def $::env(RESULTS_DIR)/final.def
write_verilog -remove_cells [concat $fill_cells sky130_fd_sc_hd__tapvpwrvgnd_1] $::env(RESULTS_DIR)/final.v

# Final timing on the router's own extraction. The SPEF files that the views, the clock reports
# and the hand-off read are extracted again from final.def as sign-off extracts them.
extract_corners $final_corners $::env(RESULTS_DIR)/final_router
set wire_length 0
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
    incr wire_length [[$net getWire] getLength]
  }
}
sta::redirect_file_begin $::env(REPORTS_DIR)/final.rpt
puts "final timing at [join $final_corners {, }], wires extracted by the router with each corner's rules"
if {[dict size $region_views] == 0} {
  puts "The regions have no timing view here, so paths into and out of them are not timed."
}
puts "routed design before the ECO: $before, worst hold [format %.3f $before_hold] ns"
puts "ECO cells: $eco_cells new or resized"
puts "after the ECO: [failures]"
puts "router violations: $violations"
puts "antenna violations: $antennas"
puts [format "signal and clock wire: %.0f um" [expr {double($wire_length) / [$block getDbUnitsPerMicron]}]]
report_design_area
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
foreach corner $final_corners {
  report_checks -path_delay min_max -scenes $corner -group_path_count 1 -format end -digits 3
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end -digits 3
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end -digits 3
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3
report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 3
sta::redirect_file_end
