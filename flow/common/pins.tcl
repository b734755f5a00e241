# Pins on tracks along the die edge, and the registers beside them

# Tracks of a layer across its preferred direction: {first pitch count} in microns.
proc pin_tracks {layer_name} {
  set block [ord::get_db_block]
  set layer [[$block getTech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  if {$grid eq "NULL" || $grid eq ""} {
    error "no tracks on $layer_name"
  }
  if {[$layer getDirection] eq "VERTICAL"} {
    set pattern [$grid getGridPatternX 0]
  } else {
    set pattern [$grid getGridPatternY 0]
  }
  lassign $pattern origin count step
  set dbu [$block getDbUnitsPerMicron]
  return [list [expr {double($origin) / $dbu}] [expr {double($step) / $dbu}] $count]
}

# Track nearest to a coordinate, in microns.
proc pin_track_near {layer_name coordinate} {
  lassign [pin_tracks $layer_name] first pitch count
  set index [expr {round(($coordinate - $first) / $pitch)}]
  set index [expr {max(0, min($count - 1, $index))}]
  return [expr {$first + $index * $pitch}]
}

# One pin at a coordinate along an edge (north, south, west, east), of the layer's least width
# and the given length into the die.
proc place_edge_pin {name layer_name edge coordinate {length 1.0}} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]
  set width [expr {double([[[$block getTech] findLayer $layer_name] getWidth]) / $dbu}]
  set inset [expr {$length / 2.0}]
  set coordinate [pin_track_near $layer_name $coordinate]
  switch $edge {
    north { set location [list $coordinate [expr {double([$die yMax]) / $dbu - $inset}]] }
    south { set location [list $coordinate [expr {double([$die yMin]) / $dbu + $inset}]] }
    west  { set location [list [expr {double([$die xMin]) / $dbu + $inset}] $coordinate] }
    east  { set location [list [expr {double([$die xMax]) / $dbu - $inset}] $coordinate] }
    default { error "unknown edge $edge" }
  }
  if {$edge in {north south}} {
    set size [list $width $length]
  } else {
    set size [list $length $width]
  }
  place_pin -pin_name $name -layer $layer_name -location $location -pin_size $size
  return $coordinate
}

# A row of pins from a start coordinate, a whole number of tracks apart; a negative step
# runs the row towards lower coordinates. Returns the coordinate after the last pin.
proc place_pin_row {names layer_name edge start step_tracks} {
  lassign [pin_tracks $layer_name] first pitch count
  set position [pin_track_near $layer_name $start]
  foreach name $names {
    place_edge_pin $name $layer_name $edge $position
    set position [expr {$position + $step_tracks * $pitch}]
  }
  return $position
}

# A row of pins spread evenly over a stretch of the edge.
proc spread_pin_row {names layer_name edge from to} {
  lassign [pin_tracks $layer_name] first pitch count
  set slots [llength $names]
  set step_tracks [expr {max(1, int(floor(($to - $from) / $slots / $pitch)))}]
  set start [expr {$from + ($to - $from - ($slots - 1) * $step_tracks * $pitch) / 2.0}]
  return [place_pin_row $names $layer_name $edge $start $step_tracks]
}

# Bits of a port as the netlist has them, from low to high; a scalar port is its own list.
proc port_bits {name} {
  set block [ord::get_db_block]
  if {[$block findBTerm $name] ne "NULL"} {
    return [list $name]
  }
  set prefix "$name\["
  set found {}
  foreach bterm [$block getBTerms] {
    set bterm_name [$bterm getName]
    if {[string first $prefix $bterm_name] == 0} {
      set bit [string range $bterm_name [string length $prefix] end-1]
      if {[string is integer -strict $bit]} {
        lappend found [list $bit $bterm_name]
      }
    }
  }
  if {$found eq {}} {
    error "no port $name"
  }
  return [lmap entry [lsort -integer -index 0 $found] {lindex $entry 1}]
}

# Buffers and inverters that layout may have put between a port and its register.
proc pin_is_repeater {inst} {
  return [regexp {__(buf|clkbuf|inv|clkinv|dlygate|dlymetal)[0-9a-z]*_[0-9]+$} [[$inst getMaster] getName]]
}

