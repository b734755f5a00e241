# Spare reach of the region: distance from every cell to a cluster's flip-flop and buf_4, the
# drive of each cluster's buf_4 and inv_2, and the branch that each tap driver can take, all at
# the slow corner. Writes REACH_REPORT, ends OPEN where every miss is a tap net that
# signoff/pending lists, and fails on any other miss.
source [file join [file dirname [info script]] .. flow region settings.tcl]
source $flow_dir/../top/tap_nets.tcl
source $flow_dir/spares.tcl

# Inside a cluster a gate reaches its output stage over 10 um at a detour of three, and the
# stage then drives the branch and three inputs.
set inside_load [expr {10 * 3 * 0.00023}]
set branch_inputs 3
set gate_input_slew 0.5

read_liberty $slow_lib
read_db $::env(REACH_DB)
set routed [expr {[info exists ::env(REACH_SPEF)] && $::env(REACH_SPEF) ne ""}]
if {$routed} {
  set ::clock_tree_built 1
}
read_sdc $sdc_file
source $rc_script
if {$routed} {
  set_propagated_clock [all_clocks]
  read_spef $::env(REACH_SPEF)
  set wires "extracted wires of [file tail $::env(REACH_SPEF)]"
} else {
  estimate_parasitics -placement
  set wires "wires estimated from placement"
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# clusters
set members [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\d+)_} [$inst getName] -> index]} {
    dict lappend members $index $inst
  }
}
if {[dict size $members] == 0} {
  error "region reach: no spare clusters"
}
set expected [dict create]
dict for {side kinds} $region_spare_rows {
  foreach kind $kinds {
    dict incr expected ${spare_library}__$kind
  }
}

set clusters [dict create]
set malformed {}
set drift 0.0
foreach index [lsort -integer [dict keys $members]] {
  set found [dict create]
  set roles [dict create]
  foreach inst [dict get $members $index] {
    set master [[$inst getMaster] getName]
    dict incr found $master
    if {[regexp {^spare_\d+_(flop|buf|inv)_0$} [$inst getName] -> role]} {
      dict set roles $role $inst
    }
  }
  if {[lsort -stride 2 $found] ne [lsort -stride 2 $expected] || [dict size $roles] != 3} {
    lappend malformed $index
    continue
  }
  dict set clusters $index $roles

  set tie [$block findInst spare_${index}_tie]
  set planned [odb::dbStringProperty_find $tie spare_centre]
  if {$planned ne "NULL"} {
    lassign [$planned getValue] px py
    foreach role {flop buf} {
      lassign [centre [dict get $roles $role]] x y
      set drift [expr {max($drift, [um [expr {abs($x - $px) + abs($y - $py)}]])}]
    }
  }
}

# test case: one lattice row of clusters left out, the middle one unless REACH_DROP_ROW names it
if {[info exists ::env(REACH_DROP_ROW)]} {
  set heights [lsort -integer -unique [lmap index [dict keys $clusters] {
    lindex [[odb::dbStringProperty_find [$block findInst spare_${index}_tie] spare_centre] getValue] 1
  }]]
  set row $::env(REACH_DROP_ROW)
  if {$row eq ""} {
    set row [expr {[llength $heights] / 2}]
  }
  set height [lindex $heights $row]
  set dropped 0
  foreach index [dict keys $clusters] {
    set planned [[odb::dbStringProperty_find [$block findInst spare_${index}_tie] spare_centre] getValue]
    if {[lindex $planned 1] == $height} {
      dict unset clusters $index
      incr dropped
    }
  }
  puts "region reach: test case, $dropped clusters of lattice row $row at y [format %.2f [um $height]] um left out"
}

# reach of every cell
set cells {}
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match spare_* [$inst getName]] || [$master getType] ne "CORE"
      || [regexp {__(tapvpwrvgnd|fill|decap|diode)} [$master getName]]} {
    continue
  }
  if {![$inst isPlaced]} {
    incr unplaced
    continue
  }
  lappend cells $inst
}
if {[llength $cells] == 0 || $unplaced > 0} {
  error "region reach: [llength $cells] placed cells and $unplaced unplaced ones"
}
set stages {}
dict for {index roles} $clusters {
  lappend stages {*}[centre [dict get $roles flop]] {*}[centre [dict get $roles buf]]
}
set far {}
set worst 0
foreach inst $cells {
  lassign [centre $inst] x y
  set best ""
  foreach {fx fy bx by} $stages {
    set gap [expr {max(abs($x - $fx) + abs($y - $fy), abs($x - $bx) + abs($y - $by))}]
    if {$best eq "" || $gap < $best} {
      set best $gap
    }
  }
  set worst [expr {max($worst, $best)}]
  if {[um $best] > $spare_reach_um} {
    lappend far [list [$inst getName] [um $best]]
  }
}
set worst [um $worst]

# The duplicate check's slack is read before the tap item, which leaves its nets with lumped
# loads in place of their wires.
set duplicate [duplicate_check_slack]

