# Top placement: scan flip-flops, stations and top logic guided to their places, global
# placement, scan chains, detailed placement, placed timing at the slow corner
source [file join [file dirname [info script]] libraries.tcl]
source [file join [file dirname [info script]] settings.tcl]
read_db $::env(RESULTS_DIR)/floorplan.odb
read_sdc $::env(SDC_FILE)
source $::env(SET_RC_TCL)
set_dont_use $dont_use

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_h [expr {round(2.72 * $dbu)}]
set row_base [$core yMin]
set halo [expr {round(10 * $dbu)}]

# scan flip-flops
set swapped [scan_swap_flops $scan_enable]
puts "place: $swapped scan flip-flops"

# Guides keep to whole rows, since the rows stop a halo short of every macro.
proc row_above {y} {
  upvar row_h row_h row_base row_base
  expr {$row_base + int(ceil(double($y - $row_base) / $row_h)) * $row_h}
}

proc row_below {y} {
  upvar row_h row_h row_base row_base
  expr {$row_base + int(floor(double($y - $row_base) / $row_h)) * $row_h}
}

proc leaf_insts {module} {
  set insts [$module getInsts]
  foreach child [$module getChildren] {
    lappend insts {*}[leaf_insts [$child getMaster]]
  }
  return $insts
}

# Cells of each instance of the modules named, as {label cells} by instance, where the label is
# the module's name if the netlist keeps it and the instance's name otherwise. A kept module may
# carry a suffix for its variant (top_read_station$1, top_read_station__5a3f) or, once linked,
# its instance's name (top_read_station_u_read_station_inner0). A flat netlist gives each
# cell's path its instance first, as in u_read_station_inner0.data_out_reg[3], but names only
# its registers so.
proc unit_cells {modules instance_pattern} {
  set block [ord::get_db_block]
  set units [dict create]
  foreach modinst [$block getModInsts] {
    set module [$modinst getMaster]
    set module_name [$module getName]
    foreach name $modules {
      if {$module_name eq $name || $module_name eq "${name}_[$modinst getName]"
          || [string match "${name}\$*" $module_name] || [string match "${name}__*" $module_name]} {
        dict set units [$modinst getHierarchicalName] [list $name [leaf_insts $module]]
      }
    }
  }
  if {[dict size $units] > 0} {
    return $units
  }
  set cells [dict create]
  foreach inst [$block getInsts] {
    set path [lindex [split [$inst getName] ./] 0]
    if {$path ne [$inst getName] && [regexp "^($instance_pattern)\$" $path]} {
      dict lappend cells $path $inst
    }
  }
  dict for {path insts} $cells {
    dict set units $path [list $path $insts]
  }
  return $units
}

# Gates of a unit, found through its nets, since a flat netlist names only its registers: every
# gate within the given levels of logic from the unit's registers. Registers, clock gates and
# nets of over 32 pins (resets, enables) stop the search.
proc unit_gates {registers levels} {
  set found [dict create]
  set front $registers
  for {set level 0} {$level < $levels} {incr level} {
    set next {}
    foreach inst $front {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 32} {
          continue
        }
        foreach other [$net getITerms] {
          set cell [$other getInst]
          set master [$cell getMaster]
          if {[dict exists $found $cell] || [$master isBlock] || [$master getType] ne "CORE"
              || [$master findMTerm CLK] ne "NULL"} {
            continue
          }
          dict set found $cell 1
          lappend next $cell
        }
      }
    }
    set front $next
  }
  return [dict keys $found]
}

# Gates of a station's own input cones, walked back from its registers. A gate joins once every
# load of its output is a register of the station or a gate already taken, so no gate goes to a
# neighbouring station's guide or is taken from the readout.
proc station_gates {registers} {
  set member [dict create]
  foreach inst $registers {
    dict set member $inst 1
  }
  set taken {}
  set front $registers
  while {[llength $front] > 0} {
    set next {}
    foreach inst $front {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
          continue
        }
        foreach driver [$net getITerms] {
          if {![$driver isOutputSignal]} {
            continue
          }
          set gate [$driver getInst]
          set master [$gate getMaster]
          if {[dict exists $member $gate] || [$master isBlock] || [$master getType] ne "CORE"
              || [$master findMTerm CLK] ne "NULL" || [string match *conb* [$master getName]]} {
            continue
          }
          set private 1
          foreach load [$net getITerms] {
            if {[$load isInputSignal] && ![dict exists $member [$load getInst]]} {
              set private 0
              break
            }
          }
          if {$private && [llength [$net getBTerms]] == 0} {
            dict set member $gate 1
            lappend taken $gate
            lappend next $gate
          }
        }
      }
    }
    set front $next
  }
  return $taken
}

