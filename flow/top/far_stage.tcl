# Second stages for tap drivers whose loads spread too far for a spare's branch

# A net as it leaves its register, back through the buffers that repair put on it
proc source_net {net} {
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {__(buf|clkbuf|dlygate4sd\d|dlymetal6s\ds|clkdlybuf4s\d+)_\d+$} [[$driver getMaster] getName]]} {
      return $net
    }
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return $net
}

# The nets behind a gate's input: the register's output where the input comes from a
# register, and the inputs of a gate that drives this input alone, taken in the same way.
proc input_sources {net} {
  set net [source_net $net]
  set driver ""
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$driver eq "" || [tap_sequential $driver] || $loads != 1 || [llength [$net getBTerms]] > 0} {
    return [list $net]
  }
  set sources {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sources {*}[input_sources [$iterm getNet]]
    }
  }
  return [lsort -unique $sources]
}

# The gate whose signal inputs come exactly from the registers named, one pattern a register,
# directly or through gates that feed it alone. Synthesis names gates by number only, so the
# trigger gate is found by its inputs.
proc gate_of_registers {patterns} {
  set nets {}
  foreach pattern $patterns {
    set registers [tap_registers $pattern]
    if {[llength $registers] != 1} {
      error "far stage: $pattern matches [llength $registers] registers"
    }
    foreach iterm [[lindex $registers 0] getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
      }
    }
  }

  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[tap_sequential $inst] || [string match spare_* [$inst getName]]} {
      continue
    }
    set inputs {}
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} {
        lappend inputs {*}[input_sources [$input getNet]]
      }
    }
    if {[lsort -unique $inputs] eq [lsort -unique $nets]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "far stage: [llength $found] gates take exactly the outputs of $patterns"
  }
  return [lindex $found 0]
}

proc iterm_point {iterm} {
  set box [[$iterm getInst] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc manhattan {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Splits a gate's loads in two groups: those nearer the gate stay, and the far group, seeded by
# the farthest load and settled in a few rounds, goes to a clone placed at its middle. Returns
# the clone, or NULL where every load is near.
proc add_far_stage {gate name} {
  set block [ord::get_db_block]
  set output ""
  foreach iterm [$gate getITerms] {
    if {[$iterm isOutputSignal]} {
      set output $iterm
    }
  }
  set loads [lmap iterm [[$output getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    set iterm
  }]
  set home [iterm_point $output]

  set middle $home
  foreach iterm $loads {
    if {[manhattan [iterm_point $iterm] $home] > [manhattan $middle $home]} {
      set middle [iterm_point $iterm]
    }
  }
  for {set round 0} {$round < 4} {incr round} {
    set far {}
    foreach iterm $loads {
      if {[manhattan [iterm_point $iterm] $middle] < [manhattan [iterm_point $iterm] $home]} {
        lappend far $iterm
      }
    }
    if {[llength $far] == 0} {
      return NULL
    }
    set xs [lmap iterm $far {lindex [iterm_point $iterm] 0}]
    set ys [lmap iterm $far {lindex [iterm_point $iterm] 1}]
    set middle [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
      [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]]
  }
  if {[llength $far] == [llength $loads]} {
    set far [lrange [lsort -command {apply {{a b} {
      upvar home home
      expr {[manhattan [iterm_point $a] $home] - [manhattan [iterm_point $b] $home]}
    }}} $far] 1 end]
  }
  if {[llength $far] == 0} {
    return NULL
  }

  set clone [odb::dbInst_create $block [$gate getMaster] $name]
  foreach iterm [$gate getITerms] {
    if {[$iterm isInputSignal]} {
      [$clone findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
    }
  }
  set net [odb::dbNet_create $block ${name}_net]
  [$clone findITerm [[$output getMTerm] getName]] connect $net
  foreach iterm $far {
    set load [$iterm getInst]
    set held [$load isDoNotTouch]
    $load setDoNotTouch 0
    $iterm disconnect
    $iterm connect $net
    $load setDoNotTouch $held
  }
  set master [$gate getMaster]
  $clone setLocation [expr {[lindex $middle 0] - [$master getWidth] / 2}] \
    [expr {[lindex $middle 1] - [$master getHeight] / 2}]
  $clone setPlacementStatus PLACED
  return $clone
}