# Centre of a port's pin, and the edge that it stands on.
proc pin_place {bterm} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[$box yMax] >= [$die yMax]} {
    set edge north
  } elseif {[$box yMin] <= [$die yMin]} {
    set edge south
  } elseif {[$box xMin] <= [$die xMin]} {
    set edge west
  } else {
    set edge east
  }
  return [list $x $y $edge]
}

# Flip-flops that register an input port or drive an output port, with the place of that
# pin. Where a flip-flop touches both, the output's pin counts.
proc port_registers {} {
  set block [ord::get_db_block]
  set found [dict create]
  foreach direction {INPUT OUTPUT} {
    foreach bterm [$block getBTerms] {
      set net [$bterm getNet]
      if {[$bterm getIoType] ne $direction || $net eq "NULL" || [$bterm getSigType] ne "SIGNAL"} {
        continue
      }
      set place [pin_place $bterm]
      if {$direction eq "INPUT"} {
        set nets [list $net]
        while {$nets ne {}} {
          set nets [lassign $nets current]
          foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} {
              continue
            }
            set inst [$iterm getInst]
            if {[[$inst getMaster] isSequential] && [[$iterm getMTerm] getName] eq "D"} {
              dict set found $inst $place
            } elseif {[pin_is_repeater $inst]} {
              foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                  lappend nets [$output getNet]
                }
              }
            }
          }
        }
      } else {
        while {$net ne "NULL"} {
          set driver [$net getFirstOutput]
          if {$driver eq "NULL"} {
            break
          }
          set inst [$driver getInst]
          if {[[$inst getMaster] isSequential] && [[$driver getMTerm] getName] in {Q Q_N}} {
            dict set found $inst $place
            break
          }
          if {![pin_is_repeater $inst]} {
            break
          }
          set net "NULL"
          foreach input [$inst getITerms] {
            if {[$input isInputSignal]} {
              set net [$input getNet]
            }
          }
        }
      }
    }
  }
  return $found
}

# Moves each port's register to the core's edge beside its pin, with a placement status
# (FIRM to hold them through global placement, PLACED for legal placement to settle them).
# Returns the registers.
proc place_port_registers {status} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set registers [port_registers]
  dict for {inst place} $registers {
    lassign $place x y edge
    set master [$inst getMaster]
    set width [$master getWidth]
    set height [$master getHeight]
    switch $edge {
      north { set y [expr {[$core yMax] - $height}] }
      south { set y [$core yMin] }
      west  { set x [$core xMin] }
      east  { set x [expr {[$core xMax] - $width}] }
    }
    if {$edge in {north south}} {
      set x [expr {$x - $width / 2}]
    } else {
      set y [expr {$y - $height / 2}]
    }
    set x [expr {max([$core xMin], min([$core xMax] - $width, $x))}]
    set y [expr {max([$core yMin], min([$core yMax] - $height, $y))}]
    $inst setLocation $x $y
    $inst setPlacementStatus $status
  }
  return [dict keys $registers]
}

# Moves the buffer that drives each output port to the core's edge beside its pin, and keeps
# it from being resized or removed, so that the pin's slew does not hang on the region's own
# wire or on a small cell. Returns the buffers.
proc place_output_buffers {master_name} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set buffers {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL" || [$bterm getSigType] ne "SIGNAL"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master getName] ne $master_name} {
      continue
    }
    lassign [pin_place $bterm] x y edge
    set width [$master getWidth]
    set height [$master getHeight]
    switch $edge {
      north { set y [expr {[$core yMax] - $height}] }
      south { set y [$core yMin] }
      west  { set x [$core xMin] }
      east  { set x [expr {[$core xMax] - $width}] }
    }
    if {$edge in {north south}} {
      set x [expr {$x - $width / 2}]
    } else {
      set y [expr {$y - $height / 2}]
    }
    set x [expr {max([$core xMin], min([$core xMax] - $width, $x))}]
    set y [expr {max([$core yMin], min([$core yMax] - $height, $y))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend buffers [$inst getName]
  }
  if {$buffers ne {}} {
    set_dont_touch [get_cells $buffers]
  }
  return $buffers
}
