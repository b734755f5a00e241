# Region ECO on the routed database: one round of timing and electrical repair on extracted
# wires, only where the routed design still fails. A clean design is copied through.

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/route_settings.tcl
source $flow_dir/../top/tap_nets.tcl
source $flow_dir/spares.tcl
source $flow_dir/clock_plan.tcl

read_corners $repair_corners
read_db $results_dir/5_route.odb
# The wires are read before the constraints, because the port budgets count from the register
# nearest the mean clock arrival. Chosen without them, that register stood 49 ps late at the
# slow corner, so the ECO read setup at the nbr_*_in registers that much under sign-off.
foreach corner $repair_corners {
  read_spef -corner $corner $results_dir/5_route_$corner.spef
}
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
source $rc_script
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# Hold buffers that the earlier stages added, with padding for coupling and variation, on
# paths that now miss setup or come within setup_below of it. One is taken out where the hold
# slack at the path's end, less the buffer's own earliest delay, stays at hold_margin or above.
# Returns the nets whose pins changed.
proc trim_hold_padding {setup_below hold_margin} {
  set block [ord::get_db_block]
  set nets {}
  set removed {}
  foreach path_end [find_timing_paths -path_delay max -slack_max $setup_below -group_path_count 1000 -endpoint_path_count 1] {
    set end_pin [$path_end pin]
    set hold_slack [get_property $end_pin slack_min]
    foreach pin [[$path_end path] pins] {
      set name [get_full_name $pin]
      if {![regexp {^(hold[0-9]+)/X$} $name -> inst_name]} {
        continue
      }
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} {
        continue
      }
      set delay [expr {[get_property $pin arrival_min] - [get_property [get_pins $inst_name/A] arrival_min]}]
      if {$hold_slack - $delay < $hold_margin} {
        continue
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
          lappend nets [$net getName]
        }
      }
      lappend removed $inst_name
      break
    }
  }
  # remove_buffers with no names would take out every buffer
  if {$removed ne {}} {
    remove_buffers {*}$removed
  }
  puts "hold buffers taken out of paths near a setup miss: [llength $removed]"
  return $nets
}

# Every choice of cells from a list for each place, as lists.
proc cell_choices {places} {
  set result {{}}
  foreach choices $places {
    set next {}
    foreach partial $result {
      foreach choice $choices {
        lappend next [concat $partial [list $choice]]
      }
    }
    set result $next
  }
  return $result
}

# The hold and input buffers on each path that ends under hold_margin or under setup_floor
# are tried in every combination of hold_sizes, and the path keeps the combination that reaches
# the margin with the most setup slack, or else the most hold, while its setup stays at
# setup_floor (or where it stood). On the nbr_*_in ports one buffer more costs 0.15 to 0.2 ns
# of setup at the slow corner for 0.05 ns of hold at the fast one, and only another size of the
# buffers already there moves hold by the few ps that are missing. A path under the setup floor
# with hold to spare gives that back by the same sizes, where taking a whole buffer out would
# leave it short. Buffers that drive more than one pin are left as they are.
proc resize_hold_buffers {hold_margin setup_floor} {
  set block [ord::get_db_block]
  set resized 0

  # buffers of each path, read before any change, which frees the path ends
  set paths [dict create]
  foreach {side bound} [list min $hold_margin max $setup_floor] {
    foreach path_end [find_timing_paths -path_delay $side -slack_max $bound -group_path_count 1000 -endpoint_path_count 1] {
      set end_pin [$path_end pin]
      set end_name [get_full_name $end_pin]
      if {[dict exists $paths $end_name]} {
        continue
      }
      set names {}
      foreach pin [[$path_end path] pins] {
        if {![regexp {^((hold|input)[0-9]+)/X$} [get_full_name $pin] -> inst_name]} {
          continue
        }
        set inst [$block findInst $inst_name]
        set output [[$inst findITerm X] getNet]
        if {![$inst isDoNotTouch] && [llength [$output getITerms]] == 2 && [llength [$output getBTerms]] == 0} {
          lappend names $inst_name
        }
      }
      dict set paths $end_name [list $end_pin $names]
    }
  }

  dict for {end_name entry} $paths {
    lassign $entry end_pin names
    if {$names eq {} || [llength $names] > 3} {
      continue
    }

    set originals [lmap name $names {[[$block findInst $name] getMaster] getName}]
    set floor [expr {min($setup_floor, [get_property $end_pin slack_max])}]
    set best $originals
    set best_key [list 0 [get_property $end_pin slack_min]]
    foreach cells [cell_choices [lrepeat [llength $names] $::hold_sizes]] {
      foreach name $names cell $cells {
        replace_cell $name $cell
      }
      set hold [get_property $end_pin slack_min]
      set setup [get_property $end_pin slack_max]
      if {$setup < $floor} {
        continue
      }
      set key [expr {$hold >= $hold_margin ? [list 1 $setup] : [list 0 $hold]}]
      if {[lindex $key 0] > [lindex $best_key 0]
          || ([lindex $key 0] == [lindex $best_key 0] && [lindex $key 1] > [lindex $best_key 1])} {
        set best $cells
        set best_key $key
      }
    }
    foreach name $names cell $best original $originals {
      replace_cell $name $cell
      if {$cell ne $original} {
        incr resized
      }
    }
  }
  puts "hold and input buffers resized for hold: $resized"
  return $resized
}

