# Objects of the routed 1.3 top that the stub-mask ECO taps or cuts, found by structure, since
# the netlist names only registers. Sourced with the database read and $block and $units set.

# lookups that fail loudly
proc find_inst {pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "eco: [llength $found] instances match $pattern"
  }
  return [lindex $found 0]
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "eco: [$inst getName]/$pin is not connected"
  }
  return [$iterm getNet]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "eco: net [$net getName] has no cell driver"
}

proc master_of {inst} {
  string map {sky130_fd_sc_hd__ {}} [[$inst getMaster] getName]
}

proc expect_master {inst pattern} {
  if {![string match $pattern [master_of $inst]]} {
    error "eco: [$inst getName] is [master_of $inst], not $pattern"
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

proc microns {value} {
  format %.1f [expr {double($value) / $::units}]
}

proc is_buffer {inst} {
  regexp {^(buf|clkbuf|bufbuf|dlygate\w*|clkdlybuf\w*|dlybuf\w*)_\d+$} [master_of $inst]
}

proc loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend found $iterm
    }
  }
  return $found
}

# write select of CTRL: the enable register's D is o22a(A1 = select, A2 = enable, B1 = data,
# B2 = not select), and the select is an inverter of B2
set enable_reg [find_inst {u_reg_file.enable$*}]
set enable_mux [net_driver [pin_net $enable_reg D]]
expect_master $enable_mux o22a_*
set write_select [pin_net $enable_mux A1]
set write_select_n [pin_net $enable_mux B2]
set select_inverter [net_driver $write_select]
expect_master $select_inverter inv_*
if {[pin_net $select_inverter A] ne $write_select_n} {
  error "eco: [$write_select getName] is not the inverse of [$write_select_n getName]"
}

# CTRL read select: the input of the nand2 behind the write select that also reads enable back
set select_nand [net_driver $write_select_n]
expect_master $select_nand nand2_*
set enable_net [pin_net $enable_reg Q]
set read_select ""
foreach pin {A B} {
  set candidate [pin_net $select_nand $pin]
  foreach iterm [loads $candidate] {
    set gate [$iterm getInst]
    foreach other [$gate getITerms] {
      if {[$other getNet] eq $enable_net && $gate ne $enable_mux} {
        set read_select $candidate
      }
    }
  }
}
if {$read_select eq ""} {
  error "eco: no input of [$select_nand getName] reads enable back"
}

# read data: each of core_rdata[5:2] takes an OR of address terms gated by the access; the
# term cut for the read-back is the first input whose net joins only its driver and this gate
proc read_term {bit} {
  set register [find_inst "u_reg_file.core_rdata\\\[$bit\\\]\$*"]
  set gate [net_driver [pin_net $register D]]
  foreach pin {A1 A2 A3 A4 A B} {
    set iterm [$gate findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    if {[llength [$net getITerms]] == 2 && [llength [$net getBTerms]] == 0} {
      return [list $net $gate $pin]
    }
  }
  error "eco: no two-pin term into [$gate getName] ([master_of $gate]) for core_rdata\[$bit\]"
}

# write data bit: the net of its buffer tree with a pin nearest the point
proc data_net {bit point} {
  set flop [find_inst "u_reg_port.request_wdata\\\[$bit\\\]\$*"]
  set nets [list [pin_net $flop Q]]
  set best ""
  for {set index 0} {$index < [llength $nets]} {incr index} {
    set net [lindex $nets $index]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [is_buffer $inst]} {
        lappend nets [pin_net $inst X]
      }
      set gap [distance [centre $inst] $point]
      if {$inst ne $flop && ($best eq "" || $gap < $best)} {
        set best $gap
        set found $net
      }
    }
  }
  return $found
}

# core reset: the leaf of the core reset tree with a register nearest the point
proc reset_net {point} {
  set best ""
  foreach net [$::block getNets] {
    if {![string match tree_core_rst_n_* [$net getName]]} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "RESET_B" && ![string match spare_* [[$iterm getInst] getName]]} {
        set gap [distance [centre [$iterm getInst]] $point]
        if {$best eq "" || $gap < $best} {
          set best $gap
          set found $net
        }
      }
    }
  }
  return $found
}

