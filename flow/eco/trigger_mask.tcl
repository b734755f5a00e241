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

# Lookups that fail loudly. Names are matched without the escapes of their brackets.
proc find_inst {pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "trigger_mask: [llength $found] instances match $pattern"
  }
  return [lindex $found 0]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "trigger_mask: [$inst getName]/$pin is not connected"
  }
  return $net
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "trigger_mask: net [$net getName] has no cell driver"
}

proc expect_master {inst pattern} {
  set master [[$inst getMaster] getName]
  if {![string match $pattern $master]} {
    error "trigger_mask: [$inst getName] is $master, not $pattern"
  }
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  lassign $a ax ay
  lassign $b bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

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

# write select of CTRL: the enable register's D is o22a(A1 = select, A2 = enable, B1 = data,
# B2 = not select)
set enable_reg [find_inst {u_reg_file.enable$*}]
set enable_mux [net_driver [pin_net $enable_reg D]]
expect_master $enable_mux *__o22a_*
set write_select [pin_net $enable_mux A1]
set write_select_n [pin_net $enable_mux B2]
set select_inverter [net_driver $write_select]
expect_master $select_inverter *__inv_*
if {[pin_net $select_inverter A] ne $write_select_n} {
  error "trigger_mask: [$write_select getName] is not the inverse of [$write_select_n getName]"
}

# CTRL read select: the other input of the nand2 that forms the write select
set select_nand [net_driver $write_select_n]
expect_master $select_nand *__nand2_*
set read_select ""
foreach pin {A B} {
  if {[string match *__and3_* [[[net_driver [pin_net $select_nand $pin]] getMaster] getName]]} {
    set read_select [pin_net $select_nand $pin]
  }
}
if {$read_select eq ""} {
  error "trigger_mask: no and3 decode drives [$select_nand getName]"
}

# the spare cluster nearest the register file
set best ""
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\d+)_tie$} [$inst getName] -> index]} {
    set gap [distance [centre $inst] [centre $enable_reg]]
    if {$best eq "" || $gap < $best} {
      set best $gap
      set cluster $index
    }
  }
}
puts "trigger_mask: spare cluster $cluster, [format %.0f [expr {double($best) / $units}]] um from the register file"
set mask_reg [find_inst spare_${cluster}_flop_0]
set hold_mux [find_inst spare_${cluster}_mux2_0]
set tie_low [pin_net [find_inst spare_${cluster}_tie] LO]
set tie_high [pin_net [find_inst spare_${cluster}_tie] HI]

# write data bit 1: the net of its buffer tree with a pin nearest the hold mux
set data_flop [find_inst {u_reg_port.request_wdata\[1\]$*}]
set data_nets [list [pin_net $data_flop Q]]
set data_net ""
set best ""
for {set index 0} {$index < [llength $data_nets]} {incr index} {
  set net [lindex $data_nets $index]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {__(buf|clkbuf|bufbuf)_\d+$} [[$inst getMaster] getName]]} {
      lappend data_nets [pin_net $inst X]
    }
    set gap [distance [centre $inst] [centre $hold_mux]]
    if {$inst ne $data_flop && ($best eq "" || $gap < $best)} {
      set best $gap
      set data_net $net
    }
  }
}
puts "trigger_mask: write data [$data_net getName], [format %.0f [expr {double($best) / $units}]] um from the hold mux"

# core reset: the leaf of the core reset tree with a register nearest the mask register
set reset_net ""
set best ""
foreach net [$block getNets] {
  if {![string match tree_core_rst_n_* [$net getName]]} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "RESET_B"} {
      set gap [distance [centre [$iterm getInst]] [centre $mask_reg]]
      if {$best eq "" || $gap < $best} {
        set best $gap
        set reset_net $net
      }
    }
  }
}
puts "trigger_mask: core reset leaf [$reset_net getName], [format %.0f [expr {double($best) / $units}]] um from the mask register"

# trigger: station_code[0] feeds only the trigger, and its scan output stays on it
set code_reg [find_inst {u_ctrl.station_code\[0\]$*}]
set code_net [pin_net $code_reg Q]
set code_loads {}
foreach iterm [$code_net getITerms] {
  if {![$iterm isOutputSignal] && [[$iterm getMTerm] getName] ne "SCD"} {
    lappend code_loads [list [$iterm getInst] [[$iterm getMTerm] getName]]
  }
}

# read data bit 1: core_rdata[1] takes a21oi(A1, A2, B1 = write) through a buffer
set rdata_reg [find_inst {u_reg_file.core_rdata\[1\]$*}]
set rdata_buffer [net_driver [pin_net $rdata_reg D]]
set rdata_gate [net_driver [pin_net $rdata_buffer A]]
expect_master $rdata_gate *__a21oi_*
set rdata_term [pin_net $rdata_gate A1]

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
set readback_term [odb::dbNet_create $block eco_l1_mask_read]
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

set handle [open $eco_dir/reports/removed.txt w]
foreach row $removed {
  puts $handle [join $row \t]
}
close $handle

write_db $eco_dir/connect.odb
write_def $eco_dir/connect.def
puts "trigger_mask: [llength $eco_nets] nets changed, [llength $rewired_nets] of them rewired"