proc cell_area {insts} {
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  return $area
}

# Pins of blocks on the nets of a unit's cells whose names match a pattern.
proc macro_pins {insts pin_pattern} {
  set found {}
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach other [$net getITerms] {
        if {[[[$other getInst] getMaster] isBlock] \
          && [string match $pin_pattern [[$other getMTerm] getName]]} {
          lappend found $other
        }
      }
    }
  }
  return [lsort -unique $found]
}

proc pins_box {iterms} {
  set x1 [set y1 2147483647]
  set x2 [set y2 -2147483648]
  foreach iterm $iterms {
    set box [$iterm getBBox]
    set x1 [expr {min($x1, [$box xMin])}]
    set y1 [expr {min($y1, [$box yMin])}]
    set x2 [expr {max($x2, [$box xMax])}]
    set y2 [expr {max($y2, [$box yMax])}]
  }
  list $x1 $y1 $x2 $y2
}

proc add_guide {name insts x1 y1 x2 y2} {
  set block [ord::get_db_block]
  set guide [odb::dbRegion_create $block guide_$name]
  $guide setRegionType INCLUSIVE
  odb::dbBox_create $guide $x1 $y1 $x2 $y2
  set group [odb::dbGroup_create $guide guide_$name]
  foreach inst $insts {
    $group addInst $inst
  }
  return [list $group $guide]
}

# landmarks of the floorplan
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^u_region([0-3])$} $name -> r]} {
    set region_box($r) [$inst getBBox]
  } elseif {[regexp {^u_ram_(inner|outer)([0-3])[./]u_sram$} $name -> layer r]} {
    set sram_box($layer,$r) [$inst getBBox]
  }
}
set corridor_y1 [row_above [expr {[$region_box(0) yMax] + $halo}]]
set corridor_y2 [row_below [expr {[$sram_box(inner,0) yMin] - $halo}]]
set centre_x1 [$sram_box(inner,1) xMax]
set centre_x2 [$sram_box(inner,2) xMin]
set centre_x [expr {($centre_x1 + $centre_x2) / 2}]

