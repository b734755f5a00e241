# Trigger mask (CTRL[1]) on the routed 1.1 top: rewires two spare cells of the north strip,
# puts three new cells in place of fill, and writes the changed connectivity. Routing follows in
# route.tcl.
#
# The mask register and its write-hold mux are the spare flip-flop and mux of the cluster
# nearest the register file. The mask then has to reach the trigger gate and the read mux 120 um
# further south, where the routed 1.1 top leaves the new nets only long detours. No spare drives
# that far within the 0.5 ns transition limit, and the CTRL read select (an and3_1) cannot reach
# the cluster, so the fallback applies: a buf_4 beside the register drives the mask south, an
# and2b_4 beside the trigger's loads gates the trigger, and an o2bb2a_1 on the bit-1 term of the
# read mux reads the mask back. runs/release_1_2.rst gives the study and the measured routes.

set top_corners {}
source flow/top/libraries.tcl
set eco_dir $::env(ECO_DIR)
read_db $::env(RESULTS_DIR)/final.odb
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

source flow/eco/find.tcl

# Every net whose pins change is listed. A net that only gains pins keeps its wiring, and the
# router adds the branches; any other loses its wiring and is routed anew.
set eco_nets {}
set rewired_nets {}
proc touch {net {kind grown}} {
  if {[lsearch -exact $::eco_nets [$net getName]] < 0} {
    lappend ::eco_nets [$net getName]
  }
  if {$kind ne "grown" && [lsearch -exact $::rewired_nets [$net getName]] < 0} {
    lappend ::rewired_nets [$net getName]
  }
}

# Spares and planned trees are dont_touch against repair; the flag is lifted for the edit.
proc move_pin {inst pin net} {
  $inst setDoNotTouch 0
  $net setDoNotTouch 0
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $old setDoNotTouch 0
    touch $old rewired
    $iterm disconnect
  }
  $iterm connect $net
  if {[$net getWire] eq "NULL" || [$iterm isOutputSignal]} {
    touch $net rewired
  } else {
    touch $net
  }
}

# New cells go in place of a run of abutting fill cells of exactly their width, within reach of
# their loads. A gap under met1 or met2 wiring can leave the new pins no way in but long
# detours, so by default the run with the least of it is taken, and the nearest of equals. A
# cell whose nets have weak drivers takes the nearest run instead.
set removed {}
proc fill_runs {width} {
  set rows [dict create]
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
      lassign [$inst getLocation] x y
      dict lappend rows $y [list $x [[$inst getMaster] getWidth] $inst]
    }
  }
  set runs {}
  dict for {y cells} $rows {
    set cells [lsort -integer -index 0 $cells]
    for {set first 0} {$first < [llength $cells]} {incr first} {
      set span 0
      set members {}
      set next [lindex $cells $first 0]
      for {set index $first} {$index < [llength $cells] && $span < $width} {incr index} {
        lassign [lindex $cells $index] x cell_width inst
        if {$x != $next} {
          break
        }
        lappend members $inst
        incr span $cell_width
        set next [expr {$x + $cell_width}]
      }
      if {$span == $width} {
        lappend runs $members
      }
    }
  }
  return $runs
}

proc wire_cover {runs} {
  set cover [dict create]
  set boxes {}
  foreach run $runs {
    set first [[lindex $run 0] getBBox]
    set last [[lindex $run end] getBBox]
    lappend boxes [list [$first xMin] [$first yMin] [$last xMax] [$last yMax]]
  }
  set iterator [odb::new_dbWireShapeItr]
  set shape [odb::new_dbShape]
  foreach net [$::block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    odb::dbWireShapeItr_begin $iterator $wire
    while {[odb::dbWireShapeItr_next $iterator $shape]} {
      if {[$shape isVia] || [[$shape getTechLayer] getName] ni {met1 met2}} {
        continue
      }
      set segment [$shape getBox]
      foreach box $boxes run $runs {
        lassign $box x1 y1 x2 y2
        set width [expr {min([$segment xMax], $x2) - max([$segment xMin], $x1)}]
        set height [expr {min([$segment yMax], $y2) - max([$segment yMin], $y1)}]
        if {$width > 0 && $height > 0} {
          dict incr cover $run [expr {max($width, $height)}]
        }
      }
    }
  }
  return $cover
}