# The same check with every sized tap driver back at its cell from before the sizing, on the
# same wires, gives the sizing's own cost.
set duplicate_bar [expr {[info exists ::env(REACH_DUPLICATE_BAR)] ? $::env(REACH_DUPLICATE_BAR) : 0.1}]
set sized {}
foreach inst [$block getInsts] {
  set unsized [odb::dbStringProperty_find $inst tap_unsized]
  if {$unsized ne "NULL"} {
    lappend sized $inst [$unsized getValue] [[$inst getMaster] getName]
  }
}
if {[llength $sized] == 0} {
  error "region reach: no tap driver carries its unsized cell"
}
set swapped 0
foreach {inst before after} $sized {
  if {$before ne $after} {
    $inst setDoNotTouch 0
    replace_cell [get_cells [$inst getName]] [get_lib_cells $before]
    incr swapped
  }
}
set duplicate_unsized [duplicate_check_slack]
foreach {inst before after} $sized {
  if {$before ne $after} {
    replace_cell [get_cells [$inst getName]] [get_lib_cells $after]
    $inst setDoNotTouch 1
  }
}
set duplicate_cost [expr {$duplicate_unsized - $duplicate}]

# test case: a bar 5 ps under the cost that this layout shows
if {[info exists ::env(REACH_DUPLICATE_UNDER)]} {
  set duplicate_bar [expr {$duplicate_cost - 0.005}]
  puts "region reach: test case, the duplicate check's bar is [format %.3f $duplicate_bar] ns"
}

# tap drivers
set tap_nets [region_tap_nets]
if {[dict size $tap_nets] == 0} {
  error "region reach: no tap nets"
}

# test case: the driver of the widest tap net that has a smaller size, at its smallest size
if {[info exists ::env(REACH_FORCE_SMALLEST)]} {
  set forced ""
  set widest [lsort -integer -decreasing -index 0 [lmap net [dict keys $tap_nets] {
    list [llength [$net getITerms]] $net
  }]]
  foreach entry $widest {
    set net [lindex $entry 1]
    set driver [tap_driver $net]
    set smallest [lindex [tap_sizes [[$driver getMaster] getName]] 0]
    if {$smallest ne [[$driver getMaster] getName]} {
      set forced $net
      break
    }
  }
  if {$forced eq ""} {
    error "region reach: every tap driver is at its smallest size"
  }
  unset_dont_touch [get_cells [$driver getName]]
  replace_cell [get_cells [$driver getName]] [get_lib_cells $smallest]
  puts "region reach: test case, the driver of [$forced getName] is $smallest"
}

set tap_fails {}
set tap_worst 0.0
set tap_count [dict create]
dict for {net part} $tap_nets {
  dict incr tap_count $part
  set slew [tap_slew $net $tap_branch_load]
  set tap_worst [expr {max($tap_worst, $slew)}]
  if {$slew > $tap_slew_limit} {
    lappend tap_fails [list [$net getName] $part [[[tap_driver $net] getMaster] getName] $slew]
  }
}


