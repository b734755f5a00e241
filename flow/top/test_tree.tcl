# Buffer trees of the scan controls and resets, built from the placed sinks

set tree_macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend tree_macros [$inst getBBox]
  }
}

# The net that a source fans out on: a port's or register output's net, followed through
# cells that drive a single load (port buffers, the inverter pair on test_mode, the reset
# bypass mux) until it reaches more than one load. A scan chain's next flip-flop does not count.
proc tree_fanout_net {net} {
  for {set step 0} {$step < 8} {incr step} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SCD"} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} {
      return $net
    }
    set inst [[lindex $loads 0] getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [$master findMTerm CLK] ne "NULL"} {
      return $net
    }
    set outputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend outputs $iterm
      }
    }
    if {[llength $outputs] != 1 || [[lindex $outputs 0] getNet] eq "NULL"} {
      return $net
    }
    set net [[lindex $outputs 0] getNet]
  }
  return $net
}

proc tree_driver_xy {net} {
  foreach bterm [$net getBTerms] {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set box [[$iterm getInst] getBBox]
      return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  error "test_tree: [$net getName] has no driver"
}

proc tree_pin_cap {master pin} {
  if {![info exists ::tree_caps($master/$pin)]} {
    set lib_pin [get_lib_pins -quiet $master/$pin]
    set ::tree_caps($master/$pin) [expr {[llength $lib_pin] ? [get_property [lindex $lib_pin 0] capacitance] : 0.005}]
  }
  return $::tree_caps($master/$pin)
}

# Locations inside a macro are moved to the nearest side of it, clear of its halo, and kept
# in the core, so that legal placement does not carry the buffer far off.
proc tree_free_xy {x y} {
  global tree_macros core dbu
  set clear [expr {round(12 * $dbu)}]
  foreach box $tree_macros {
    if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
      set sides [list \
        [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - $clear}] $y] \
        [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + $clear}] $y] \
        [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - $clear}]] \
        [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + $clear}]]]
      lassign [lindex [lsort -integer -index 0 $sides] 0] distance x y
    }
  }
  set x [expr {max([$core xMin] + $clear, min([$core xMax] - $clear, $x))}]
  set y [expr {max([$core yMin] + $clear, min([$core yMax] - $clear, $y))}]
  list $x $y
}

# smallest buffer that drives the load within its share
proc tree_cell {load} {
  foreach {cell limit} $::tree_buffers {
    if {$load <= $limit} {
      return $cell
    }
  }
  return [lindex $::tree_buffers end-1]
}

# Wire of a buffer to its loads: the bounding box, plus the usual Steiner allowance for the
# loads spread inside it, and never more than a star from the buffer to its loads or to the
# repeaters of the far ones.
proc tree_wire {x y items} {
  set x1 [set x2 $x]
  set y1 [set y2 $y]
  set star 0.0
  foreach item $items {
    lassign $item pin ix iy
    set x1 [expr {min($x1, $ix)}]
    set x2 [expr {max($x2, $ix)}]
    set y1 [expr {min($y1, $iy)}]
    set y2 [expr {max($y2, $iy)}]
    set star [expr {$star + min(abs($ix - $x) + abs($iy - $y), $::tree_max_wire)}]
  }
  set width [expr {double($x2 - $x1)}]
  set height [expr {double($y2 - $y1)}]
  set steiner [expr {$width + $height + 0.7 * sqrt([llength $items] * $width * $height)}]
  expr {min($star, $steiner) / $::dbu}
}

# Items are {pin x y cap}, where pin is the load pin's full name. The buffer is put in front of
# the items' pins and becomes an item itself.
proc tree_buffer {label level items x y} {
  global tree_log tree_wire_cap dbu
  lassign [tree_free_xy $x $y] x y
  set wire [tree_wire $x $y $items]
  set load [expr {$wire * $tree_wire_cap}]
  foreach item $items {
    set load [expr {$load + [lindex $item 3]}]
  }
  set cell [tree_cell $load]
  set pins [lmap item $items {sta::find_pin [lindex $item 0]}]
  set inst [insert_buffer -buffer_cell $cell -load_pins $pins \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name tree_${label}_ -net_name tree_${label}_]
  lappend tree_log [list $label $level [$inst getName] $cell $x $y [llength $items] $wire $load]
  lappend ::tree_insts [$inst getName]
  list "[$inst getName]/A" $x $y [tree_pin_cap $cell A]
}

