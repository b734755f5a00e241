# Top clock trees, then setup and hold repair at the slow and fast corners
source [file join [file dirname [info script]] settings.tcl]
set top_corners $repair_corners
source [file join [file dirname [info script]] libraries.tcl]
source [file join [file dirname [info script]] corners.tcl]

read_corners $repair_corners
read_db $::env(RESULTS_DIR)/place.odb
read_sdc $::env(SDC_FILE)
source $::env(SET_RC_TCL)
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

source [file join [file dirname [info script]] clock_procs.tcl]

# The trunk already drives the regions' pins. The top's other clk_core sinks are split into a
# north group, under a tap beside the trunk's first buffer, and groups by column and channel,
# each under a tap on the nearest spine of the trunk. The tree builder then builds below these
# taps, below clk_reg and below the clock gates only.
set port_net [[$block findBTerm clk_core] getNet]
set trunk_first [$block findInst clk_trunk_pin]
set north_y [expr {[[[$block findInst u_ram_outer0.u_sram] getBBox] yMax] + round($north_group_margin * $dbu)}]
set column_x {}
foreach r {0 1 2 3} {
  set box [[[$block findInst u_region$r] findITerm clk_core] getBBox]
  lappend column_x [expr {([$box xMin] + [$box xMax]) / 2}]
}
set spines {corridor1 corridor2 strip}
foreach spine $spines {
  set spine_y($spine) [lindex [[$block findInst clk_trunk_${spine}_west] getLocation] 1]
}
set groups [dict create]
foreach iterm [$port_net getITerms] {
  if {[string match clk_trunk_* [[$iterm getInst] getName]]} {
    continue
  }
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$y >= $north_y} {
    dict lappend groups north $iterm
    continue
  }
  set column 0
  foreach c {1 2 3} {
    if {abs($x - [lindex $column_x $c]) < abs($x - [lindex $column_x $column])} {
      set column $c
    }
  }
  set near corridor1
  foreach spine $spines {
    if {abs($y - $spine_y($spine)) < abs($y - $spine_y($near))} {
      set near $spine
    }
  }
  # An SRAM's write port takes its data from a region, so it is clocked just ahead of the
  # regions' registers, apart from its column's group.
  if {[[[$iterm getInst] getMaster] isBlock] && [[$iterm getMTerm] getName] eq "clk0"} {
    dict lappend groups ${near}_write_$column $iterm
  } else {
    dict lappend groups ${near}_$column $iterm
  }
}

# Each group's root buffer hangs on the group's tap, which the trunk built, and drives the
# group's tree. Delay cells go in between the two, so that the trunk's load, and with it the
# regions' arrival, stays the same from run to run.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "cts: [$net getName] has no driver"
}
set group_nets [dict create]
set group_roots [dict create]
set port_cells {}
foreach iterm [$port_net getITerms] {
  if {[string match clk_trunk_* [[$iterm getInst] getName]]} {
    lappend port_cells [[$iterm getInst] getName]
  }
}
unset_dont_touch $port_cells
dict for {group iterms} $groups {
  set tap [$block findInst clk_trunk_group_$group]
  if {$tap eq "NULL"} {
    error "cts: the trunk has no tap for group $group"
  }
  lassign [$tap getLocation] x y
  set tap_place($group) [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu + 5}]]
  insert_buffer -buffer_cell $clock_group_root -load_pins [lmap iterm $iterms {pin_name $iterm}] \
    -location $tap_place($group) -buffer_name clk_root_$group -net_name clk_group_$group
  set net [[lindex $iterms 0] getNet]
  set root [net_driver $net]
  set input [$root findITerm A]
  $input disconnect
  set tap_net [[$tap findITerm [expr {[$tap findITerm Y] ne "NULL" ? "Y" : "X"}]] getNet]
  unset_dont_touch [$tap_net getName]
  $input connect $tap_net
  dict set group_roots $group $root
  dict set group_nets $group $net
  puts "cts: group $group of [llength $iterms] sinks under [$tap getName]"
}
set_dont_touch $port_cells