proc failures {} {
  return [list \
    setup [expr {[worst_slack -max] < $::eco_setup_margin}] \
    hold [expr {[worst_slack -min] < $::eco_hold_margin}] \
    slew [sta::max_slew_violation_count] \
    capacitance [sta::max_capacitance_violation_count] \
    fanout [sta::max_fanout_violation_count]]
}

# Cells as they stand, so that only new and resized ones move and get new wires.
set block [ord::get_db_block]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# side leaves
# Routing moves the gated leaves later than the side leaves, whose registers take the nbr_*
# ports against the region's mean arrival, so the sides are set again on extracted wires.
lassign [clock_plan_nets] clock_leaves upper_nets
set side_cells [retrim_sides $clock_leaves $clock_side_steps $clock_free_sizes $clock_side_lead]
set side_changes [llength [lmap inst $side_cells {
  expr {[dict get $masters [$inst getName]] ne [[$inst getMaster] getName] ? 1 : [continue]}
}]]

set before [failures]
puts "routed design: $before, [expr {$side_changes}] side cells resized"

if {[tcl::mathop::+ {*}[dict values $before]] == 0 && $side_changes == 0} {
  foreach suffix {odb def v} {
    file copy -force $results_dir/5_route.$suffix $results_dir/final.$suffix
  }
  puts "no violations, routed design copied through"
} else {
  remove_fillers
  global_route -start_incremental
  set trimmed_nets [trim_hold_padding $eco_trim_setup $eco_trim_hold]
  repair_design
  # No cell is made smaller here: on extracted wires, 61 cells taken down a size brought two
  # register paths from +0.50 ns to -0.016 and +0.064 ns once their nets were routed again.
  repair_timing -setup -setup_margin $eco_setup_margin -skip_size_down
  resize_hold_buffers $eco_hold_margin $eco_hold_setup
  repair_hold $eco_hold_margin $eco_insert_setup
  resize_hold_buffers $eco_hold_margin $eco_hold_setup

  # Tap nets are sized on their extracted wires, repair's buffers on them too.
  lassign [size_region_taps $tap_branch_load 1.0 $tap_slew_target 1 {}] \
    tap_nets tap_resized tap_area tap_misses tap_stages tap_waiting
  write_tap_report $reports_dir/6_eco_taps.rpt 1.0 $tap_nets $tap_resized $tap_area $tap_misses $tap_stages $tap_waiting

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
  foreach inst $side_cells {
    $inst setPlacementStatus FIRM
  }
  puts "ECO cells: [llength $changed] new or resized"

  # Every net on a new or resized cell is routed afresh.
  set touched [dict create]
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach name $trimmed_nets {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      dict set touched $name $net
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental -congestion_report_file $reports_dir/6_eco_congestion.rpt
  repair_antennas $diode_cell -iterations 5 -ratio_margin $antenna_ratio_margin
  detailed_route -output_drc $reports_dir/6_eco_drc.rpt \
    -bottom_routing_layer $bottom_route_layer -top_routing_layer $top_route_layer -verbose 1
  filler_placement $fill_cells
  global_connect
  check_placement -verbose

  write_db $results_dir/final.odb
  write_def $results_dir/final.def
  write_verilog $results_dir/final.v

  extract_corners $repair_corners $results_dir/6_eco
  sta::redirect_file_begin $reports_dir/6_eco.rpt
  puts "before: $before"
  puts "after: [failures]"
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -digits 3
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end -digits 3
  report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end -digits 3
  sta::redirect_file_end
}