# Station guides are sized for 40% use, so that repair can still grow the cells in them.
# Control stations sit in corridor 1 under their region's ctrl_in pins, and read stations in
# the rows along their SRAM's dout1 pins. Stub stations stand in the foot of the centre gap,
# just above corridor 1, each on its region's side and over its stub_out pins. In corridor 1
# their wires fanned out sideways through rows full of cells and overflowed there.
set guide_util 0.4
# Read stations get a deeper band, at 30%. Their rows also carry the hold and repair buffers of
# the SRAM pins beside them, and at 40% the band over u_ram_outer2 overflowed by a track
# (runs top_route_20 and top_route_22).
set read_guide_util 0.3
set guides {}
set station_taken [dict create]
set stub_top 0
foreach kind {ctrl stub read} {
  set guided($kind) 0
}
dict for {name unit} [unit_cells {top_ctrl_station top_stub_station top_read_station} \
    {u_ctrl_station.*|u_stub_station.*|u_read_station.*}] {
  lassign $unit label insts
  regexp {(ctrl|stub|read)_station} $label -> kind
  # Read stations take the gates of their own cones too. Left free, the decode and select gates
  # of the inner stations settled up to 600 um away in run top_16_3, and global routing
  # buffered their nets.
  if {$kind eq "read"} {
    set gates [station_gates $insts]
    lappend insts {*}$gates
    foreach gate $gates {
      dict set station_taken $gate 1
    }
  }
  set area [expr {[cell_area $insts] / [expr {$kind eq "read" ? $read_guide_util : $guide_util}]}]
  switch $kind {
    ctrl {
      set pins [macro_pins $insts {ctrl_in*}]
      lassign [pins_box $pins] x1 y1 x2 y2
      set y_low $corridor_y1
      set y_high $corridor_y2
      set width [expr {max($area / ($y_high - $y_low), $x2 - $x1)}]
      set x_low [expr {round(($x1 + $x2 - $width) / 2)}]
      set x_high [expr {round(($x1 + $x2 + $width) / 2)}]
    }
    stub {
      set pins [macro_pins $insts {stub_out*}]
      lassign [pins_box $pins] x1 y1 x2 y2
      if {$x1 + $x2 < 2 * $centre_x} {
        set x_low [expr {$centre_x1 + $halo}]
        set x_high $centre_x
      } else {
        set x_low $centre_x
        set x_high [expr {$centre_x2 - $halo}]
      }
      set y_low [row_above [$sram_box(inner,1) yMin]]
      set y_high [row_above [expr {$y_low + $area / ($x_high - $x_low)}]]
      set stub_top [expr {max($stub_top, $y_high)}]
    }
    read {
      set pins [macro_pins $insts {dout1*}]
      lassign [pins_box $pins] x1 y1 x2 y2
      set rows [expr {int(ceil($area / ($x2 - $x1) / $row_h))}]
      set x_low $x1
      set x_high $x2
      set y_low [row_above [expr {[[[[lindex $pins 0] getInst] getBBox] yMax] + $halo}]]
      set y_high [expr {$y_low + $rows * $row_h}]
    }
  }
  if {[llength $pins] == 0} {
    error "place: station $name ($kind) reaches no macro pin"
  }
  set objects [add_guide $name $insts $x_low $y_low $x_high $y_high]
  incr guided($kind)
  lappend guides [list $name $kind $insts $objects $x_low $y_low $x_high $y_high \
    [lsort -unique [lmap pin $pins {[$pin getInst] getName}]]]
}
puts "place: guided $guided(ctrl) control, $guided(stub) stub and $guided(read) read stations"
if {$guided(ctrl) != 4 || $guided(stub) != 2 || $guided(read) != 8} {
  error "place: expected 4 control, 2 stub and 8 read stations"
}

# The centre gap's blockage now starts above the stub stations.
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$blockage isSoft] && [$box xMin] <= $centre_x && [$box xMax] >= $centre_x && [$box yMin] < $stub_top} {
    set trimmed [odb::dbBlockage_create $block [$box xMin] $stub_top [$box xMax] [$box yMax]]
    $trimmed setSoft
    odb::dbBlockage_destroy $blockage
  }
}

# The concentrator, L1 readout, register file and crossing logic share one guide at north
# centre, under the north pins, with the gates that their registers reach.
set logic_units [unit_cells {top_concentrator top_l1_readout top_reg_file top_ctrl} \
  {u_concentrator|u_l1_readout|u_reg_file|u_ctrl}]
set logic_insts {}
dict for {name unit} $logic_units {
  lappend logic_insts {*}[lindex $unit 1]
}
if {[llength $logic_insts] == 0} {
  error "place: the netlist shows none of the top logic"
}
set logic_gates [lmap gate [unit_gates $logic_insts $logic_levels] {
  if {[dict exists $station_taken $gate]} continue
  set gate
}]
puts "place: top logic of [llength $logic_insts] registers and [llength $logic_gates] gates"
lappend logic_insts {*}$logic_gates

# The guide holds the logic and its spare clusters at logic_util.
source $flow_dir/../common/spares.tcl
source [file join [file dirname [info script]] spare_plan.tcl]
set logic_area [cell_area $logic_insts]
set cluster_area [logic_spare_area]
set logic_width [expr {round($logic_width_um * $dbu)}]
set y_high [row_below [expr {[$core yMax] - $halo}]]
set x_low [expr {$centre_x - $logic_width / 2}]
set x_high [expr {$centre_x + $logic_width / 2}]
set rows [expr {max(int(ceil($logic_area / $logic_util / $logic_width / $row_h)), 20)}]
while {1} {
  set logic_rows $rows
  set y_low [expr {$y_high - $logic_rows * $row_h}]
  set spare_points [logic_spare_points $x_low $y_low $x_high $y_high]
  set rows [expr {int(ceil(($logic_area + [llength $spare_points] / 2 * $cluster_area) / $logic_util / $logic_width / $row_h))}]
  if {$rows <= $logic_rows} {
    break
  }
}
set objects [add_guide top_logic $logic_insts $x_low $y_low $x_high $y_high]
lappend guides [list top_logic logic $logic_insts $objects $x_low $y_low $x_high $y_high \
  [dict keys $logic_units]]