# Repeaters on the way from a parent at x y to an item further off than the longest wire.
proc tree_reach {label level item x y} {
  global tree_max_wire dbu
  lassign $item pin ix iy
  set distance [expr {abs($ix - $x) + abs($iy - $y)}]
  set repeaters [expr {int(ceil(double($distance) / $tree_max_wire)) - 1}]
  for {set step 1} {$step <= $repeaters} {incr step} {
    set fraction [expr {double($step) / ($repeaters + 1)}]
    set item [tree_buffer $label r$level [list $item] \
      [expr {round($ix + ($x - $ix) * $fraction)}] [expr {round($iy + ($y - $iy) * $fraction)}]]
  }
  return $item
}

# Splits items by location into groups of at most fanout, each within a load that one buffer
# drives from its centre, cutting across the longer side of their box
# in proportion to the groups on either side.
proc tree_split {items fanout max_load} {
  set count [llength $items]
  set groups [expr {int(ceil(double($count) / $fanout))}]
  if {$count == 1 || ($groups == 1 && [tree_load $items] <= $max_load)} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set groups [expr {max($groups, 2)}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $items]
  set cut [expr {max(1, min($count - 1, round(double($count) * ($groups / 2) / $groups)))}]
  concat [tree_split [lrange $sorted 0 $cut-1] $fanout $max_load] \
    [tree_split [lrange $sorted $cut end] $fanout $max_load]
}

proc tree_load {items} {
  set load [expr {[tree_wire {*}[tree_centre $items] $items] * $::tree_wire_cap}]
  foreach item $items {
    set load [expr {$load + [lindex $item 3]}]
  }
  return $load
}

proc tree_centre {items} {
  set x 0.0
  set y 0.0
  foreach item $items {
    set x [expr {$x + [lindex $item 1]}]
    set y [expr {$y + [lindex $item 2]}]
  }
  list [expr {round($x / [llength $items])}] [expr {round($y / [llength $items])}]
}

# One tree on a net: leaf buffers over groups of nearby loads, then levels of buffers over
# groups of those, and a root beside the driver. Returns the number of buffers.
proc tree_build {label net} {
  global tree_leaf_fanout tree_leaf_load tree_fanout tree_max_load tree_max_wire
  set before [llength $::tree_insts]
  set items {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set box [$iterm getBBox]
    set master [[$iterm getInst] getMaster]
    lappend items [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" \
      [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
      [tree_pin_cap [$master getName] [[$iterm getMTerm] getName]]]
  }
  lassign [tree_driver_xy $net] driver_x driver_y
  set groups [tree_split $items $tree_leaf_fanout $tree_leaf_load]
  set near 1
  foreach item $items {
    lassign $item pin x y
    if {abs($x - $driver_x) + abs($y - $driver_y) > $tree_max_wire} {
      set near 0
    }
  }
  if {[llength $groups] == 1 && $near} {
    return 0
  }

  # leaves
  set level 0
  set next {}
  foreach group $groups {
    if {[llength $group] == 1} {
      lappend next [lindex $group 0]
    } else {
      lappend next [tree_buffer $label $level $group {*}[tree_centre $group]]
    }
  }
  set items $next

  # levels above, each buffer at the centre of its group and the root at the driver
  while {[llength $items] > 1} {
    incr level
    set groups [tree_split $items $tree_fanout $tree_max_load]
    if {[llength $groups] == [llength $items]} {
      set groups [tree_split $items $tree_fanout 1e9]
    }
    set root [expr {[llength $groups] == 1}]
    set next {}
    foreach group $groups {
      if {[llength $group] == 1} {
        lappend next [lindex $group 0]
        continue
      }
      if {$root} {
        set x $driver_x
        set y $driver_y
      } else {
        lassign [tree_centre $group] x y
      }
      set reached [lmap item $group {tree_reach $label $level $item $x $y}]
      lappend next [tree_buffer $label $level $reached $x $y]
    }
    set items $next
  }
  tree_reach $label [incr level] [lindex $items 0] $driver_x $driver_y
  expr {[llength $::tree_insts] - $before}
}