# taps that no sink needs
foreach inst [$block getInsts] {
  if {[string match clk_trunk_group_* [$inst getName]] && ![dict exists $group_nets [string range [$inst getName] 16 end]]} {
    set output [$inst findITerm [expr {[$inst findITerm Y] ne "NULL" ? "Y" : "X"}]]
    set net [$output getNet]
    if {[llength [$net getITerms]] > 1} {
      error "cts: [$inst getName] drives loads of no group"
    }
    puts "cts: [$inst getName] serves no group and is removed"
    unset_dont_touch [list [$inst getName] [$net getName]]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
}
set gated_nets {}
foreach inst [$block getInsts] {
  if {[regexp {__s?dlclkp_[0-9]+$} [[$inst getMaster] getName]]} {
    lappend gated_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
set tree_nets [concat [lmap net [dict values $group_nets] {$net getName}] [[[$block findBTerm clk_reg] getNet] getName]]

# The trees behind the clock gates come first, so that the trees above them count their delay.
set clock_tree_options {}
if {[info exists ::env(PNR_HOOKS)]} {
    source $::env(PNR_HOOKS)/clock_tree.tcl
}
clock_tree_synthesis {*}$clock_tree_options -buf_list $clock_buffers -clk_nets $gated_nets
clock_tree_synthesis {*}$clock_tree_options -buf_list $clock_buffers -clk_nets $tree_nets
set_propagated_clock [all_clocks]

# The port budgets count from the mean clock arrival, which exists only now.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# The regions' registers are clocked at their pin's arrival plus the insertion that their view
# gives. Delay cells go in at each group's tap until its registers are clocked with the regions'
# at the slow corner.
proc region_register_mean {} {
  set times {}
  foreach r {0 1 2 3} {
    set pin [get_pins u_region$r/clk_core]
    set slew [get_property $pin slew_max_rise]
    lappend times [expr {[get_property $pin arrival_max_rise]
      + [view_insertion [dict get $::region_views slow] clk_core $slew]}]
  }
  mean $times
}

# register and block clock pins below a net, through the tree's buffers and the clock gates
proc net_registers {net} {
  set registers {}
  set nets [list $net]
  set visited [dict create]
  while {$nets ne {}} {
    set nets [lassign $nets net]
    if {[dict exists $visited $net]} {
      continue
    }
    dict set visited $net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      set pin [[$iterm getMTerm] getName]
      if {([$master findMTerm Q] ne "NULL" && $pin eq "CLK") || [$master isBlock]} {
        lappend registers $iterm
      } elseif {[regexp {__(clkbuf|buf|clkinv|inv|clkdlybuf4s[0-9]+)_[0-9]+$} [$master getName]]
          || ([regexp {__s?dlclkp_[0-9]+$} [$master getName]] && $pin eq "CLK")} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      } else {
        error "cts: [$net getName] reaches [pin_name $iterm], which is no clock pin"
      }
    }
  }
  return $registers
}

# tree of each group before its delay cells
proc tree_shape {net} {
  set depths {}
  set cells 0
  set gates 0
  set front [list [list $net 1]]
  set visited [dict create]
  while {$front ne {}} {
    set front [lassign $front item]
    lassign $item net depth
    if {[dict exists $visited $net]} {
      continue
    }
    dict set visited $net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {([$master findMTerm Q] ne "NULL" && [[$iterm getMTerm] getName] eq "CLK") || [$master isBlock]} {
        lappend depths $depth
        continue
      }
      incr cells
      if {[regexp {__s?dlclkp_[0-9]+$} [$master getName]]} {
        incr gates
      }
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend front [list [$output getNet] [expr {$depth + 1}]]
        }
      }
    }
  }
  set depths [lsort -integer $depths]
  list [lindex $depths 0] [lindex $depths end] $cells $gates
}

proc group_arrival {net} {
  mean [lmap iterm [net_registers $net] {arrival $iterm}]
}

estimate_parasitics -placement
set region_mean [region_register_mean]
puts [format "cts: regions' registers at %.3f ns" $region_mean]

# tolerance of the groups' means
source [file join [file dirname [info script]] .. .. scripts clock_limits.tcl]
set group_tolerance [expr {[dict get $clock_limits skew] * $group_tolerance_share}]

# A bad target for the stage's own test, as GROUP SHIFT (ns)
set target_shift [dict create]
if {[info exists ::env(CLOCK_GROUP_SHIFT)]} {
  set target_shift [dict create {*}$::env(CLOCK_GROUP_SHIFT)]
}

