# Clock sinks, arrivals and the regions' insertion delay, for the clock stage and its report

# Clock pins that a port reaches through the tree's buffers, inverters and delay cells and
# through clock gates, as {registers blocks}.
proc clock_sinks {port} {
  set registers {}
  set blocks {}
  set nets [list [[[ord::get_db_block] findBTerm $port] getNet]]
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
      set master [[$iterm getInst] getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[$master isBlock]} {
        lappend blocks $iterm
      } elseif {[$master findMTerm Q] ne "NULL" && $pin eq "CLK"} {
        lappend registers $iterm
      } elseif {[regexp {__(clkbuf|buf|clkinv|inv|clkdlybuf4s[0-9]+)_[0-9]+$} [$master getName]]
          || ([regexp {__s?dlclkp_[0-9]+$} [$master getName]] && $pin eq "CLK")} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  list $registers $blocks
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc arrival {iterm} {
  get_property [get_pins [pin_name $iterm]] arrival_max_rise
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Insertion delay of a block's clock pin from its view (max_clock_tree_path, rising), at the
# slew given, by linear interpolation in the view's table.
proc view_insertion {lib_file pin_name slew} {
  set handle [open $lib_file]
  set text [read $handle]
  close $handle
  if {![regexp {time_unit\s*:\s*"1ns"} $text]} {
    error "$lib_file: time unit is not 1ns"
  }
  set templates [dict create]
  foreach {all name body} [regexp -all -inline {lu_table_template\s*\(\s*(\w+)\s*\)\s*\{([^\}]*)\}} $text] {
    if {[regexp {index_1\s*\(\s*"([^"]*)"} $body -> index]} {
      dict set templates $name [split [string map {" " ""} $index] ,]
    }
  }
  set at -1
  foreach form [list "pin(\"$pin_name\")" "pin($pin_name)"] {
    if {$at < 0} {
      set at [string first $form $text]
    }
  }
  if {$at < 0} {
    error "$lib_file: no pin $pin_name"
  }
  set rest [string range $text $at end]
  if {![regexp {timing_type\s*:\s*max_clock_tree_path\s*;(.*)} $rest -> rest]
      || ![regexp {cell_rise\s*\(\s*(\w+)\s*\)\s*\{\s*values\s*\(\s*"([^"]*)"} $rest -> template values]} {
    error "$lib_file: $pin_name has no max_clock_tree_path"
  }
  set values [split [string map {" " ""} $values] ,]
  if {[llength $values] == 1 || ![dict exists $templates $template]} {
    return [lindex $values 0]
  }
  set index [dict get $templates $template]
  if {$slew <= [lindex $index 0]} {
    return [lindex $values 0]
  }
  for {set i 1} {$i < [llength $index]} {incr i} {
    set x0 [lindex $index [expr {$i - 1}]]
    set x1 [lindex $index $i]
    if {$slew <= $x1} {
      set y0 [lindex $values [expr {$i - 1}]]
      set y1 [lindex $values $i]
      return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
    }
  }
  return [lindex $values end]
}
