# Planned repeaters of the long buses, from the columns repeater_cell, repeater_um and repeaters
# of bus_plan.csv. Sourced by place.tcl once the guides stand and before global placement.

proc csv_fields {line} {
  set fields {}
  set field ""
  set quoted 0
  foreach char [split $line ""] {
    if {$char eq "\"" } {
      set quoted [expr {!$quoted}]
    } elseif {$char eq "," && !$quoted} {
      lappend fields $field
      set field ""
    } else {
      append field $char
    }
  }
  lappend fields $field
  return $fields
}

# pin names of the plan, "ctrl_in[28:0]" or "stub_out_*", as glob patterns
proc plan_pin_patterns {names} {
  set patterns {}
  foreach name $names {
    regsub {\[\d+:\d+\]$} $name {\[*\]} pattern
    lappend patterns $pattern
  }
  return $patterns
}

proc unit_of {name} {
  set path [lindex [split $name ./] 0]
  if {$path eq $name} {
    return ""
  }
  return $path
}

set plan_file [file join [file dirname [info script]] bus_plan.csv]
set plan_handle [open $plan_file]
set plan_header [csv_fields [gets $plan_handle]]
foreach column {repeater_cell repeater_um repeaters} {
  if {[lsearch -exact $plan_header $column] < 0} {
    error "repeaters: $plan_file has no column $column"
  }
}
set plan_rows {}
set wide_rows {}
while {[gets $plan_handle line] >= 0} {
  if {[string trim $line] eq ""} {
    continue
  }
  set row [dict create]
  foreach key $plan_header value [csv_fields $line] {
    dict set row $key $value
  }
  if {[dict get $row repeater_cell] eq ""} {
    continue
  }
  # A net is planned with the first row that takes it, and a sink of many units takes the
  # nets that no other row has.
  if {[string match {*\**} [dict get $row sink]]} {
    lappend wide_rows $row
  } else {
    lappend plan_rows $row
  }
}
close $plan_handle
lappend plan_rows {*}$wide_rows
if {[llength $plan_rows] == 0} {
  error "repeaters: $plan_file plans no repeater"
}

# Macros and regions with their halos, which no route crosses, and the gaps between the SRAM
# stacks, through which a route may climb.
set obstacles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend obstacles [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
set gap_x [list [expr {([$core xMin] + [$sram_box(inner,0) xMin]) / 2}]]
foreach r {0 1 2} {
  lappend gap_x [expr {([$sram_box(inner,$r) xMax] + [$sram_box(inner,[expr {$r + 1}]) xMin]) / 2}]
}
lappend gap_x [expr {([$sram_box(inner,3) xMax] + [$core xMax]) / 2}]

# Where each unit stands for planning: the centre of its guide.
set unit_point [dict create]
set station_sram [dict create]
foreach guide $guides {
  lassign $guide name kind insts objects x1 y1 x2 y2 macros
  set point [list [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]]
  if {$kind eq "logic"} {
    foreach unit $macros {
      dict set unit_point $unit $point
    }
  } else {
    dict set unit_point $name $point
  }
  if {$kind eq "read"} {
    dict set station_sram $name [lindex $macros 0]
  }
}

proc crosses {x1 y1 x2 y2} {
  foreach box $::obstacles {
    lassign $box bx1 by1 bx2 by2
    if {min($x1, $x2) < $bx2 && max($x1, $x2) > $bx1 && min($y1, $y2) < $by2 && max($y1, $y2) > $by1} {
      return 1
    }
  }
  return 0
}

proc path_length {points} {
  set length 0
  foreach a [lrange $points 0 end-1] b [lrange $points 1 end] {
    set length [expr {$length + abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
  }
  return $length
}

proc path_clear {points} {
  foreach a [lrange $points 0 end-1] b [lrange $points 1 end] {
    if {[crosses {*}$a {*}$b]} {
      return 0
    }
  }
  return 1
}

# The shortest of the L-shaped routes and the routes through a gap that crosses no macro.
proc plan_route {a b} {
  lassign $a ax ay
  lassign $b bx by
  set candidates [list [list $a [list $ax $by] $b] [list $a [list $bx $ay] $b]]
  foreach x $::gap_x {
    lappend candidates [list $a [list $x $ay] [list $x $by] $b]
  }
  set best ""
  foreach points $candidates {
    if {[path_clear $points] && ($best eq "" || [path_length $points] < [path_length $best])} {
      set best $points
    }
  }
  if {$best eq ""} {
    set best [lindex $candidates 0]
  }
  return $best
}

proc point_at {points distance} {
  foreach a [lrange $points 0 end-1] b [lrange $points 1 end] {
    set step [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
    if {$distance <= $step && $step > 0} {
      set t [expr {double($distance) / $step}]
      return [list [expr {round([lindex $a 0] + $t * ([lindex $b 0] - [lindex $a 0]))}] \
        [expr {round([lindex $a 1] + $t * ([lindex $b 1] - [lindex $a 1]))}]]
    }
    set distance [expr {$distance - $step}]
  }
  return [lindex $points end]
}

# a pin of a block, just outside the block and its halo
proc block_pin_point {iterm} {
  set box [[$iterm getInst] getBBox]
  set pin [$iterm getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set clear [expr {$::halo + round(2 * $::dbu)}]
  set sides [list [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - $clear}] $y] \
    [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + $clear}] $y] \
    [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - $clear}]] \
    [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + $clear}]]]
  lassign [lindex [lsort -integer -index 0 $sides] 0] distance px py
  return [list $px $py]
}

