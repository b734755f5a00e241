# Top placement: stations and top logic guided to their places, global and detailed placement,
# placed timing at the slow corner
source [file join [file dirname [info script]] libraries.tcl]
read_db $::env(RESULTS_DIR)/floorplan.odb
read_sdc $::env(SDC_FILE)
source $::env(SET_RC_TCL)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_h [expr {round(2.72 * $dbu)}]
set row_base [$core yMin]
set halo [expr {round(10 * $dbu)}]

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
# Control stations sit in corridor 1 under their region's ctrl_in pins, stub stations in
# corridor 1 under the centre gap, on their region's side of it, and read stations in the
# rows along their SRAM's dout1 pins.
set guide_util 0.4
set guides {}
foreach kind {ctrl stub read} {
  set guided($kind) 0
}
dict for {name unit} [unit_cells {top_ctrl_station top_stub_station top_read_station} \
    {u_ctrl_station.*|u_stub_station.*|u_read_station.*}] {
  lassign $unit label insts
  regexp {(ctrl|stub|read)_station} $label -> kind
  set area [expr {[cell_area $insts] / $guide_util}]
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
      set y_low $corridor_y1
      set y_high $corridor_y2
      set width [expr {max($area / ($y_high - $y_low), $centre_x - $centre_x1)}]
      if {$x1 + $x2 < 2 * $centre_x} {
        set x_low [expr {round($centre_x - $width)}]
        set x_high $centre_x
      } else {
        set x_low $centre_x
        set x_high [expr {round($centre_x + $width)}]
      }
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

# The concentrator, L1 readout, register file and crossing logic share one guide at north
# centre, under the north pins and as wide as their stretch of the edge.
set logic_units [unit_cells {top_concentrator top_l1_readout top_reg_file top_ctrl} \
  {u_concentrator|u_l1_readout|u_reg_file|u_ctrl}]
set logic_insts {}
dict for {name unit} $logic_units {
  lappend logic_insts {*}[lindex $unit 1]
}
if {[llength $logic_insts] == 0} {
  error "place: the netlist shows none of the top logic"
}
set logic_width [expr {round(500 * $dbu)}]
set logic_rows [expr {max(int(ceil([cell_area $logic_insts] / $guide_util / $logic_width / $row_h)), 20)}]
set y_high [row_below [$core yMax]]
set y_low [expr {$y_high - $logic_rows * $row_h}]
set x_low [expr {$centre_x - $logic_width / 2}]
set x_high [expr {$centre_x + $logic_width / 2}]
set objects [add_guide top_logic $logic_insts $x_low $y_low $x_high $y_high]
lappend guides [list top_logic logic $logic_insts $objects $x_low $y_low $x_high $y_high \
  [dict keys $logic_units]]

# placement
global_placement -density $::env(PLACE_DENSITY)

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

repair_design

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement

# Legal placement moves some drivers away from their loads, and a second repair mends most of that.
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

set report [open $::env(REPORTS_DIR)/place_guides.rpt w]
puts $report [format "%-24s %-5s %6s %7s  %-35s  %s" unit kind cells inside "guide (um)" "next to"]
foreach guide $guides {
  lassign $guide name kind insts objects x1 y1 x2 y2 macros
  set inside 0
  foreach inst $insts {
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
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    continue
  }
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
