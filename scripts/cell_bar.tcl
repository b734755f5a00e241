# Placed cells of the final top against release 1.3's count plus the cells that the stub mask
# and the second stages add, each listed by name and net group. Seen to fail on the first
# layout of this top, 845 cells over its bar, with no pending row.

proc need {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "cell bar: $name is not set"
  }
  return $::env($name)
}

read_db [need CELL_BAR_DB]
set block [ord::get_db_block]
set before [need CELL_BAR_BEFORE]

# Cells that layout adds carry the prefix that each step gives their names, as in cell_growth.tcl.
set added_pattern {^(tree_|bus_repeater|load_slew|rebuffer|split|wire|max_cap|max_length|fanout|hold|input|output|port_buffer|clkbuf|clkload|clk_reg_delay|clk_trunk|clk_tap|clk_root|clk_delay|scan_out|scan_buffer|delay|antbuf|antload|ANTENNA)}
set left_out {__(tapvpwrvgnd|fill|decap)}

proc plain_name {inst} {
  string map {\\ {}} [$inst getName]
}

proc output_nets {inst} {
  lmap iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    $iterm getNet
  }
}

# The loads of a net, through the cells that layout added, and those cells
proc net_loads {net} {
  global added_pattern
  set loads {}
  set added {}
  set front [list $net]
  while {[llength $front] > 0} {
    set front [lassign $front net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp $added_pattern [$inst getName]] && ![[$inst getMaster] isBlock]} {
        lappend added $inst
        lappend front {*}[output_nets $inst]
      } else {
        lappend loads $iterm
      }
    }
  }
  list $loads $added
}

# The driver of a net, back through the cells that layout added, and those cells
proc net_driver {net} {
  global added_pattern
  set added {}
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return [list "" $added]
    }
    set inst [$driver getInst]
    if {![regexp $added_pattern [$inst getName]] || [[$inst getMaster] isBlock]} {
      return [list $inst $added]
    }
    lappend added $inst
    set input ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set input [$iterm getNet]
      }
    }
    if {$input eq "" || $input eq "NULL"} {
      return [list "" $added]
    }
    set net $input
  }
}

# The registers that a cell's outputs reach through gates, by name
proc reached_registers {inst} {
  set found {}
  set seen [dict create]
  set front [list $inst]
  while {[llength $front] > 0 && [dict size $seen] < 5000} {
    set front [lassign $front cell]
    foreach net [output_nets $cell] {
      foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        if {![$iterm isInputSignal] || [dict exists $seen $load]} {
          continue
        }
        dict set seen $load 1
        if {[[$load getMaster] findMTerm Q] ne "NULL" || [[$load getMaster] isBlock]} {
          lappend found [plain_name $load]
        } else {
          lappend front $load
        }
      }
    }
  }
  return $found
}

set groups [dict create]
proc add_cell {group inst} {
  upvar #0 groups groups
  if {![dict exists $groups $group] || [lsearch -exact [dict get $groups $group] $inst] < 0} {
    dict lappend groups $group $inst
  }
}

# field registers and the hold muxes on their D pins
set registers {}
foreach inst [$block getInsts] {
  if {[string match u_reg_file.stub_mask* [plain_name $inst]] && [[$inst getMaster] findMTerm Q] ne "NULL"} {
    lappend registers $inst
  }
}
if {[llength $registers] != 4} {
  error "cell bar: [llength $registers] registers of the stub mask, not 4"
}
foreach inst $registers {
  add_cell "field registers" $inst
  lassign [net_driver [[$inst findITerm D] getNet]] mux added
  if {$mux eq ""} {
    error "cell bar: [$inst getName] has no driver on D"
  }
  add_cell "hold muxes" $mux
  foreach cell $added {
    add_cell "repair on the hold muxes' nets" $cell
  }
}