# Delay cells go in at the tap one at a time, each tried in every size of delay_candidates.
# The size that lands the group within a quarter of group_tolerance is kept, or else the
# largest that stops short of the target. When every size passes it, the last two cells are
# tried in every pair of sizes, which reaches steps of a few ps.
set group_landing [expr {$group_tolerance / 4}]
proc try_sizes {inst net target} {
  set best ""
  set best_lag 0
  set under ""
  set under_lag 0
  foreach master $::delay_candidates {
    $inst swapMaster [[ord::get_db] findMaster $master]
    set lag [expr {$target - [group_arrival $net]}]
    if {$best eq "" || abs($lag) < abs($best_lag)} {
      set best $master
      set best_lag $lag
    }
    if {$lag > $::group_landing && ($under eq "" || $lag < $under_lag)} {
      set under $master
      set under_lag $lag
    }
  }
  list $best $best_lag $under $under_lag
}

# The last two delay cells of a group are tried in every pair of sizes, and the pair nearest
# the target is kept.
proc trim_group {group} {
  set net [dict get $::group_nets $group]
  set target [dict get $::group_targets $group]
  set cells [lrange [dict get $::group_chains $group] end-1 end]
  set first [lindex $cells 0]
  set last [lindex $cells end]
  set best [list [[$first getMaster] getName] [[$last getMaster] getName]]
  set best_lag [expr {$target - [group_arrival $net]}]
  foreach master $::delay_candidates {
    $first swapMaster [[ord::get_db] findMaster $master]
    foreach other [expr {[llength $cells] > 1 ? $::delay_candidates : [list $master]}] {
      $last swapMaster [[ord::get_db] findMaster $other]
      set lag [expr {$target - [group_arrival $net]}]
      if {abs($lag) < abs($best_lag)} {
        set best [list $master $other]
        set best_lag $lag
      }
    }
  }
  $first swapMaster [[ord::get_db] findMaster [lindex $best 0]]
  $last swapMaster [[ord::get_db] findMaster [lindex $best 1]]
}

# A delay cell that only takes the group further from its target comes out again.
proc remove_delay {inst root} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm X] getNet]
  set pin [$root findITerm A]
  $pin disconnect
  $pin connect $input
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

set group_targets [dict create]
set group_chains [dict create]
dict for {group net} $group_nets {
  set target [expr {[string match *_write_* $group] ? $region_mean - $write_port_lead : $region_mean + $region_lead}]
  if {[dict exists $target_shift $group]} {
    set target [expr {$target + [dict get $target_shift $group]}]
  }
  dict set group_targets $group $target
  set root [dict get $group_roots $group]
  lassign [tree_shape $net] low high cells gates
  set lag [expr {$target - [group_arrival $net]}]
  puts [format "cts: group %s, %d sinks at %.3f ns before delay cells, %d to %d stages, %d cells, %d clock gates" \
    $group [llength [net_registers $net]] [expr {$target - $lag}] $low $high $cells $gates]
  set chain {}
  while {$lag > $group_landing && [llength $chain] < 12} {
    set cell [lindex $delay_candidates 0]
    foreach {least candidate} $top_delay_steps {
      if {$lag > $least} {
        set cell $candidate
        break
      }
    }
    insert_buffer -buffer_cell $cell -load_pins [list [$root getName]/A] -location $tap_place($group) \
      -buffer_name clk_delay_$group -net_name clk_delay_${group}_net
    set inst [net_driver [[$root findITerm A] getNet]]
    lappend chain $inst
    dict set group_chains $group $chain
    estimate_parasitics -placement
    lassign [try_sizes $inst $net $target] best best_lag under under_lag
    if {abs($best_lag) > $group_landing && $under ne ""} {
      $inst swapMaster [[ord::get_db] findMaster $under]
      set lag $under_lag
      continue
    }
    $inst swapMaster [[ord::get_db] findMaster $best]
    if {abs($best_lag) > $group_landing} {
      trim_group $group
    }
    if {abs($target - [group_arrival $net]) >= $lag} {
      remove_delay $inst $root
      set chain [lrange $chain 0 end-1]
      dict set group_chains $group $chain
      estimate_parasitics -placement
      if {$chain ne {}} {
        trim_group $group
      }
    }
    break
  }
  dict set group_chains $group $chain
  set lag [expr {$target - [group_arrival $net]}]
  puts [format "cts: group %s, %d delay cells (%s), at %.3f ns, %+.3f ns from its target %.3f ns" $group \
    [llength $chain] [join [lmap inst $chain {regsub {^sky130_fd_sc_hd__} [[$inst getMaster] getName] {}}] {, }] \
    [expr {$target - $lag}] [expr {-$lag}] $target]
}
foreach inst [$block getInsts] {
  if {[string match clk_trunk_* [$inst getName]]} {
    set pin [get_pins [$inst getName]/[expr {[$inst findITerm X] eq "NULL" ? "Y" : "X"}]]
    puts [format "cts: %-20s %s at %.3f ns, slew %.3f ns" [$inst getName] [[$inst getMaster] getName] \
      [get_property $pin arrival_max_rise] [get_property $pin slew_max_rise]]
  }
}