# Drive of each cluster's buf_4 and inv_2, measured in place: a probe port with the gates'
# input slew drives one of the cluster's other gates, whose output reaches the stage over the
# cluster's wire, and the stage drives the branch and three inputs. The slowest gate counts.
# The spares lose their ties and dont_touch here, so this comes last.
set largest_input 0.0
foreach {side kinds} $region_spare_rows {
  foreach kind $kinds {
    foreach pin [get_lib_pins ${spare_library}__$kind/*] {
      if {[get_property $pin direction] eq "input" && [get_property $pin name] ni {CLK SCE SCD RESET_B}} {
        set largest_input [expr {max($largest_input, [get_property $pin capacitance])}]
      }
    }
  }
}
set stage_load [expr {$tap_branch_load + $branch_inputs * $largest_input}]

set probe_net [odb::dbNet_create $block reach_probe]
set probe_port [odb::dbBTerm_create $probe_net reach_probe]
$probe_port setIoType INPUT
set_input_transition $gate_input_slew [get_ports reach_probe]
set inside_net [odb::dbNet_create $block reach_inside]
set branch_net [odb::dbNet_create $block reach_branch]

proc detach {inst} {
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm getSigType] eq "SIGNAL"} {
      $net setDoNotTouch 0
      $iterm disconnect
    }
  }
}

# test case: the first cluster's inv_2 one size smaller
if {[info exists ::env(REACH_WEAK_STAGE)]} {
  set stage [dict get [dict get $clusters [lindex [lsort -integer [dict keys $clusters]] 0]] inv]
  $stage setDoNotTouch 0
  replace_cell [get_cells [$stage getName]] [get_lib_cells ${spare_library}__inv_1]
  puts "region reach: test case, [$stage getName] is ${spare_library}__inv_1"
}

set drive_fails {}
set drive_worst [dict create buf 0.0 inv 0.0]
dict for {index roles} $clusters {
  foreach role {buf inv} {
    set stage [dict get $roles $role]
    set stage_name [$stage getName]
    set slowest 0.0
    foreach gate [dict get $members $index] {
      if {$gate eq $stage || ![regexp {^spare_\d+_(nand2|nor2|inv)_\d+$} [$gate getName]]} {
        continue
      }
      foreach inst [list $gate $stage] {
        detach $inst
      }
      foreach iterm [$gate getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $probe_net
        } elseif {[$iterm isOutputSignal]} {
          $iterm connect $inside_net
        }
      }
      foreach iterm [$stage getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $inside_net
        } elseif {[$iterm isOutputSignal]} {
          $iterm connect $branch_net
          set output [get_pins $stage_name/[[$iterm getMTerm] getName]]
        }
      }
      set_load $inside_load [get_nets reach_inside]
      set_load $stage_load [get_nets reach_branch]
      set slowest [expr {max($slowest, [get_property $output slew_max])}]
      detach $gate
      detach $stage
    }
    if {$slowest == 0.0} {
      error "region reach: no gate drives $stage_name in its cluster"
    }
    dict set drive_worst $role [expr {max([dict get $drive_worst $role], $slowest)}]
    if {$slowest > $tap_slew_limit} {
      lappend drive_fails [list $stage_name [[$stage getMaster] getName] $slowest]
    }
  }
}

# Tap nets that signoff/pending names in its region-reach rows leave the check open rather
# than failed, as sign-off treats its own pending items.
set pending_nets {}
set pending_file signoff/pending
if {[info exists ::env(REACH_PENDING)]} {
  set pending_file $::env(REACH_PENDING)
}
if {[file exists $pending_file]} {
  set handle [open $pending_file]
  foreach line [split [read $handle] "\n"] {
    if {[lindex $line 0] eq "region-reach"} {
      lappend pending_nets {*}[regexp -all -inline {[^\s,;()]+} $line]
    }
  }
  close $handle
}

# report
set failed 0
set open 0
set report [open $::env(REACH_REPORT) w]
puts $report "region reach of [file tail $::env(REACH_DB)] at [file rootname [file tail $slow_lib]], $wires"
puts $report [format "clusters: %d checked of %d, their flip-flops and buf_4 up to %.1f um from the planned point" \
  [dict size $clusters] [dict size $members] $drift]
if {[llength $malformed] > 0} {
  set failed 1
  puts $report "FAIL [llength $malformed] clusters do not hold the cells of the plan: [join $malformed {, }]"
}
puts $report [format "cells: %d, farthest %.1f um from the nearest cluster's flip-flop and buf_4 (limit %.0f um)" \
  [llength $cells] $worst $spare_reach_um]
if {[llength $far] > 0} {
  set failed 1
  puts $report "FAIL [llength $far] cells lie more than $spare_reach_um um from every cluster's flip-flop and buf_4:"
  foreach entry [lrange [lsort -real -decreasing -index 1 $far] 0 19] {
    puts $report [format "  %-48s %.1f um" {*}$entry]
  }
}
puts $report [format "output stages, the slowest buffer %.3f ns and inverter %.3f ns into %.1f fF (limit %.1f ns)" \
  [dict get $drive_worst buf] [dict get $drive_worst inv] [expr {$stage_load * 1000}] $tap_slew_limit]
if {[llength $drive_fails] > 0} {
  set failed 1
  puts $report "FAIL [llength $drive_fails] output stages cannot drive the branch and $branch_inputs inputs:"
  foreach entry [lsort -real -decreasing -index 2 $drive_fails] {
    puts $report [format "  %-20s %-26s %.3f ns" {*}$entry]
  }
}
puts $report [format "tap drivers: %d (%s), worst %.3f ns with %.0f fF added (limit %.1f ns)" \
  [dict size $tap_nets] [join [lmap {part count} $tap_count {format "%s %d" $part $count}] {, }] \
  $tap_worst [expr {$tap_branch_load * 1000}] $tap_slew_limit]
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
    puts $report "FAIL [llength $tap_fails] tap drivers cannot take the branch,\
      [expr {[llength $tap_fails] - $listed}] of them not listed in signoff/pending:"
  }
  foreach entry [lsort -real -decreasing -index 3 $tap_fails] {
    puts $report [format "  %-28s %-9s %-28s %.3f ns" {*}$entry]
  }
}
puts $report [format "duplicate check setup slack: %.3f ns as built, %.3f ns with %d sized tap drivers at their\
  unsized cells, cost %.3f ns (limit %.3f ns)" $duplicate $duplicate_unsized $swapped $duplicate_cost $duplicate_bar]
if {$duplicate_cost > $duplicate_bar + 1e-6} {
  set failed 1
  puts $report "FAIL the tap sizing costs the duplicate check [format %.3f $duplicate_cost] ns of setup slack"
}
set verdict [expr {$failed ? "FAIL" : ($open ? "OPEN" : "PASS")}]
puts $report "REGION REACH $verdict"
close $report
puts "region reach: $verdict, see $::env(REACH_REPORT)"
if {$failed} {
  exit 1
}