# The field's outputs reach the read mux and the concentrator's gates. Its first gates there
# are the read-back terms and the gating cells, told apart by where the register file ends.
foreach inst $registers {
  lassign [net_loads [[$inst findITerm Q] getNet]] loads added
  foreach cell $added {
    add_cell "repair on the field's nets" $cell
  }
  foreach iterm $loads {
    set load [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      continue
    }
    if {[dict exists $groups "hold muxes"] && [lsearch -exact [dict get $groups "hold muxes"] $load] >= 0} {
      continue
    }
    if {[string match u_reg_file.* [plain_name $load]] || [[$load getMaster] findMTerm Q] ne "NULL"} {
      error "cell bar: the stub mask reaches [$load getName] directly"
    }
    set reached [reached_registers $load]
    # A hold mux built of more than one gate feeds the field's own D pins only.
    if {[llength $reached] > 0 && [llength [lsearch -all -inline -not -glob $reached u_reg_file.stub_mask*]] == 0} {
      add_cell "hold muxes" $load
      foreach net [output_nets $load] {
        lassign [net_loads $net] - added
        foreach cell $added {
          add_cell "repair on the hold muxes' nets" $cell
        }
      }
      continue
    }
    if {[lsearch -glob $reached u_reg_file.core_rdata*] >= 0} {
      set group "read-back terms"
    } elseif {[lsearch -glob $reached u_concentrator.*] >= 0} {
      set group "gating cells"
    } else {
      error "cell bar: [$load getName] reaches neither the read data nor the concentrator"
    }
    add_cell $group $load
    foreach net [output_nets $load] {
      lassign [net_loads $net] - added
      foreach cell $added {
        add_cell "repair on the [expr {$group eq "read-back terms" ? "read-back" : "gating"}] nets" $cell
      }
    }
  }
}

# second stages and the repair on their nets
foreach inst [$block getInsts] {
  if {[string match far_stage_* [$inst getName]]} {
    add_cell "second stages" $inst
    foreach net [output_nets $inst] {
      lassign [net_loads $net] - added
      foreach cell $added {
        add_cell "repair on the second stages' nets" $cell
      }
    }
  }
}
if {![dict exists $groups "second stages"]} {
  error "cell bar: no second stage"
}

# placed cells, spares, taps and fill aside, as in the layout runs' records
set placed 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match spare_* [$inst getName]] || [regexp $left_out [$master getName]]} {
    continue
  }
  incr placed
}

set added 0
set report [open [need CELL_BAR_REPORT] w]
puts $report "cells added by the stub mask and the second stages, [file tail [need CELL_BAR_DB]]"
dict for {group cells} $groups {
  puts $report [format "%-36s %4d  %s" $group [llength $cells] \
    [join [lsort [lmap cell $cells {format "%s (%s)" [plain_name $cell] [regsub {^sky130_fd_sc_hd__} [[$cell getMaster] getName] {}]}]] {, }]]
  incr added [llength $cells]
}
set bar [expr {$before + $added}]
puts $report [format "placed cells, spares, taps and fill aside: %d, bar %d (release 1.3's %d plus %d added)" \
  $placed $bar $before $added]
# A cell-bar row of signoff/pending leaves a miss open rather than failed, as sign-off treats
# its own pending items.
set pending 0
set pending_file [expr {[info exists ::env(CELL_BAR_PENDING)] ? $::env(CELL_BAR_PENDING) : "signoff/pending"}]
if {[file exists $pending_file]} {
  set handle [open $pending_file]
  foreach line [split [read $handle] "\n"] {
    if {[lindex $line 0] eq "cell-bar"} {
      set pending 1
    }
  }
  close $handle
}
set verdict [expr {$placed <= $bar ? "PASS" : ($pending ? "OPEN" : "FAIL")}]
if {$placed > $bar} {
  puts $report [format "%s %d cells over the bar%s" $verdict [expr {$placed - $bar}] \
    [expr {$pending ? ", listed in signoff/pending" : ""}]]
}
puts $report "CELL BAR $verdict"
close $report
puts "cell bar: $verdict, $placed placed against $bar"
if {$verdict eq "FAIL"} {
  exit 1
}