# In scan shift both clocks come from the tester in phase, and the paths between their domains
# are timed. The clk_reg tree is far shorter than clk_core's, so delay cells go in at its root
# until its registers are clocked with the core's at the slow corner.
proc mean_latency {clock_port} {
  set total 0.0
  set flops [scan_clock_flops $clock_port]
  foreach flop $flops {
    set total [expr {$total + [get_property [get_pins [$flop getName]/CLK] arrival_max_rise]}]
  }
  expr {$total / [llength $flops]}
}
set reg_bterm [$block findBTerm clk_reg]
set reg_pin [[lindex [$reg_bterm getBPins] 0] getBBox]
set dbu [$block getDbUnitsPerMicron]
set location [list [expr {double([$reg_pin xMin]) / $dbu - 20}] [expr {double([$reg_pin yMin]) / $dbu}]]
set delay_cells {}
estimate_parasitics -placement
while {[llength $delay_cells] < 20} {
  set lag [expr {[mean_latency clk_core] + $reg_clock_bias - [mean_latency clk_reg]}]
  set cell ""
  foreach {least candidate} $top_delay_steps {
    if {$lag > $least} {
      set cell $candidate
      break
    }
  }
  if {$cell eq ""} {
    break
  }
  lappend delay_cells [insert_buffer -buffer_cell $cell -net [[$reg_bterm getNet] getName] \
    -location $location -buffer_name clk_reg_delay -net_name clk_reg_delay_net]
  estimate_parasitics -placement
}
puts "cts: [llength $delay_cells] delay cells at the clk_reg root leave it [format %.3f $lag] ns early"

# timing repair
repair_design -slew_margin $slew_margin
set setup_repair_options {}
if {[info exists ::env(PNR_HOOKS)]} {
  source $::env(PNR_HOOKS)/setup_repair.tcl
}
repair_timing -setup -setup_margin $setup_margin {*}$setup_repair_options
repair_timing -hold -hold_margin $hold_margin
detailed_placement

# Repair and legal placement move the groups by up to 20 ps, so they are trimmed once more.
estimate_parasitics -placement
dict for {group net} $group_nets {
  set offset [expr {[group_arrival $net] - [dict get $group_targets $group]}]
  if {abs($offset) > $group_landing && [dict get $group_chains $group] ne {}} {
    trim_group $group
    puts [format "cts: group %s trimmed from %+.3f to %+.3f ns" $group $offset \
      [expr {[group_arrival $net] - [dict get $group_targets $group]}]]
  }
}
detailed_placement
check_placement -verbose
global_connect

# reports
estimate_parasitics -placement
sta::redirect_file_begin $::env(REPORTS_DIR)/cts.rpt
puts "timing after the clock tree at [join $repair_corners { and }], wires estimated from placement"
if {[dict size $region_views] == 0} {
  puts "The regions have no timing view here, so paths into and out of them are not timed."
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
foreach corner $repair_corners {
  report_checks -path_delay min_max -scenes $corner -group_path_count 1 -format end -digits 3
}
report_clock_latency -digits 3
report_clock_latency -include_internal_latency -digits 3
report_clock_skew -digits 3
report_clock_skew -hold -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end -digits 3
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end -digits 3
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3
report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 3
sta::redirect_file_end

# Every group must sit within group_tolerance of its target after repair, or the stage fails.
set late {}
dict for {group net} $group_nets {
  set offset [expr {[group_arrival $net] - [dict get $group_targets $group]}]
  if {abs($offset) > $group_tolerance} {
    lappend late [format "%s %+.3f ns" $group $offset]
  }
}
if {$late ne {}} {
  error "cts: groups off their targets by more than [format %.3f $group_tolerance] ns: [join $late {, }]"
}

write_db $::env(RESULTS_DIR)/cts.odb
write_def $::env(RESULTS_DIR)/cts.def
