# Spare reach of the top: distance from every top-logic cell to a cluster, the place of each
# cell inside its cluster, and the branch that each tap driver and the other drivers of the
# guide can take at the slow corner, with the stub mask's hold muxes and the second stages
# listed apiece. Writes SPARE_REPORT, ends OPEN where every miss is a tap net that
# signoff/pending lists, and fails on any other miss.
set flow_dir [file normalize [file join [file dirname [info script]] .. flow top]]
source $flow_dir/libraries.tcl
source $flow_dir/settings.tcl
source $flow_dir/tap_nets.tcl

set reach_um 50.0
set place_um 10.0
set slew_limit 0.5
# tap nets of the routed top of release 1.3 (run top_spares_4)
set routed_before {register_file 182 command_decode 31}

read_db $::env(SPARE_DB)
read_sdc $::env(SDC_FILE)
source $::env(SET_RC_TCL)
set routed [expr {[info exists ::env(SPARE_SPEF)] && $::env(SPARE_SPEF) ne ""}]
if {$routed} {
  read_spef $::env(SPARE_SPEF)
  set wires "extracted wires of [file tail $::env(SPARE_SPEF)]"
} else {
  estimate_parasitics -placement
  set wires "wires estimated from placement"
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# test case: the layout without the clusters of the top logic
if {[info exists ::env(SPARE_DROP_CLUSTERS)] && $::env(SPARE_DROP_CLUSTERS) eq "1"} {
  set dropped 0
  set drop_index {}
  foreach inst [$block getInsts] {
    if {[regexp {^spare_(\d+)_buf_0$} [$inst getName]] && [string match *__buf_4 [[$inst getMaster] getName]]} {
      lappend drop_index [lindex [split [$inst getName] _] 1]
    }
  }
  foreach inst [$block getInsts] {
    if {[regexp {^spare_(\d+)_} [$inst getName] -> index] && [lsearch -exact $drop_index $index] >= 0} {
      $inst setDoNotTouch 0
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
          [$iterm getNet] setDoNotTouch 0
        }
      }
      odb::dbInst_destroy $inst
      incr dropped
    }
  }
  puts "spare reach: test case, $dropped cells of the top logic's clusters removed"
}

# clusters
set members [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\d+)_} [$inst getName] -> index]} {
    dict lappend members $index $inst
  }
}
set clusters {}
set logic_clusters 0
set worst_place 0.0
set spread {}
foreach index [lsort -integer [dict keys $members]] {
  set insts [dict get $members $index]
  set x1 [set y1 2147483647]
  set x2 [set y2 -2147483648]
  set kind station
  foreach inst $insts {
    set box [$inst getBBox]
    set x1 [expr {min($x1, [$box xMin])}]
    set y1 [expr {min($y1, [$box yMin])}]
    set x2 [expr {max($x2, [$box xMax])}]
    set y2 [expr {max($y2, [$box yMax])}]
    if {[string match *__buf_4 [[$inst getMaster] getName]]} {
      set kind logic
    }
  }
  set cx [expr {($x1 + $x2) / 2}]
  set cy [expr {($y1 + $y2) / 2}]
  set tie [$block findInst spare_${index}_tie]
  if {$tie ne "NULL" && [odb::dbStringProperty_find $tie spare_centre] ne "NULL"} {
    lassign [[odb::dbStringProperty_find $tie spare_centre] getValue] cx cy
  }
  lappend clusters [list $index $kind $cx $cy]
  if {$kind eq "logic"} {
    incr logic_clusters
    foreach inst $insts {
      lassign [centre [$inst getBBox]] x y
      set gap [um [expr {abs($x - $cx) + abs($y - $cy)}]]
      set worst_place [expr {max($worst_place, $gap)}]
      if {$gap > $place_um} {
        lappend spread [list [$inst getName] $gap]
      }
    }
  }
}

# cells of the top logic: the guide's members and every other cell placed inside the guide
set guide [odb::dbStringProperty_find $block top_logic_guide]
if {$guide eq "NULL"} {
  error "spare reach: the layout does not record the guide of the top logic"
}
lassign [$guide getValue] gx1 gy1 gx2 gy2
set logic_cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match spare_* [$inst getName]] || [$master isBlock] || ![$inst isPlaced]
      || [regexp {__(tapvpwrvgnd|fill|decap|diode)} [$master getName]]} {
    continue
  }
  lassign [centre [$inst getBBox]] x y
  if {[odb::dbBoolProperty_find $inst top_logic] ne "NULL"
      || ($x >= $gx1 && $x <= $gx2 && $y >= $gy1 && $y <= $gy2)} {
    lappend logic_cells $inst
  }
}
if {[llength $logic_cells] == 0} {
  error "spare reach: no cells of the top logic"
}

