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
# The upper tree is planned (clock_plan.tcl). The builder builds the trees behind the clock
# gates first, and then the trees under the leaf drivers, which count the gated trees' delay.
source $flow_dir/clock_plan.tcl
set block [ord::get_db_block]
set port_net [[$block findBTerm clk_core] getNet]
lassign [clock_plan_nets] clock_leaves upper_nets
set gate_drivers [copy_clock_gates $clock_gate_cell $clock_gate_sinks $clock_gate_span]
detailed_placement
set gated_nets {}
foreach inst $gate_drivers {
  lappend gated_nets [[[$block findInst $inst] findITerm GCLK] getNet]
}
# The builder's own picks were weak roots and two-stage cells (a clkinv_1 into a bufinv_16 took
# 0.86 ns below one leaf driver), so these are barred while it builds.
set_dont_use $clock_tree_barred
set clock_tree_pass gated
set clock_tree_options {}
if {[info exists ::env(PNR_HOOKS)]} {
    source $::env(PNR_HOOKS)/clock_tree.tcl
}
clock_tree_synthesis {*}$clock_tree_options -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter -clk_nets [lmap net $gated_nets {$net getName}]
set leaf_sinks [hang_clock_sinks $clock_leaves $port_net]
set free_drivers [split_free_registers $clock_leaves $clock_free_driver]
set clock_tree_pass leaves
set clock_tree_options {}
if {[info exists ::env(PNR_HOOKS)]} {
    source $::env(PNR_HOOKS)/clock_tree.tcl
}
clock_tree_synthesis {*}$clock_tree_options \
  -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter \
  -clk_nets [lmap buffer $free_drivers {[[[$block findInst $buffer] findITerm X] getNet] getName}]
unset_dont_use $clock_tree_barred
set_propagated_clock [all_clocks]

# The port budgets count from the mean clock arrival, which exists only now.
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# trim
# A test can move the target (CLOCK_LEAF_TARGET), to see the stage stop on drivers it cannot trim.
if {[info exists ::env(CLOCK_LEAF_TARGET)]} {
  set clock_leaf_target $::env(CLOCK_LEAF_TARGET)
}
estimate_parasitics -placement
set clock_trim_cells {}
set trim_drivers {}
set side_drivers {}
foreach inst [concat $gate_drivers $free_drivers] {
  set driver [list $inst [expr {[lsearch -exact $gate_drivers $inst] >= 0 ? "CLK" : "A"}] \
    [expr {[lsearch -exact $gate_drivers $inst] >= 0 ? $clock_gate_sizes : $clock_free_sizes}]]
  if {[string match clk_side_* $clock_gate_leaf($inst)]} {
    lappend side_drivers {*}$driver
  } else {
    lappend trim_drivers {*}$driver
  }
}
# A trim on a leaf net moves the drivers trimmed before it on that net, so a second round
# follows.
trim_clock_drivers $trim_drivers $clock_leaf_target $clock_trim_steps 1
trim_clock_drivers $trim_drivers $clock_leaf_target $clock_trim_steps 1

# The nbr_* ports' budgets count from the region's mean register arrival, so the side leaves
# are trimmed to the mean of the others once these stand.
set others {}
dict for {leaf net} $clock_leaves {
  if {![string match clk_side_* $leaf]} {
    lappend others {*}[clock_registers $net]
  }
}
trim_clock_drivers $side_drivers [expr {[mean [arrivals $others]] - $clock_side_lead}] $clock_side_steps 1
set region_mean [mean [arrivals [clock_registers $port_net]]]
set misses {}
foreach {name pin sizes} $trim_drivers {
  set output [[$block findInst $name] findITerm [expr {$pin eq "CLK" ? "GCLK" : "X"}]]
  set offset [expr {[mean [arrivals [clock_registers [$output getNet]]]] - $clock_leaf_target}]
  if {abs($offset) > $clock_driver_tolerance} {
    lappend misses [format "%s %+.3f" $name $offset]
  }
}
foreach side {a b} {
  set times [arrivals [clock_registers [dict get $clock_leaves clk_side_$side]]]
  set spread [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
  set offset [expr {[mean $times] - $region_mean + $clock_side_lead}]
  puts [format "clock plan: side %s, %d registers, %+.3f ns from the region's mean %.3f ns, spread %.3f ns" \
    $side [llength $times] $offset $region_mean $spread]
  if {abs($offset) > $clock_side_offset || $spread > $clock_side_spread} {
    lappend misses [format "side %s %+.3f spread %.3f" $side $offset $spread]
  }
}
set upper_insts [concat [lmap {name cell parent place} $clock_plan {set name}] $clock_trim_cells]
create_ndr -name clock_upper -spacing $clock_upper_spacing
foreach net $upper_nets {
  assign_ndr -ndr clock_upper -net [$net getName]
}
foreach inst $upper_insts {
  foreach iterm [[$block findInst $inst] getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend upper_nets [$iterm getNet]
    }
  }
}
set upper_nets [lsort -unique $upper_nets]
unset_dont_touch [lmap net $upper_nets {$net getName}]
set_dont_touch $upper_insts
set_dont_touch [lmap net $upper_nets {$net getName}]
puts "clock plan: [llength $upper_insts] cells above the leaves, [llength $gate_drivers] gates and copies, [llength $free_drivers] register buffers, sinks by leaf: $leaf_sinks"

# plan against its targets
# The stage stops on a driver that missed its trim target or a side leaf off the region's mean.
# The insertion is printed beside, at the slow corner and on wires estimated from placement,
# with the clock port's driver of the SDC.
set times [arrivals [clock_registers $port_net]]
puts [format "clock plan: %d registers at the slow corner, %.3f to %.3f ns, mean %.3f ns" \
  [llength $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [mean $times]]
if {$misses ne {}} {
  error "clock plan: [llength $misses] drivers off their targets: [join $misses {, }]"
}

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
foreach inst $upper_insts {
  [$block findInst $inst] setPlacementStatus FIRM
}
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
