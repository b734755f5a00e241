# Cells of one layout stage by class, from its database, as CSV rows. Taps, fill and decap
# cells and macros are left out.

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)

# Cells that layout adds are known by the prefix that each step gives their names.
set added_pattern {^(tree_|bus_repeater|load_slew|rebuffer|split|wire|max_cap|max_length|fanout|hold|input|output|port_buffer|clkbuf|clkload|clk_reg_delay|clk_trunk|clk_tap|clk_root|clk_delay|scan_out|scan_buffer|delay|antbuf|antload|ANTENNA)}

proc is_buffer_like {inst} {
  global added_pattern
  regexp $added_pattern [$inst getName]
}

proc input_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# The driver that a string of added buffers starts from: a port, a block's pin or a cell of
# the netlist, as a name.
proc root_driver {inst} {
  for {set step 0} {$step < 500} {incr step} {
    set iterm [input_iterm $inst]
    if {$iterm eq "" || [$iterm getNet] eq "NULL"} {
      return "none"
    }
    set net [$iterm getNet]
    foreach bterm [$net getBTerms] {
      return "port:[$bterm getName]"
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
        break
      }
    }
    if {$driver eq ""} {
      return "none"
    }
    set driver_inst [$driver getInst]
    if {[regexp {^tree_(.+)_[0-9]+$} [$driver_inst getName] -> tree]} {
      return "tree:$tree"
    }
    if {[is_buffer_like $driver_inst]} {
      set inst $driver_inst
      continue
    }
    if {[[$driver_inst getMaster] isBlock]} {
      return "[$driver_inst getName]/[[$driver getMTerm] getName]"
    }
    return "cell:[$driver_inst getName]"
  }
  error "cell_growth: a string of over 500 buffers behind [$inst getName]"
}

# The loads that a cell's output reaches through added buffers, as names.
proc end_loads {inst} {
  set loads {}
  set front [list $inst]
  set seen 0
  while {[llength $front] > 0 && $seen < 2000} {
    set next {}
    foreach cell $front {
      incr seen
      set iterm [output_iterm $cell]
      if {$iterm eq "" || [$iterm getNet] eq "NULL"} {
        continue
      }
      set net [$iterm getNet]
      foreach bterm [$net getBTerms] {
        lappend loads "port:[$bterm getName]"
      }
      foreach other [$net getITerms] {
        if {![$other isInputSignal]} {
          continue
        }
        set load [$other getInst]
        if {[is_buffer_like $load]} {
          lappend next $load
        } elseif {[[$load getMaster] isBlock]} {
          lappend loads "[$load getName]/[[$other getMTerm] getName]"
        } else {
          lappend loads "cell:[$load getName]/[[$other getMTerm] getName]"
        }
      }
    }
    set front $next
  }
  return $loads
}

# net groups, first match wins
set net_groups {
  {scan_en} {^(port|tree):scan_en$}
  {test_mode} {^(port|tree):test_mode$}
  {resets} {rst|reset}
  {scan chains} {scan_in|scan_out|^port:scan}
  {hit links} {^port:hit_}
  {fast command and register port} {^port:(fcmd|reg_|clk_reg)}
  {region stubs} {^u_region[0-3]/stub_out}
  {region SRAM writes} {^u_region[0-3]/ram_}
  {region boundary buses} {^u_region[0-3]/(nbr|ft)_}
  {region other outputs} {^u_region[0-3]/}
  {SRAM read data} {^u_ram_}
  {read stations to readout} {u_read_station}
  {stub stations to concentrator} {u_stub_station}
  {control bus to regions} {u_ctrl\.ctrl|u_ctrl_station}
  {concentrator} {u_concentrator}
  {L1 readout} {u_l1_readout}
  {register file} {u_reg_port|u_reg_file}
  {other logic} {.}
}

proc net_group {name} {
  global net_groups
  foreach {group pattern} $net_groups {
    if {[regexp $pattern $name]} {
      return $group
    }
  }
  return "other logic"
}

# hold buffers by what they pad
proc hold_group {loads} {
  set groups {}
  foreach load $loads {
    if {[regexp {^u_ram_} $load]} {
      lappend groups "SRAM inputs"
    } elseif {[regexp {^u_region[0-3]/} $load]} {
      lappend groups "region inputs"
    } elseif {[regexp {^port:} $load]} {
      lappend groups "top outputs"
    } elseif {[regexp {/(SCD|SCE)$} $load]} {
      lappend groups "scan inputs of flip-flops"
    } else {
      lappend groups "flip-flops"
    }
  }
  set groups [lsort -unique $groups]
  if {[llength $groups] == 0} {
    return "no load"
  }
  join $groups " and "
}

proc cell_class {inst} {
  set name [$inst getName]
  set master [$inst getMaster]
  if {[string match spare_* $name]} {
    return [list "spares" [regsub {^sky130_fd_sc_hd__} [$master getName] {}]]
  }
  if {[regexp {^(input|output|port_buffer)} $name]} {
    return [list "port buffers" [expr {[regexp {^output} $name] ? "outputs" : "inputs"}]]
  }
  if {[regexp {^tree_(.+)_[0-9]+$} $name -> tree]} {
    return [list "planned trees" [net_group "tree:$tree"]]
  }
  if {[regexp {^(clkbuf|clkload)} $name]} {
    return [list "clock tree" "buffers"]
  }
  if {[regexp {^clk_reg_delay} $name]} {
    return [list "clock tree" "clk_reg root delay"]
  }
  if {[regexp {^clk_trunk} $name]} {
    return [list "clock tree" "trunk"]
  }
  if {[regexp {^(clk_tap|clk_root|clk_delay)} $name]} {
    return [list "clock tree" "group taps and delay"]
  }
  if {[regexp {^hold} $name]} {
    return [list "hold buffers" [hold_group [end_loads $inst]]]
  }
  if {[regexp {^(ANTENNA|antbuf|antload)} $name]} {
    return [list "antenna" "diodes and buffers"]
  }
  if {[regexp {^(scan_out|scan_buffer)} $name]} {
    return [list "scan" "chain buffers"]
  }
  if {[regexp {^bus_repeater} $name]} {
    return [list "planned repeaters" [net_group [root_driver $inst]]]
  }
  if {[regexp {^(load_slew|rebuffer|split|wire|max_cap|max_length|fanout|delay)} $name]} {
    return [list "repair buffers" [net_group [root_driver $inst]]]
  }
  if {[string match *conb* [$master getName]]} {
    return [list "logic" "tie cells"]
  }
  return [list "logic" "synthesized and rebuilt"]
}

set stage $::env(CELL_GROWTH_STAGE)
read_db $::env(CELL_GROWTH_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set counts [dict create]
set areas [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {__(tapvpwrvgnd|fill|decap)_} [$master getName]]} {
    continue
  }
  set key [cell_class $inst]
  dict incr counts $key
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  dict set areas $key [expr {([dict exists $areas $key] ? [dict get $areas $key] : 0.0) + $area}]
}

set total 0
set sink [open $::env(CELL_GROWTH_OUT) w]
foreach key [lsort [dict keys $counts]] {
  lassign $key class group
  puts $sink [format "%s,%s,\"%s\",%d,%.1f" $stage $class $group [dict get $counts $key] [dict get $areas $key]]
  incr total [dict get $counts $key]
}
close $sink
if {$total == 0} {
  error "cell_growth: $::env(CELL_GROWTH_DB) holds no cells"
}
puts "cell_growth: $stage $total cells"