set far {}
set worst 0.0
foreach inst $logic_cells {
  lassign [centre [$inst getBBox]] x y
  set best ""
  foreach cluster $clusters {
    lassign $cluster index kind cx cy
    set gap [expr {abs($x - $cx) + abs($y - $cy)}]
    if {$best eq "" || $gap < $best} {
      set best $gap
    }
  }
  set best [um $best]
  set worst [expr {max($worst, $best)}]
  if {$best > $reach_um} {
    lappend far [list [$inst getName] $best]
  }
}

# tap drivers of the register file and command decode
set tap_nets [tap_nets]
if {[dict size $tap_nets] == 0} {
  error "spare reach: no tap nets"
}

# The stub mask's hold-mux nets and the nets that only its registers' inputs reach, and the
# second stages' nets, which the report lists apiece
set field_inputs {}
set other_inputs {}
foreach pattern $tap_register_file {
  foreach inst [tap_registers $pattern] {
    foreach pin {D GATE} {
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL"} {
        continue
      }
      if {[string match u_reg_file.stub_mask* [string map {\\ {}} [$inst getName]]]} {
        lappend field_inputs $iterm
      } else {
        lappend other_inputs $iterm
      }
    }
  }
}
if {[llength $field_inputs] == 0} {
  error "spare reach: no registers of the stub mask"
}
set hold_nets [lsort -unique [lmap iterm $field_inputs {[$iterm getNet] getName}]]
set shared [dict create]
foreach inst [tap_fanin $other_inputs] {
  dict set shared $inst 1
}
set field_nets {}
foreach inst [tap_fanin $field_inputs] {
  if {[dict exists $shared $inst]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [dict exists $tap_nets [$iterm getNet]]} {
      lappend field_nets [[$iterm getNet] getName]
    }
  }
}
set far_nets {}
foreach inst [$block getInsts] {
  if {[string match far_stage_* [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend far_nets [[$iterm getNet] getName]
      }
    }
  }
}
if {[llength $far_nets] == 0} {
  error "spare reach: no second stage among the tap drivers"
}

# test case: one of the listed drivers at its smallest size
if {[info exists ::env(SPARE_FORCE_SMALLEST)]} {
  set forced [expr {$::env(SPARE_FORCE_SMALLEST) eq "far" ? "far_stage_trigger_net" : [lindex $hold_nets 0]}]
  if {[$block findNet $forced] eq "NULL" || ![dict exists $tap_nets [$block findNet $forced]]} {
    error "spare reach: $forced is not a tap net"
  }
  set driver [tap_driver [$block findNet $forced]]
  set smallest [lindex [tap_sizes [[$driver getMaster] getName]] 0]
  unset_dont_touch [get_cells [$driver getName]]
  replace_cell [get_cells [$driver getName]] [get_lib_cells $smallest]
  puts "spare reach: test case, the driver of $forced is $smallest"
}

# each tap driver with its branch alone
set tap_fails {}
set tap_worst 0.0
set tap_count [dict create]
set tap_slews [dict create]
dict for {net part} $tap_nets {
  dict incr tap_count $part
  set slew [tap_slew $net $tap_branch_load]
  dict set tap_slews [$net getName] $slew
  set tap_worst [expr {max($tap_worst, $slew)}]
  if {$slew > $slew_limit} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [[$iterm getInst] getMaster]
      }
    }
    lappend tap_fails [list [$net getName] $part [$driver getName] $slew]
  }
}

# every other net that a top-logic cell drives
set other 0
set other_pass 0
foreach inst $logic_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"
        || [dict exists $tap_nets $net] || [llength [$net getITerms]] < 2} {
      continue
    }
    incr other
    if {[tap_slew $net $tap_branch_load] <= $slew_limit} {
      incr other_pass
    }
  }
}

# Tap nets that signoff/pending names in its spare-reach rows, which leave the check open
# rather than failed, as sign-off treats its own pending items.
set pending_nets {}
set pending_parts {}
set pending_file signoff/pending
if {[info exists ::env(SPARE_PENDING)]} {
  set pending_file $::env(SPARE_PENDING)
}
if {[file exists $pending_file]} {
  set handle [open $pending_file]
  foreach line [split [read $handle] "\n"] {
    if {[lindex $line 0] eq "spare-reach"} {
      lappend pending_nets {*}[regexp -all -inline {[^\s,;()]+} $line]
    } elseif {[lindex $line 0] eq "spare-tap-list"} {
      lappend pending_parts [string trimright [lindex $line 1] :]
    }
  }
  close $handle
}

# report
set failed 0
set open 0
set report [open $::env(SPARE_REPORT) w]
puts $report "spare reach of [file tail $::env(SPARE_DB)] at [file rootname [file tail [lindex $::env(LIB_FILES) 0]]], $wires"
puts $report [format "clusters: %d, %d of them in the top logic" [llength $clusters] $logic_clusters]
puts $report [format "cells of the top logic: %d, farthest %.1f um from a cluster centre (limit %.0f um)" \
  [llength $logic_cells] $worst $reach_um]