# The unit that a cell belongs to. Synthesis names only registers by their unit, so an unnamed
# gate takes the unit of the first named cell that it drives, up to eleven levels on.
proc cell_unit {inst} {
  set front [list $inst]
  for {set level 0} {$level < 12} {incr level} {
    set next {}
    foreach cell $front {
      set unit [unit_of [$cell getName]]
      if {$unit ne ""} {
        return $unit
      }
      foreach iterm [$cell getITerms] {
        set net [$iterm getNet]
        if {![$iterm isOutputSignal] || $net eq "NULL"} {
          continue
        }
        foreach load [$net getITerms] {
          if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
            lappend next [$load getInst]
          }
        }
      }
    }
    # a wide select needs only a few of its loads to show its unit
    set front [lrange [lsort -unique $next] 0 31]
  }
  return ""
}

# {group point} of a pin: a block pin stands for itself, a cell for its unit's guide
proc pin_group {iterm} {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    return [list "[$inst getName]/[[$iterm getMTerm] getName]" [block_pin_point $iterm]]
  }
  set unit [cell_unit $inst]
  if {$unit ne "" && [dict exists $::unit_point $unit]} {
    return [list $unit [dict get $::unit_point $unit]]
  }
  return ""
}

# Nets of a row: those on its block pins, and those that a unit of the row drives into its
# stations or its sink.
proc row_nets {row} {
  set nets {}
  set units {}
  foreach end [list [dict get $row source] [dict get $row sink]] {
    if {[regexp {^(u_[^:]+):(.*)$} $end -> owner pins]} {
      set inst [$::block findInst $owner]
      if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} {
        error "repeaters: [dict get $row bus] names $owner, which is no block"
      }
      set patterns [plan_pin_patterns [split $pins " "]]
      foreach iterm [$inst getITerms] {
        set name [[$iterm getMTerm] getName]
        foreach pattern $patterns {
          if {[string match $pattern $name] && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
            break
          }
        }
      }
    } elseif {[string match u_* $end]} {
      lappend units $end
    }
  }
  set targets {}
  set sink [dict get $row sink]
  # Between two units a net belongs to the row only if the row's units take all its loads, so
  # that the read command, which every station takes, is no hop of the read bus.
  set only_targets [expr {![string match *:* $sink]}]
  if {[regexp {^(u_[^:]+):} $sink -> owner]} {
    lappend targets "$owner/*"
  } else {
    lappend targets $sink
  }
  foreach station [split [dict get $row stations] " ,"] {
    if {[string match u_*_station* $station]} {
      lappend units $station
      lappend targets $station
    }
  }
  # the far half of a feedthrough starts on the crossed region's ft_out pins
  set crossed [dict get $row crossed]
  if {$crossed ne ""} {
    foreach iterm [[$::block findInst $crossed] getITerms] {
      if {[string match ft_out_* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
      }
    }
  }
  foreach unit $units {
    foreach net [dict keys $::unit_nets] {
      if {![string match $unit [dict get $::unit_nets $net]]} {
        continue
      }
      set reached 0
      set elsewhere 0
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set group [lindex [pin_group $iterm] 0]
        if {$group eq "" || [string match $unit $group]} {
          continue
        }
        set hit 0
        foreach target $targets {
          if {[string match $target $group]} {
            set hit 1
          }
        }
        if {$hit} {
          set reached 1
        } else {
          set elsewhere 1
        }
      }
      if {$reached && !($only_targets && $elsewhere)} {
        lappend nets $net
      }
    }
  }
  return [lsort -unique $nets]
}