# The eight concentrator inputs, bus r on entries 2r and 2r+1. Buses 0 and 3 come through the
# inner regions' feedthrough, buses 1 and 2 from the stub stations. Each is followed through
# its repeaters and slew buffers to the nets that reach logic, which are the nets to cut; a
# scan input on the way is not logic.
set entry_sources {
  0 {u_region1 ft_out_valid[0]}
  1 {u_region1 ft_out_valid[1]}
  2 {{u_stub_station1.out_valid[0]$*} Q}
  3 {{u_stub_station1.out_valid[1]$*} Q}
  4 {{u_stub_station2.out_valid[0]$*} Q}
  5 {{u_stub_station2.out_valid[1]$*} Q}
  6 {u_region2 ft_out_valid[0]}
  7 {u_region2 ft_out_valid[1]}
}

proc entry_cuts {entry} {
  lassign [dict get $::entry_sources $entry] pattern pin
  set source [find_inst [string map {[ \\[ ] \\]} $pattern]]
  set front [list [pin_net $source $pin]]
  set cuts {}
  while {[llength $front] > 0} {
    set next {}
    foreach net $front {
      set logic 0
      foreach iterm [loads $net] {
        set inst [$iterm getInst]
        if {[is_buffer $inst] && ![string match spare_* [$inst getName]]} {
          lappend next [pin_net $inst X]
        } elseif {[[$iterm getMTerm] getName] ni {SCD}} {
          set logic 1
        }
      }
      if {$logic} {
        lappend cuts $net
        # buffers on a cut net go with its loads
        set next [lmap other $next {
          if {[net_driver $other] in [lmap iterm [loads $net] {$iterm getInst}]} continue
          set other
        }]
      }
    }
    set front $next
  }
  if {[llength $cuts] == 0} {
    error "eco: in_valid\[$entry\] reaches no logic"
  }
  return $cuts
}

# Pin access. The routed 1.3 wires are held as they are, so a spare's pin is only of use where
# a via can land on it clear of the met1 of other nets and the rails. Points of the pin are
# tried on a 0.085 um grid, with the via's met1 pad and the spacing around it.
set access_tile [expr {5 * $units}]
set access_shapes [dict create]
set access_clear [expr {int(0.255 * $units)}]

proc access_add {net box} {
  for {set x [expr {[$box xMin] / $::access_tile}]} {$x <= [$box xMax] / $::access_tile} {incr x} {
    for {set y [expr {[$box yMin] / $::access_tile}]} {$y <= [$box yMax] / $::access_tile} {incr y} {
      dict lappend ::access_shapes "$x $y" [list $net [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}

proc access_index {} {
  set iterator [odb::new_dbWireShapeItr]
  set shape [odb::new_dbShape]
  foreach net [$::block getNets] {
    if {[string match spare_* [$net getName]]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWireShapeItr_begin $iterator $wire
      while {[odb::dbWireShapeItr_next $iterator $shape]} {
        if {![$shape isVia] && [[$shape getTechLayer] getName] eq "met1"} {
          access_add [$net getName] [$shape getBox]
        }
      }
    }
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq "met1"} {
          access_add [$net getName] $sbox
        }
      }
    }
  }
}

proc pin_free {inst pin} {
  if {[dict size $::access_shapes] == 0} {
    access_index
  }
  set own {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend own [[$iterm getNet] getName]
    }
  }
  set transform [odb::dbTransform]
  $transform setOrient [$inst getOrient]
  $transform setOffset [$inst getOrigin]
  set step [expr {int(0.085 * $::units)}]
  set clear $::access_clear
  foreach mpin [[[$inst getMaster] findMTerm $pin] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] ne "li1"} {
        continue
      }
      set rect [odb::Rect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      $transform apply $rect
      for {set x [expr {[$rect xMin] + $step}]} {$x < [$rect xMax]} {incr x $step} {
        for {set y [expr {[$rect yMin] + $step}]} {$y < [$rect yMax]} {incr y $step} {
          set free 1
          set key "[expr {$x / $::access_tile}] [expr {$y / $::access_tile}]"
          if {[dict exists $::access_shapes $key]} {
            foreach shape [dict get $::access_shapes $key] {
              lassign $shape net x1 y1 x2 y2
              if {$net ni $own && $x + $clear > $x1 && $x - $clear < $x2 && $y + $clear > $y1 && $y - $clear < $y2} {
                set free 0
                break
              }
            }
          }
          if {$free} {
            return 1
          }
        }
      }
    }
  }
  return 0
}
