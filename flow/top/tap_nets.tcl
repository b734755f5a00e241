# Nets that an ECO of the top logic would tap: the register file's decode, selects and read mux,
# and the crossing logic's command decode. Found by structure, since the netlist names only
# registers. Shared by the placement's sizing and the spare reach check.

proc tap_sequential {inst} {
  set master [$inst getMaster]
  expr {[$master isBlock] || [$master getType] ne "CORE" || [$master findMTerm CLK] ne "NULL"
        || [$master findMTerm GATE] ne "NULL"}
}

proc tap_signal_net {net} {
  expr {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [llength [$net getITerms]] <= 32}
}

# Gates that feed the given pins, back to the registers, ports and blocks.
proc tap_fanin {iterms} {
  set found [dict create]
  set front $iterms
  while {[llength $front] > 0} {
    set next {}
    foreach iterm $front {
      set net [$iterm getNet]
      if {![tap_signal_net $net]} {
        continue
      }
      foreach other [$net getITerms] {
        if {![$other isOutputSignal]} {
          continue
        }
        set inst [$other getInst]
        if {[dict exists $found $inst] || [tap_sequential $inst]} {
          continue
        }
        dict set found $inst 1
        foreach input [$inst getITerms] {
          if {[$input isInputSignal]} {
            lappend next $input
          }
        }
      }
    }
    set front $next
  }
  return [dict keys $found]
}

proc tap_passes {inst} {
  regexp {__(buf|inv|clkbuf|clkinv|bufinv|clkdlybuf4s\d+|dlygate4sd\d|dlymetal6s\ds)_\d+$} [[$inst getMaster] getName]
}

# Gates within some levels of logic after the given registers. Buffers and inverters take no
# level of their own, so that a second stage behind one keeps its loads in the list.
proc tap_fanout {insts levels} {
  set found [dict create]
  set front $insts
  for {set level 0} {$level < $levels} {incr level} {
    set next {}
    while {[llength $front] > 0} {
      set front [lassign $front inst]
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || ![tap_signal_net [$iterm getNet]]} {
          continue
        }
        foreach other [[$iterm getNet] getITerms] {
          set load [$other getInst]
          if {![$other isInputSignal] || [dict exists $found $load] || [tap_sequential $load]} {
            continue
          }
          dict set found $load 1
          if {[tap_passes $load]} {
            lappend front $load
          } else {
            lappend next $load
          }
        }
      }
    }
    set front $next
  }
  return [dict keys $found]
}

proc tap_registers {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [string map {\\ {}} [$inst getName]]] && [tap_sequential $inst]} {
      lappend found $inst
    }
  }
  return $found
}

# Output nets of the tap drivers, as a dict of net and the part it belongs to: the gates before
# the register file's settings and read data (address decode, write and read selects, read mux)
# and the gates within tap_decode_levels of the fast command's station registers. Spares and
# tie cells are left out.
proc tap_nets {} {
  upvar #0 tap_register_file register_patterns tap_command_registers command_patterns \
    tap_decode_levels levels
  set register_file {}
  foreach pattern $register_patterns {
    lappend register_file {*}[tap_registers $pattern]
  }
  set stations {}
  foreach pattern $command_patterns {
    lappend stations {*}[tap_registers $pattern]
  }
  if {[llength $register_file] == 0 || [llength $stations] == 0} {
    error "tap nets: found [llength $register_file] register file and [llength $stations] station registers"
  }

  set inputs {}
  foreach inst $register_file {
    foreach pin {D GATE} {
      set iterm [$inst findITerm $pin]
      if {$iterm ne "NULL"} {
        lappend inputs $iterm
      }
    }
  }
  set nets [dict create]
  foreach {part gates} [list register_file [tap_fanin $inputs] command_decode [tap_fanout $stations $levels]] {
    foreach inst $gates {
      if {[string match spare_* [$inst getName]] || [string match *__conb_* [[$inst getMaster] getName]]} {
        continue
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && ![dict exists $nets [$iterm getNet]]} {
          dict set nets [$iterm getNet] $part
        }
      }
    }
  }
  return $nets
}

# Output transition of a net's driver with an extra load on the net, at the slow corner. The
# wire is taken as a lumped load, its estimate plus the branch, which reads a little slower
# than the estimate's RC network. A net keeps its lumped wire afterwards, since a load set on
# a net cannot be taken back.
proc tap_slew {net load} {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [get_pins [$iterm getName]]
    }
  }
  if {$driver eq ""} {
    error "tap nets: [$net getName] has no driver"
  }
  set sta_net [get_nets [$net getName]]
  set corner [sta::cmd_corner]
  set wire [sta::capacitance_sta_ui [$sta_net wire_capacitance $corner max]]
  set_load [expr {$wire + $load}] $sta_net
  set slew [get_property $driver slew_max]
  set_load $wire $sta_net
  return $slew
}

# Drive strengths of a cell's function, weakest first, without the cells barred from use.
proc tap_sizes {master_name} {
  upvar #0 dont_use dont_use
  if {![regexp {^(.*)_(\d+)$} $master_name -> function]} {
    return [list $master_name]
  }
  set sizes {}
  foreach cell [get_lib_cells ${function}_*] {
    set name [get_name $cell]
    if {![regexp "^[string map {. \\.} $function]_(\\d+)\$" $name -> drive]} {
      continue
    }
    set barred 0
    foreach pattern $dont_use {
      if {[string match $pattern $name]} {
        set barred 1
      }
    }
    if {!$barred} {
      lappend sizes [list $drive $name]
    }
  }
  return [lmap size [lsort -integer -index 0 -unique $sizes] {lindex $size 1}]
}