proc dout_point {unit bit point} {
  if {![dict exists $::station_sram $unit]} {
    return $point
  }
  set sram [$::block findInst [dict get $::station_sram $unit]]
  set iterm [$sram findITerm "dout1\[$bit\]"]
  if {$iterm eq "NULL"} {
    return $point
  }
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [lindex $point 1]]
}

# Repeaters of one net, the first one head from the driver and the rest at equal steps of at
# most spacing. Its loads are grouped by unit or block pin, the groups are split into
# those west and east of the driver, and each side is one chain through its groups, nearest
# first. A repeater drives the next one and every group before it.
proc plan_net {net cell spacing head} {
  set driver ""
  set loads [dict create]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      set group [pin_group $iterm]
      if {$group eq ""} {
        return -1
      }
      lassign $group name point
      dict set loads $name point $point
      dict lappend loads $name pins $iterm
    }
  }
  if {$driver eq "" || [dict size $loads] == 0} {
    return 0
  }
  set driver_group [pin_group $driver]
  set unit [unit_of [$net getName]]
  if {![[[$driver getInst] getMaster] isBlock] && [unit_of [[$driver getInst] getName]] eq ""
      && [dict exists $::unit_point $unit]} {
    set driver_group [list $unit [dict get $::unit_point $unit]]
  }
  if {$driver_group eq ""} {
    return -1
  }
  lassign $driver_group driver_group start

  # Bit b of the read bus is muxed from the registers on dout1[b], so in a read station it
  # stands over that pin rather than at the station's centre.
  if {[regexp {\.data_out\\?\[(\d+)\\?\]$} [$net getName] -> bit]} {
    set start [dout_point $driver_group $bit $start]
    foreach name [dict keys $loads] {
      dict set loads $name point [dout_point $name $bit [dict get $loads $name point]]
    }
  }
  set sides [dict create west {} east {}]
  dict for {name group} $loads {
    if {$name eq $driver_group} {
      continue
    }
    set side [expr {[lindex [dict get $group point] 0] < [lindex $start 0] ? "west" : "east"}]
    dict lappend sides $side $name
  }
  set inserted 0
  dict for {side names} $sides {
    # route through the groups, nearest first
    set here $start
    set points [list $start]
    set stops {}
    while {[llength $names] > 0} {
      set best ""
      foreach name $names {
        set route [plan_route $here [dict get $loads $name point]]
        if {$best eq "" || [path_length $route] < [lindex $best 1]} {
          set best [list $name [path_length $route] $route]
        }
      }
      lassign $best name length route
      lappend points {*}[lrange $route 1 end]
      lappend stops [list [path_length $points] $name]
      set here [dict get $loads $name point]
      set names [lsearch -all -inline -not -exact $names $name]
    }
    if {[llength $stops] == 0} {
      continue
    }
    set total [lindex $stops end 0]
    if {$total <= ([[[$driver getInst] getMaster] isBlock] ? $::repeater_region_min : $::repeater_min)} {
      continue
    }
    set count [expr {int(ceil(double($total - $head) / $spacing))}]
    set step [expr {double($total - $head) / $count}]
    set positions {}
    for {set k 0} {$k < $count} {incr k} {
      lappend positions [expr {$head + $k * $step}]
    }
    # from the far end back: each repeater takes the groups beyond it and the repeater after it
    set next_input ""
    for {set k [expr {$count - 1}]} {$k >= 0} {incr k -1} {
      set at [lindex $positions $k]
      set until [expr {$k + 1 < $count ? [lindex $positions [expr {$k + 1}]] : 1e12}]
      set pins {}
      foreach stop $stops {
        lassign $stop distance name
        if {$distance > $at && $distance <= $until} {
          foreach iterm [dict get $loads $name pins] {
            lappend pins [get_pins [string map {[ \\[ ] \\]} [$iterm getName]]]
          }
        }
      }
      if {$next_input ne ""} {
        lappend pins $next_input
      }
      if {[llength $pins] == 0} {
        continue
      }
      lassign [point_at $points $at] x y
      set buffer [insert_buffer -buffer_cell $cell -load_pins $pins \
        -location [list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]] \
        -buffer_name bus_repeater -net_name bus_repeater_net]
      set name [get_full_name $buffer]
      lappend ::repeater_insts $name
      set next_input [get_pins [string map {[ \\[ ] \\]} $name]/A]
      incr inserted
    }
  }
  return $inserted
}