proc new_cell {master_name name target reach_um {choice clear}} {
  set master [[ord::get_db] findMaster $master_name]
  set reach [expr {$reach_um * $::units}]
  set runs {}
  foreach run [fill_runs [$master getWidth]] {
    if {[distance [centre [lindex $run 0]] $target] <= $reach} {
      lappend runs $run
    }
  }
  if {[llength $runs] == 0} {
    error "trigger_mask: no fill run for $master_name within $reach_um um"
  }
  set cover [wire_cover $runs]
  set chosen ""
  foreach run $runs {
    set wire [expr {[dict exists $cover $run] ? [dict get $cover $run] : 0}]
    set score [list $wire [distance [centre [lindex $run 0]] $target]]
    if {$choice eq "nearest"} {
      set score [lreverse $score]
    }
    if {$chosen eq "" || [lindex $score 0] < [lindex $best 0]
        || ([lindex $score 0] == [lindex $best 0] && [lindex $score 1] < [lindex $best 1])} {
      set best $score
      set chosen $run
      set chosen_wire $wire
      set chosen_distance [distance [centre [lindex $run 0]] $target]
    }
  }
  lassign [[lindex $chosen 0] getLocation] x y
  set orient [[lindex $chosen 0] getOrient]
  foreach fill $chosen {
    lappend ::removed [list [$fill getName] [[$fill getMaster] getName] $name]
    odb::dbInst_destroy $fill
  }
  set inst [odb::dbInst_create $::block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  puts [format "trigger_mask: %s (%s) in place of %d fill cells, %.1f um from its target, %d nm of met1 and met2 over it" \
    $name $master_name [llength $chosen] [expr {double($chosen_distance) / $::units}] $chosen_wire]
  return $inst
}

proc load_centre {loads} {
  set x 0
  set y 0
  foreach load $loads {
    lassign [centre [lindex $load 0]] load_x load_y
    incr x $load_x
    incr y $load_y
  }
  return [list [expr {$x / [llength $loads]}] [expr {$y / [llength $loads]}]]
}

set mask_driver [new_cell sky130_fd_sc_hd__buf_4 eco_l1_mask_buffer [centre $mask_reg] 50]
set trigger_gate [new_cell sky130_fd_sc_hd__and2b_4 eco_trigger_gate [load_centre $code_loads] 50]
# The read-back's inputs come from an and3_1 and a buf_1, so it takes the fill nearest the read
# mux, where both wires already end.
set readback [new_cell sky130_fd_sc_hd__o2bb2a_1 eco_l1_mask_read [centre $rdata_gate] 25 nearest]

# mask register: D from the hold mux, reset from the core tree; clock, scan data, scan enable
# and its output keep their places in the tree and the chain
set mask_next [odb::dbNet_create $block eco_l1_mask_next]
set mask_net [pin_net $mask_reg Q]
set mask_south [odb::dbNet_create $block eco_l1_mask]
move_pin $mask_reg D $mask_next
move_pin $mask_reg RESET_B $reset_net
move_pin $hold_mux S $write_select
move_pin $hold_mux A0 $mask_net
move_pin $hold_mux A1 $data_net
move_pin $hold_mux X $mask_next
move_pin $mask_driver A $mask_net
move_pin $mask_driver X $mask_south

# trigger gate: and2b(A_N = mask, B = station_code[0]) takes over the flag's loads
set trigger [odb::dbNet_create $block eco_trigger]
move_pin $trigger_gate A_N $mask_south
move_pin $trigger_gate B $code_net
move_pin $trigger_gate X $trigger
foreach load $code_loads {
  move_pin {*}$load $trigger
}

# read-back: o2bb2a(A1_N = CTRL read select, A2_N = mask, B1 = B2 = bit-1 term) into the read
# mux, which reads bit 1 as 1 where the term is 0
set readback_term [odb::dbNet_create $block eco_read_bit1]
move_pin $readback A1_N $read_select
move_pin $readback A2_N $mask_south
move_pin $readback B1 $rdata_term
move_pin $readback B2 $rdata_term
move_pin $readback X $readback_term
move_pin $rdata_gate A1 $readback_term
global_connect

# The tie nets lose pins too, so they are rerouted with the rest.
touch $tie_low rewired
touch $tie_high rewired
foreach name $rewired_nets {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# records
file mkdir $eco_dir/reports
set handle [open $eco_dir/eco_nets.txt w]
puts $handle [join [lsort $eco_nets] \n]
close $handle
set handle [open $eco_dir/eco_rewired.txt w]
puts $handle [join [lsort $rewired_nets] \n]
close $handle

set handle [open $eco_dir/reports/cells.rpt w]
puts $handle "cell\tmaster\tx_um\ty_um\tfunction"
proc cell_row {handle inst function} {
  lassign [$inst getLocation] x y
  puts $handle [format "%s\t%s\t%.2f\t%.2f\t%s" [$inst getName] [[$inst getMaster] getName] \
    [expr {double($x) / $::units}] [expr {double($y) / $::units}] $function]
}
cell_row $handle $mask_reg "l1_mask register (spare)"
cell_row $handle $hold_mux "l1_mask write hold (spare)"
cell_row $handle $mask_driver "l1_mask driver to the trigger gate and the read mux (new)"
cell_row $handle $trigger_gate "trigger gate (new)"
cell_row $handle $readback "read-back into bit 1 (new)"
close $handle

# spares used and left, cluster by cluster
set used [dict create [$mask_reg getName] "l1_mask register" [$hold_mux getName] "l1_mask write hold"]
set left [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\d+)_([a-z0-9]+)_\d+$} [$inst getName] -> index kind] && ![dict exists $used [$inst getName]]} {
    dict update left $index kinds {
      dict incr kinds $kind
    }
  }
}
set handle [open $eco_dir/reports/spares.rpt w]
puts $handle "spares used"
dict for {name function} $used {
  regexp {^spare_(\d+)_} $name -> index
  puts $handle [format "  %-20s cluster %-3s %-28s %s" $name $index [[[$block findInst $name] getMaster] getName] $function]
}
puts $handle "spares left, by cluster"
foreach index [lsort -integer [dict keys $left]] {
  set kinds [dict get $left $index]
  set total 0
  foreach count [dict values $kinds] {
    incr total $count
  }
  puts $handle [format "  cluster %-3s %3d: %s" $index $total [join [lmap {kind count} $kinds {format "%d %s" $count $kind}] ", "]]
}
close $handle

set handle [open $eco_dir/reports/removed.txt w]
foreach row $removed {
  puts $handle [join $row \t]
}
close $handle

write_db $eco_dir/connect.odb
write_def $eco_dir/connect.def
puts "trigger_mask: [llength $eco_nets] nets changed, [llength $rewired_nets] of them rewired"