if {[llength $far] > 0} {
  set failed 1
  puts $report "FAIL [llength $far] cells lie more than $reach_um um from every cluster centre:"
  foreach entry [lrange [lsort -real -decreasing -index 1 $far] 0 19] {
    puts $report [format "  %-40s %.1f um" {*}$entry]
  }
}
puts $report [format "place of a cell in its top-logic cluster: at most %.1f um from the centre (limit %.0f um)" \
  $worst_place $place_um]
if {$logic_clusters == 0 || $worst_place > $place_um} {
  set failed 1
  puts $report "FAIL the clusters of the top logic are missing, or [llength $spread] of their cells lie too far out:"
  foreach entry [lrange [lsort -real -decreasing -index 1 $spread] 0 19] {
    puts $report [format "  %-40s %.1f um" {*}$entry]
  }
}
puts $report [format "tap drivers: %d (%s), worst %.3f ns with %.0f fF added (limit %.1f ns)" \
  [dict size $tap_nets] [join [lmap {part count} $tap_count {format "%s %d" $part $count}] {, }] \
  $tap_worst [expr {$tap_branch_load * 1000}] $slew_limit]
if {[llength $tap_fails] > 0} {
  set listed 0
  foreach entry $tap_fails {
    if {[lsearch -exact $pending_nets [lindex $entry 0]] >= 0} {
      incr listed
    }
  }
  if {$listed == [llength $tap_fails]} {
    set open 1
    puts $report "OPEN [llength $tap_fails] tap drivers cannot take the branch, each listed in signoff/pending:"
  } else {
    set failed 1
    puts $report "FAIL [llength $tap_fails] tap drivers cannot take the branch, [expr {[llength $tap_fails] - $listed}] of them not listed in signoff/pending:"
  }
  foreach entry [lsort -real -decreasing -index 3 $tap_fails] {
    puts $report [format "  %-14s %-15s %-28s %.3f ns" {*}$entry]
  }
}
puts $report "hold muxes of the stub mask, with the branch:"
foreach name $hold_nets {
  if {![dict exists $tap_slews $name]} {
    set failed 1
    puts $report "FAIL $name, on a register's D pin, is not in the tap list"
    continue
  }
  puts $report [format "  %-28s %.3f ns" $name [dict get $tap_slews $name]]
}
puts $report "second stages, with the branch:"
foreach name [lsort $far_nets] {
  if {[dict exists $tap_slews $name]} {
    puts $report [format "  %-28s %.3f ns" $name [dict get $tap_slews $name]]
  } else {
    set slew [tap_slew [$block findNet $name] $tap_branch_load]
    if {$slew > $slew_limit} {
      set failed 1
    }
    puts $report [format "  %-28s %.3f ns, beside the tap list: its load leads to no tap register" $name $slew]
  }
}

# The routed top's tap list holds at least release 1.3's, with the stub mask's nets added to
# the register file's part. A part that a spare-tap-list row of signoff/pending names leaves the
# check open rather than failed. SPARE_FLOOR_RAISE raises the floor, for the check's tests on
# the placed top.
set floor_raise 0
if {[info exists ::env(SPARE_FLOOR_RAISE)]} {
  set floor_raise $::env(SPARE_FLOOR_RAISE)
}
if {$routed || $floor_raise > 0} {
  set field_count [llength [lsort -unique $field_nets]]
  foreach {part before} $routed_before {
    set before [expr {$before + $floor_raise}]
    set bar [expr {$before + ($part eq "register_file" ? $field_count : 0)}]
    set count [expr {[dict exists $tap_count $part] ? [dict get $tap_count $part] : 0}]
    if {$count < $bar && [lsearch -exact $pending_parts $part] >= 0} {
      set open 1
      puts $report "OPEN tap list, $part: $count nets, below $before of release 1.3 plus the stub mask's $field_count, listed in signoff/pending"
    } elseif {$count < $bar} {
      set failed 1
      puts $report "FAIL tap list, $part: $count nets, below $before of release 1.3 plus the stub mask's $field_count"
    } else {
      puts $report [format "tap list, %s: %d nets, at least %d (release 1.3's %d%s)" $part $count $bar $before \
        [expr {$part eq "register_file" ? " plus the stub mask's $field_count" : ""}]]
    }
  }
}
puts $report [format "other nets of the top logic: %d of %d drivers (%.1f%%) take the branch" \
  $other_pass $other [expr {$other > 0 ? 100.0 * $other_pass / $other : 0.0}]]
set verdict [expr {$failed ? "FAIL" : ($open ? "OPEN" : "PASS")}]
puts $report "SPARE REACH $verdict"
close $report
puts "spare reach: $verdict, see $::env(SPARE_REPORT)"
if {$failed} {
  exit 1
}
