# Scan flip-flops and chains, by database edits

# Scan twin of a flip-flop master (dfrtp_1 to sdfrtp_1, edfxtp_1 to sedfxtp_1), or "" if it has none.
proc scan_twin {master} {
  if {![regsub {__(e?df[a-z]+_[0-9]+)$} [$master getName] {__s\1} twin_name]} {
    return ""
  }
  set twin [[ord::get_db] findMaster $twin_name]
  if {$twin eq "NULL"} {
    return ""
  }
  return $twin
}

proc port_net {port} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "no port $port"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $port]
    $bterm connect $net
  }
  return $net
}

# Every flip-flop becomes its scan twin in place. SCE joins the enable port, and SCD stays
# open until the chains are stitched.
proc scan_swap_flops {enable_port} {
  set block [ord::get_db_block]
  set enable_net [port_net $enable_port]
  set swapped 0
  foreach inst [$block getInsts] {
    set twin [scan_twin [$inst getMaster]]
    if {$twin eq ""} {
      continue
    }
    if {[$twin findMTerm CLK_N] ne "NULL"} {
      error "[$inst getName]: falling-edge flip-flops are not stitched"
    }
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
        lappend connections [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections {
      [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SCE] connect $enable_net
    incr swapped
  }
  return $swapped
}

# Scan flip-flops of the design; clock gates have SCE but no SCD.
proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
      lappend flops $inst
    }
  }
  return $flops
}

proc scan_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Groups of equal size by x, west to east.
proc scan_groups {flops count} {
  set keyed [lmap flop $flops {list [lindex [scan_centre $flop] 0] $flop}]
  set sorted [lmap entry [lsort -integer -index 0 $keyed] {lindex $entry 1}]
  set total [llength $sorted]
  set groups {}
  for {set group 0} {$group < $count} {incr group} {
    set first [expr {$group * $total / $count}]
    set last [expr {($group + 1) * $total / $count - 1}]
    lappend groups [lrange $sorted $first $last]
  }
  return $groups
}

# Bands of rows, taken downwards or upwards, each band run in the other direction from the last.
proc scan_bands {flops band_height downwards} {
  set bands [dict create]
  foreach flop $flops {
    lassign [scan_centre $flop] x y
    dict lappend bands [expr {$y / $band_height}] [list $x $flop]
  }
  set order [lsort -integer [dict keys $bands]]
  if {$downwards} {
    set order [lreverse $order]
  }
  set path {}
  set eastwards 1
  foreach band $order {
    set row [lsort -integer -index 0 [dict get $bands $band]]
    if {!$eastwards} {
      set row [lreverse $row]
    }
    lappend path {*}[lmap entry $row {lindex $entry 1}]
    set eastwards [expr {!$eastwards}]
  }
  return $path
}

# Order of a chain through a group: down its western half and back up its eastern half, so
# that the chain starts and ends near the north edge.
proc scan_order {flops band_height} {
  set keyed [lmap flop $flops {list [lindex [scan_centre $flop] 0] $flop}]
  set sorted [lmap entry [lsort -integer -index 0 $keyed] {lindex $entry 1}]
  set half [expr {[llength $sorted] / 2}]
  set down [scan_bands [lrange $sorted 0 [expr {$half - 1}]] $band_height 1]
  set up [scan_bands [lrange $sorted $half end] $band_height 0]
  return [concat $down $up]
}

# Wires a chain from its scan input port through the flops to its scan output port. The
# output port gets a buffer of its own where the last Q already drives a port, and whatever
# drove the port before (a tie cell as a rule) goes if it has no other load.
proc scan_connect {chain in_port out_port buffer_master} {
  set block [ord::get_db_block]
  set previous [port_net $in_port]
  foreach flop $chain {
    set scan_input [$flop findITerm SCD]
    if {[$scan_input getNet] ne "NULL"} {
      $scan_input disconnect
    }
    $scan_input connect $previous
    set output [$flop findITerm Q]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$flop getName]_scan_q"]
      $output connect $previous
    }
  }

  set out_bterm [$block findBTerm $out_port]
  set old_net [$out_bterm getNet]
  if {$old_net ne "NULL"} {
    $out_bterm disconnect
  }
  if {[llength [$previous getBTerms]] > 0} {
    set base [string map {[ _ ] {}} $out_port]
    set port_net [odb::dbNet_create $block "${base}_scan"]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_master] "${base}_scan_buffer"]
    lassign [[lindex $chain end] getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    foreach iterm [$buffer getITerms] {
      switch [$iterm getIoType] {
        INPUT { $iterm connect $previous }
        OUTPUT { $iterm connect $port_net }
      }
    }
    set previous $port_net
  }
  $out_bterm connect $previous

  if {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0} {
    set loads [lmap iterm [$old_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {$loads eq {}} {
      foreach iterm [$old_net getITerms] {
        set driver [$iterm getInst]
        set driven 0
        foreach other [$driver getITerms] {
          if {[$other isOutputSignal] && [$other getNet] ne "NULL" && [$other getNet] ne $old_net} {
            set driven 1
          }
        }
        if {!$driven} {
          odb::dbInst_destroy $driver
        }
      }
      odb::dbNet_destroy $old_net
    }
  }
  return [llength $chain]
}

# Loads that a net reaches directly or through buffers: SCD pins and output ports.
proc scan_reach {net} {
  set found {}
  set nets [list $net]
  set visited [dict create]
  while {$nets ne {}} {
    set nets [lassign $nets current]
    if {[dict exists $visited $current]} {
      continue
    }
    dict set visited $current 1
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found port [$bterm getName]
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend found flop $inst
      } elseif {[regexp {__(buf|clkbuf|dlygate|dlymetal)[0-9a-z]*_[0-9]+$} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

# Length of a chain, followed from its scan input port; an error where it forks, breaks or
# ends elsewhere than at its scan output port.
proc scan_trace {in_port out_port} {
  set net [port_net $in_port]
  set length 0
  while {1} {
    set flops {}
    set ports {}
    foreach {kind object} [scan_reach $net] {
      if {$kind eq "flop"} {
        lappend flops $object
      } else {
        lappend ports $object
      }
    }
    if {[llength $flops] > 1} {
      error "chain $in_port forks after $length flip-flops"
    }
    if {[llength $flops] == 1} {
      incr length
      set net [[[lindex $flops 0] findITerm Q] getNet]
      if {$net eq "NULL" || $length > 1000000} {
        error "chain $in_port breaks after $length flip-flops"
      }
      continue
    }
    if {$out_port ni $ports} {
      error "chain $in_port ends after $length flip-flops without reaching $out_port"
    }
    return $length
  }
}