# Signal nets by the unit that drives them, known by the net's name or else by its driver's.
# The readout's tags keep the top's names (bus_valid[0]).
set unit_nets [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set unit [unit_of [$net getName]]
  if {$unit eq ""} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set unit [unit_of [[$iterm getInst] getName]]
      }
    }
  }
  if {$unit ne ""} {
    dict set unit_nets $net $unit
  }
}

set repeater_insts {}
set repeater_head [expr {round($repeater_head_um * $dbu)}]
set repeater_min [expr {round($repeater_min_um * $dbu)}]
set repeater_region_min [expr {round($repeater_region_min_um * $dbu)}]
set planned_nets [dict create]
set repeater_report {}
set unplaced {}
foreach row $plan_rows {
  set bus [dict get $row bus]
  set cell [dict get $row repeater_cell]
  set spacing [expr {round([dict get $row repeater_um] * $dbu)}]
  set count 0
  set nets 0
  foreach net [row_nets $row] {
    if {[dict exists $planned_nets [$net getName]]} {
      continue
    }
    dict set planned_nets [$net getName] $bus
    incr nets
    set added [plan_net $net $cell $spacing $repeater_head]
    if {$added < 0} {
      lappend unplaced [$net getName]
    } else {
      incr count $added
    }
  }
  lappend repeater_report [format "%-20s %4d nets %5d repeaters (%s every %s um)" $bus $nets $count \
    $cell [dict get $row repeater_um]]
}

# Global placement takes the repeaters as fixed, and legal placement may then move them to a
# site. Repair may size them but never removes them.
foreach name $repeater_insts {
  [$block findInst $name] setPlacementStatus FIRM
  set_dont_touch [get_cells [string map {[ \\[ ] \\]} $name]]
}
puts "place: [llength $repeater_insts] planned repeaters on [dict size $planned_nets] nets"
# A net whose driver or loads cannot be placed from the guides is left to repair, and counted.
puts "place: [llength $unplaced] nets of the plan without a known place for their driver or a load"
set report [open $::env(REPORTS_DIR)/place_repeaters.rpt w]
puts $report [join $repeater_report "\n"]
puts $report "[llength $repeater_insts] repeaters on [dict size $planned_nets] nets, [llength $unplaced] nets left to repair"
foreach name $unplaced {
  puts $report "left to repair: $name"
}
close $report

proc release_repeaters {} {
  foreach name $::repeater_insts {
    [$::block findInst $name] setPlacementStatus PLACED
  }
}