# sources: the ports, and the output of each reset synchroniser
set tree_sources {}
foreach port $tree_ports {
  lappend tree_sources $port [tree_fanout_net [port_net $port]]
}
foreach {unit label} $tree_reset_syncs {
  set found {}
  foreach inst [$block getInsts] {
    if {[string match "$unit.sync\$*" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "test_tree: [llength $found] sync registers in $unit"
  }
  lappend tree_sources $label [tree_fanout_net [[[lindex $found 0] findITerm Q] getNet]]
}

set tree_max_wire [expr {round($tree_max_wire_um * $dbu)}]
set tree_log {}
set tree_insts {}
set tree_summary {}
foreach {label net} $tree_sources {
  set loads 0
  foreach iterm [$net getITerms] {
    incr loads [$iterm isInputSignal]
  }
  set buffers [tree_build $label $net]
  lappend tree_summary [list $label [$net getName] $loads $buffers]
  puts "test_tree: $label, $loads loads on [$net getName], $buffers buffers"
}

# Sizing on the estimated wires, which go round the macros and come out up to twice the
# planned length. A buffer whose loads see more than the slew in hand gets the next size, a few
# rounds over. The scan controls are freed for it, since a held net carries no slew.
proc tree_slew {name} {
  set worst 0.0
  foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins $name/X]] -filter "direction == input"] {
    foreach edge {rise fall} {
      set worst [expr {max($worst, [get_property $pin slew_max_$edge])}]
    }
  }
  return $worst
}

unset_case_analysis [get_ports $tree_ports]
set tree_sizes [dict keys $tree_buffers]
set tree_resized 0
for {set round 0} {$round < 4} {incr round} {
  estimate_parasitics -placement
  set changed 0
  foreach name $tree_insts {
    set cell [get_property [get_cells $name] ref_name]
    set next [lindex $tree_sizes [expr {[lsearch $tree_sizes $cell] + 1}]]
    if {$next ne "" && [tree_slew $name] > $tree_slew_target} {
      replace_cell $name $next
      incr changed
    }
  }
  incr tree_resized $changed
  if {$changed == 0} {
    break
  }
}
estimate_parasitics -placement
set tree_final [dict create]
foreach name $tree_insts {
  dict set tree_final $name [list [get_property [get_cells $name] ref_name] [tree_slew $name]]
}
puts "test_tree: $tree_resized buffers sized up in $round rounds"
read_sdc $::env(SDC_FILE)

# Legal placement may move the buffers, but no repair may size or remove them. Their nets are
# kept as well where they meet the slew in hand, since repair would otherwise buffer the long
# ones into reset pins against crosstalk, which no limit asks for. The others are left to repair.
set tree_kept_nets {}
dict for {name final} $tree_final {
  if {[lindex $final 1] <= $tree_slew_target} {
    lappend tree_kept_nets [get_nets -of_objects [get_pins $name/X]]
  }
}
if {[llength $tree_insts] > 0} {
  set_dont_touch [get_cells $tree_insts]
  set_dont_touch $tree_kept_nets
}
puts "test_tree: [llength $tree_kept_nets] of [llength $tree_insts] nets kept as planned"

set report [open $::env(REPORTS_DIR)/place_trees.rpt w]
puts $report [format "%-16s %-20s %6s %8s" tree net loads buffers]
foreach entry $tree_summary {
  puts $report [format "%-16s %-20s %6d %8d" {*}$entry]
}
puts $report ""
puts $report "Levels count from the leaves (0); rN are repeaters on the way to a buffer of level N."
puts $report "Positions are those asked for, before legal placement. Wire and load are the plan's"
puts $report "estimates, from which the first cell was chosen; the cell and the worst slew at its loads"
puts $report "are those after sizing on the estimated wires ($tree_resized buffers sized up). Nets over"
puts $report "$tree_slew_target ns ([expr {[llength $tree_insts] - [llength $tree_kept_nets]}] of them) are left to repair."
puts $report ""
puts $report [format "%-16s %-5s %-24s %-26s %9s %9s %6s %8s %8s %8s" tree level buffer cell "x (um)" "y (um)" loads "wire um" "load pF" "slew ns"]
foreach entry $tree_log {
  lassign $entry label level name cell x y loads wire load
  lassign [dict get $tree_final $name] cell slew
  puts $report [format "%-16s %-5s %-24s %-26s %9.1f %9.1f %6d %8.0f %8.4f %8.3f" $label $level $name $cell \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $loads $wire $load $slew]
}
close $report