# The spare reach check finds the guide and its cells by these properties.
foreach inst $logic_insts {
  odb::dbBoolProperty_create $inst top_logic 1
}
odb::dbStringProperty_create $block top_logic_guide [list $x_low $y_low $x_high $y_high]

source [file join [file dirname [info script]] clock_trunk.tcl]

set gap_blockages [lmap blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    continue
  }
  set blockage
}]

# spare clusters of the top logic, numbered after the stations' clusters
set spare_index [expr {[llength $guides] - 1}]
set logic_spares 0
foreach {x y} $spare_points {
  incr logic_spares [llength [logic_spare_cluster $spare_index $x $y \
    [port_net $scan_core_clock] [port_net $scan_enable]]]
  incr spare_index
}
set clusters [expr {[llength $spare_points] / 2}]
puts "place: guide of the top logic [format %.1f [expr {($y_high - $y_low) / double($dbu)}]] um high,\
  $clusters clusters of $logic_spares spare cells,\
  [format %.1f%% [expr {100.0 * ($logic_area + $clusters * $cluster_area) / ($x_high - $x_low) / ($y_high - $y_low)}]] of it in cells"
source [file join [file dirname [info script]] repeaters.tcl]

# placement
global_placement -density $::env(PLACE_DENSITY)
release_repeaters

# spare cells at the middle of each station's guide
set station_points {}
foreach guide $guides {
  lassign $guide name kind insts objects x1 y1 x2 y2
  if {$kind ne "logic"} {
    lappend station_points [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]
  }
}
puts "place: [add_spare_clusters $station_points $scan_core_clock $scan_enable] spare cells at the stations"

# Scan chains by location. The clk_reg flip-flops form a chain of their own, and the clk_core
# ones are split by x into the others, west to east. Every chain starts and ends near the
# north pins.
set clock_flops [dict create]
set all_flops [scan_flops]
foreach clock [list $scan_core_clock $scan_reg_clock] {
  dict set clock_flops $clock [scan_clock_flops $clock]
}
set domain_flops [concat {*}[dict values $clock_flops]]
if {[llength [lsort -unique $domain_flops]] != [llength $domain_flops]
    || [llength $domain_flops] != [llength $all_flops]} {
  error "place: of [llength $all_flops] scan flip-flops, [llength $domain_flops] lie in $scan_core_clock and $scan_reg_clock"
}
set sync_pairs [scan_sync_pairs $scan_sync_first]
puts "place: [dict size $sync_pairs] synchronisers, each kept in order in its chain"
if {[dict size $sync_pairs] != $scan_sync_count} {
  error "place: expected $scan_sync_count synchronisers"
}
set band [expr {round($scan_band_height * $dbu)}]
set chain_plan {}
foreach group [scan_groups [dict get $clock_flops $scan_core_clock] [expr {[llength $scan_chains] - 1}]] \
    bit [lrange $scan_chains 0 end-1] {
  lappend chain_plan [list $bit $scan_core_clock $group]
}
lappend chain_plan [list [lindex $scan_chains end] $scan_reg_clock [dict get $clock_flops $scan_reg_clock]]
set chain_report {}
foreach entry $chain_plan {
  lassign $entry bit clock group
  set chain [scan_keep_pairs [scan_order $group $band] $sync_pairs]
  scan_connect $chain scan_in\[$bit\] scan_out\[$bit\] $scan_buffer
  lappend chain_report [list $bit $clock [llength $chain] [scan_span $chain] \
    [[lindex $chain 0] getName] [[lindex $chain end] getName]]
}
puts "place: scan chains [join [lmap entry $chain_report {lindex $entry 2}] {, }]"

# The guides steer global placement only. Legal placement would keep every other cell out of
# them, port and repair buffers too, so they go before repair.
foreach guide $guides {
  lassign [lindex $guide 3] group region
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $region
}

estimate_parasitics -placement
buffer_ports

