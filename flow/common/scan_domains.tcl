# Scan chains across clock domains and synchronisers, on top of scan.tcl

# Flip-flops clocked from a port, through buffers, inverters, delay cells and clock gates.
proc scan_clock_flops {clock_port} {
  set flops {}
  set nets [list [port_net $clock_port]]
  set visited [dict create]
  while {$nets ne {}} {
    set nets [lassign $nets net]
    if {[dict exists $visited $net]} {
      continue
    }
    dict set visited $net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[$master isBlock]} {
        continue
      }
      if {[$master findMTerm SCD] ne "NULL"} {
        if {$pin eq "CLK"} {
          lappend flops $inst
        }
        continue
      }
      set passes [regexp {__(buf|clkbuf|inv|clkinv|clkdlybuf4s[0-9]+|dlclkp|sdlclkp)_[0-9]+$} [$master getName]]
      if {!$passes || ([string match *dlclkp* [$master getName]] && $pin ne "CLK")} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return [lsort -unique $flops]
}

# First stage of each synchroniser and the flip-flop that it feeds, as a dict. A first stage
# is a flip-flop whose name has the register pattern. Its output must go to one flip-flop alone,
# on D and, once the chains are stitched, on SCD as well.
proc scan_sync_pairs {register_pattern} {
  set pairs [dict create]
  foreach flop [scan_flops] {
    if {![string match $register_pattern [$flop getName]]} {
      continue
    }
    set net [[$flop findITerm Q] getNet]
    set loads {}
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          lappend loads $iterm
        }
      }
    }
    set seconds [lsort -unique [lmap iterm $loads {$iterm getInst}]]
    set pins [lsort [lmap iterm $loads {[$iterm getMTerm] getName}]]
    if {[llength $seconds] != 1 || [[[lindex $seconds 0] getMaster] findMTerm SCD] eq "NULL"
        || $pins ni {D {D SCD}} || [$net getBTerms] ne {}} {
      error "[$flop getName]: a synchroniser's first stage must drive its second stage alone"
    }
    dict set pairs $flop [lindex $seconds 0]
  }
  return $pairs
}

# A chain order in which every second stage follows its first stage at once, so that the first
# stage's output goes to the second stage alone, the scan path included. A chain therefore never
# ends on a first stage. A second stage moves to its first stage's chain where the two fell
# into different groups.
proc scan_keep_pairs {chain pairs} {
  set seconds [dict create]
  dict for {first second} $pairs {
    dict set seconds $second $first
  }
  set order {}
  foreach flop $chain {
    if {[dict exists $seconds $flop]} {
      continue
    }
    lappend order $flop
    if {[dict exists $pairs $flop]} {
      lappend order [dict get $pairs $flop]
    }
  }
  return $order
}

# Checks that a port and a block's pin are joined through buffers alone, with no other load.
proc scan_feedthrough {port inst_name pin_name} {
  set block [ord::get_db_block]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL" || [$inst findITerm $pin_name] eq "NULL"} {
    error "no pin $inst_name/$pin_name"
  }
  set target [$inst findITerm $pin_name]
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL" || [$target getNet] eq "NULL"} {
    error "$port or $inst_name/$pin_name is not wired"
  }
  if {[$bterm getIoType] eq "INPUT"} {
    set net [$bterm getNet]
    set end $target
  } else {
    set net [$target getNet]
    set end $bterm
  }
  while {1} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    set ports [lmap b [$net getBTerms] {expr {[$b getIoType] eq "OUTPUT" ? $b : [continue]}}]
    if {[llength $loads] + [llength $ports] != 1} {
      error "$port to $inst_name/$pin_name: [$net getName] has [expr {[llength $loads] + [llength $ports]}] loads"
    }
    set load [lindex [concat $loads $ports] 0]
    if {$load eq $end} {
      return
    }
    if {$ports ne {} || ![regexp {__(buf|clkbuf|dlygate)[0-9a-z]*_[0-9]+$} [[[$load getInst] getMaster] getName]]} {
      error "$port to $inst_name/$pin_name passes [[$load getInst] getName]"
    }
    set net ""
    foreach output [[$load getInst] getITerms] {
      if {[$output isOutputSignal]} {
        set net [$output getNet]
      }
    }
    if {$net eq "" || $net eq "NULL"} {
      error "$port to $inst_name/$pin_name breaks at [[$load getInst] getName]"
    }
  }
}

# Length of a chain's wires along its order, in microns, from centre to centre.
proc scan_span {chain} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set total 0
  set previous ""
  foreach flop $chain {
    lassign [scan_centre $flop] x y
    if {$previous ne ""} {
      lassign $previous px py
      incr total [expr {abs($x - $px) + abs($y - $py)}]
    }
    set previous [list $x $y]
  }
  return [expr {$total / $dbu}]
}