proc tap_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "tap nets: [$net getName] has no driver"
}

# Sizes a net's driver up to the first size that takes the branch within the target, and
# returns whether one does.
proc size_tap_driver {net load target} {
  if {[tap_slew $net $load] <= $target} {
    return 1
  }
  set driver [tap_driver $net]
  set sizes [tap_sizes [[$driver getMaster] getName]]
  foreach name [lrange $sizes [expr {[lsearch $sizes [[$driver getMaster] getName]] + 1}] end] {
    replace_cell [get_cells [$driver getName]] [get_lib_cells $name]
    if {[tap_slew $net $load] <= $target} {
      return 1
    }
  }
  return 0
}

# The XOR cells, which synthesis keeps for the read stations, can fall short of the branch at
# their largest size (an xnor2_4 gave 0.536 ns at sign-off in run top_20_1). A tap driver of
# one is rebuilt as the buffered cell of the same function, with each input on two pins:
# xnor2 (A, B) as a2bb2o (A1_N = B1 = A, A2_N = B2 = B), (A & B) | (!A & !B), and xor2 (A, B)
# as o2bb2a with the same pins, (!A | !B) & (A | B). It keeps the old cell's place for the
# legaliser, and ::tap_rebuilt maps the old handle to the new cell for lists taken before.
# Returns whether the driver was rebuilt.
proc tap_rebuild_xor {net name} {
  set driver [tap_driver $net]
  set master [[$driver getMaster] getName]
  if {[regexp {^(.*__)xnor2_\d+$} $master -> prefix]} {
    set function a2bb2o
  } elseif {[regexp {^(.*__)xor2_\d+$} $master -> prefix]} {
    set function o2bb2a
  } else {
    return 0
  }
  set new_master [[ord::get_db] findMaster [lindex [tap_sizes ${prefix}${function}_1] 0]]
  if {$new_master eq "NULL"} {
    error "tap nets: no ${prefix}${function} cell to rebuild $master"
  }
  set a [[$driver findITerm A] getNet]
  set b [[$driver findITerm B] getNet]
  set block [ord::get_db_block]
  set rebuilt [odb::dbInst_create $block $new_master $name]
  lassign [$driver getLocation] x y
  $driver setDoNotTouch 0
  dict set ::tap_rebuilt $driver $rebuilt
  odb::dbInst_destroy $driver
  $rebuilt setLocation $x $y
  $rebuilt setPlacementStatus PLACED
  foreach {pin input} [list A1_N $a B1 $a A2_N $b B2 $b] {
    [$rebuilt findITerm $pin] connect $input
  }
  [$rebuilt findITerm X] connect $net
  return 1
}

# Sizes each tap driver up, without adding cells, until it takes the branch within the
# target. Where moves are allowed, a driver that falls short at its largest size moves to the
# middle of its loads, and a second round sizes again, also the drivers whose loads the first
# round grew. Every tap driver is then dont_touch, since the later stages' timing repair sizes
# all cells together and would take them down again. Returns {resized moved area_added misses}.
proc size_tap_drivers {load target {allow_moves 1}} {
  set nets [tap_nets]
  set before [dict create]
  dict for {net part} $nets {
    set driver [tap_driver $net]
    dict set before $driver [$driver getMaster]
  }
  unset_dont_touch [get_cells [lmap driver [dict keys $before] {$driver getName}]]

  set moved 0
  dict for {net part} $nets {
    if {[size_tap_driver $net $load $target] || !$allow_moves} {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        set box [[$iterm getInst] getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [$box yMin]
      }
    }
    set driver [tap_driver $net]
    set middle [expr {[llength $xs] / 2}]
    $driver setLocation [lindex [lsort -integer $xs] $middle] [lindex [lsort -integer $ys] $middle]
    incr moved
  }
  if {$moved > 0} {
    estimate_parasitics -placement
  }

  set misses {}
  set rebuilt 0
  dict for {net part} $nets {
    if {[size_tap_driver $net $load $target]} {
      continue
    }
    set old [tap_driver $net]
    if {$allow_moves && [tap_rebuild_xor $net tap_rebuilt_[incr ::tap_rebuilt_count]]} {
      incr rebuilt
      dict unset before $old
      dict set before [tap_driver $net] NULL
    } else {
      lappend misses [$net getName]
    }
  }
  if {$rebuilt > 0} {
    puts "tap nets: $rebuilt XOR drivers rebuilt as buffered cells"
    estimate_parasitics -placement
    set misses {}
    dict for {net part} $nets {
      if {![size_tap_driver $net $load $target]} {
        lappend misses [$net getName]
      }
    }
  }

  set_dont_touch [get_cells [lmap net [dict keys $nets] {[tap_driver $net] getName}]]

  set resized 0
  set area 0.0
  dict for {driver master} $before {
    if {$master eq "NULL"} {
      incr resized
      continue
    }
    set now [$driver getMaster]
    if {$now ne $master} {
      incr resized
      set area [expr {$area + (double([$now getWidth]) - [$master getWidth]) * [$now getHeight]}]
    }
  }
  return [list $resized $moved $area $misses]
}