# buffer_ports passes over ports wired only to regions and SRAMs, the hit links and the
# regions' scan pins among them. Each gets a buffer of its own in the row beside its pin.
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL" || [llength [$net getITerms]] == 0} {
    continue
  }
  set cells 0
  foreach iterm [$net getITerms] {
    if {![[[$iterm getInst] getMaster] isBlock]} {
      incr cells
    }
  }
  if {$cells > 0} {
    continue
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {max([$core xMin], min([$core xMax] - 5 * $dbu, ([$box xMin] + [$box xMax]) / 2))}]
  set y [expr {max([$core yMin], min([$core yMax] - $row_h, ([$box yMin] + [$box yMax]) / 2))}]
  insert_buffer -buffer_cell sky130_fd_sc_hd__buf_2 -net [$net getName] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name port_buffer -net_name port_net
  incr port_buffers
}
puts "place: $port_buffers buffers on ports wired to blocks"

# The hit links reach the regions' registers with no minimum delay, and those are clocked within
# a few tens of ps of the top's mean at the fast corner. Their port buffers become delay gates,
# which take 0.2 ns of the links' 5 ns of setup and spare the hold padding that repair put on
# every bit.
set port_delays {}
foreach bterm [$block getBTerms] {
  if {![string match hit_* [$bterm getName]]} {
    continue
  }
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[string match input* [$inst getName]]} {
      $inst swapMaster [[ord::get_db] findMaster $hit_port_buffer]
      lappend port_delays [$inst getName]
    }
  }
}
set_dont_touch $port_delays
puts "place: [llength $port_delays] hit-link port buffers are $hit_port_buffer"

# trees of the scan controls and resets, which repair would only string buffers along
source [file join [file dirname [info script]] test_tree.tcl]

repair_design -slew_margin $slew_margin

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement

# Legal placement moves some drivers away from their loads, and a second repair mends most of that.
estimate_parasitics -placement
repair_design -slew_margin $slew_margin

# drive at the tap
source [file join [file dirname [info script]] tap_nets.tcl]
source [file join [file dirname [info script]] far_stage.tcl]
set report [open $::env(REPORTS_DIR)/place_taps.rpt w]

proc report_far_stage {report gate clone} {
  foreach iterm [$clone getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
    }
  }
  puts $report [format "far stage %s (%s) beside %s: %d loads moved, %.1f um2" [$clone getName] \
    [[$clone getMaster] getName] [$gate getName] [expr {[llength [$net getITerms]] - 1}] \
    [expr {double([[$clone getMaster] getWidth]) * [[$clone getMaster] getHeight] / $::dbu / $::dbu}]]
}

# The named gates get their second stage before sizing, so that both halves are sized and held.
foreach {name patterns} $far_stage_gates {
  set gate [gate_of_registers $patterns]
  set clone [add_far_stage $gate far_stage_$name]
  if {$clone eq "NULL"} {
    error "place: the $name gate [$gate getName] has no far loads to give a second stage"
  }
  report_far_stage $report $gate $clone
}
estimate_parasitics -placement

lassign [size_tap_drivers $tap_branch_load $tap_slew_target] tap_resized tap_moved tap_area tap_misses

# A driver still short at its largest size gets a second stage too, and both are sized again.
set far_index 0
foreach name $tap_misses {
  set gate [tap_driver [$block findNet $name]]
  set clone [add_far_stage $gate far_stage_[incr far_index]]
  if {$clone ne "NULL"} {
    report_far_stage $report $gate $clone
  }
}
if {$far_index > 0} {
  estimate_parasitics -placement
  lassign [size_tap_drivers $tap_branch_load $tap_slew_target 0] more_resized - more_area tap_misses
  incr tap_resized $more_resized
  set tap_area [expr {$tap_area + $more_area}]
}

# A second stage whose loads reach no tap register is no tap driver and would be sized down by
# later repair, as far_stage_1 was (and2b_4 to and2b_1, 0.671 ns with the branch when routed).
set_dont_touch [get_cells far_stage_*]

puts $report "tap drivers resized: $tap_resized, cell area added: [format %.1f [expr {$tap_area / $dbu / $dbu}]] um2"
puts $report "tap drivers moved to the middle of their loads: $tap_moved"
puts $report "cannot take [expr {$tap_branch_load * 1000}] fF within $tap_slew_target ns at their largest size: [llength $tap_misses]"
foreach name $tap_misses {
  puts $report "  $name"
}
close $report
puts "place: $tap_resized tap drivers resized, $tap_moved moved, $far_index second stages for short drivers, [llength $tap_misses] short of the branch at their largest size"

detailed_placement
check_placement -verbose
global_connect

# Chains as they stand after repair, and the regions' chains through the top
set report [open $::env(REPORTS_DIR)/place_scan.rpt w]
puts $report [format "%-12s %-9s %6s %9s  %s" chain clock flops "span (um)" "first and last flip-flop"]
set traced 0
foreach entry $chain_report {
  lassign $entry bit clock length span first last
  set length_now [scan_trace scan_in\[$bit\] scan_out\[$bit\]]
  if {$length_now != $length} {
    error "place: chain $bit holds $length_now flip-flops after repair, $length before"
  }
  incr traced $length_now
  puts $report [format "%-12s %-9s %6d %9.0f  %s, %s" scan_in\[$bit\] $clock $length $span $first $last]
}
if {$traced != [llength [scan_flops]]} {
  error "place: the chains hold $traced of [llength [scan_flops]] flip-flops"
}
foreach r {0 1 2 3} {
  foreach bit {0 1 2 3} {
    set top_bit [expr {4 * $r + $bit}]
    scan_feedthrough scan_in\[$top_bit\] u_region$r scan_in\[$bit\]
    scan_feedthrough scan_out\[$top_bit\] u_region$r scan_out\[$bit\]
  }
}
puts $report "scan_in\[15:0\] and scan_out\[15:0\] reach the regions' chains through buffers alone"
set enable_loads [llength [[[$block findBTerm $scan_enable] getNet] getITerms]]
puts $report "$scan_enable drives $enable_loads pins at the port"
close $report
if {$enable_loads > 2} {
  error "place: $scan_enable drives $enable_loads pins without a buffer tree"
}

set report [open $::env(REPORTS_DIR)/place_guides.rpt w]
puts $report [format "%-24s %-5s %6s %7s  %-35s  %s" unit kind cells inside "guide (um)" "next to"]
foreach guide $guides {
  lassign $guide name kind insts objects x1 y1 x2 y2 macros
  set inside 0
  foreach inst $insts {
    if {[info exists ::tap_rebuilt] && [dict exists $::tap_rebuilt $inst]} {
      set inst [dict get $::tap_rebuilt $inst]
    }
    set box [$inst getBBox]
    if {[$box xMin] >= $x1 && [$box xMax] <= $x2 && [$box yMin] >= $y1 && [$box yMax] <= $y2} {
      incr inside
    }
  }
  puts $report [format "%-24s %-5s %6d %6.1f%%  %8.2f %8.2f %8.2f %8.2f  %s" $name $kind \
    [llength $insts] [expr {100.0 * $inside / [llength $insts]}] \
    [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}] \
    [expr {$x2 / double($dbu)}] [expr {$y2 / double($dbu)}] [join $macros {, }]]
}
close $report

# Cells that ended in the gaps between SRAM stacks: repair's buffers on the buses that climb
# there, and whatever legal placement pushed in.
set gap_cells {}
foreach blockage $gap_blockages {
  set box [$blockage getBBox]
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE"} {
      continue
    }
    lassign [$inst getLocation] x y
    if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
      incr count
    }
  }
  lappend gap_cells [format "%.0f-%.0f um: %d" [expr {[$box xMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] $count]
}

# placed timing
estimate_parasitics -placement
sta::redirect_file_begin $::env(REPORTS_DIR)/place_timing.rpt
puts "placed timing at [file rootname [file tail [lindex $::env(LIB_FILES) 0]]] with [file tail $::env(SDC_FILE)], wires estimated from placement"
if {[llength [get_lib_cells -quiet */region]] == 0} {
  puts "The regions have no timing view here, so paths into and out of them are not timed."
}
puts "cells in the gaps between SRAM stacks, west to east: [join $gap_cells {, }]"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end -digits 3
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3
sta::redirect_file_end

write_db $::env(RESULTS_DIR)/place.odb
write_def $::env(RESULTS_DIR)/place.def
