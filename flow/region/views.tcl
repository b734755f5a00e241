# Region views for the top: a timing view and parasitics of one corner (REGION_VIEW is slow,
# typical or fast), or the abstract (REGION_VIEW is abstract)

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/route_settings.tcl

set view $::env(REGION_VIEW)

# abstract
# The top checks the antennas of its own wires into the region against what the abstract
# states. Where the abstract gives a pin no antenna value, an input gets the gate area of the
# cells behind it and an output the diffusion of its driver, both from the cells' LEF.
proc pin_antenna {bterm} {
  set area 0.0
  foreach iterm [[$bterm getNet] getITerms] {
    set mterm [$iterm getMTerm]
    if {[$bterm getIoType] eq "INPUT" && [$iterm isInputSignal]} {
      set model [$mterm getDefaultAntennaModel]
      if {$model ne "NULL"} {
        foreach entry [$model getGateArea] {
          set area [expr {$area + [lindex $entry 0]}]
        }
      }
    } elseif {[$bterm getIoType] eq "OUTPUT" && [$iterm isOutputSignal]} {
      foreach entry [$mterm getDiffArea] {
        set area [expr {$area + [lindex $entry 0]}]
      }
    }
  }
  return $area
}

if {$view eq "abstract"} {
  read_db $results_dir/final.odb
  set block [ord::get_db_block]
  set raw $results_dir/region.raw.lef
  write_abstract_lef -bloat_occupied_layers $raw

  # pins of the abstract, each with its lines
  set source [open $raw]
  set lines [split [read $source] "\n"]
  close $source
  set pin_lines [dict create]
  set pin ""
  foreach line $lines {
    if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
      set pin [string map {\\ {}} $name]
    } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && [string map {\\ {}} $name] eq $pin} {
      set pin ""
    } elseif {$pin ne ""} {
      dict lappend pin_lines $pin $line
    }
  }

  set added [dict create]
  set stated 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] ne "SIGNAL"} {
      continue
    }
    if {![dict exists $pin_lines $name]} {
      error "abstract has no pin $name"
    }
    set keyword [expr {[$bterm getIoType] eq "INPUT" ? "ANTENNAGATEAREA" : "ANTENNADIFFAREA"}]
    if {[lsearch -regexp [dict get $pin_lines $name] "^\\s*$keyword\\s"] >= 0} {
      incr stated
      continue
    }
    # An input that drives nothing (the unused bus positions, test_mode) has no gate to
    # protect.
    set net [$bterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
      continue
    }
    set area [pin_antenna $bterm]
    if {$area <= 0.0} {
      error "port $name reaches no cell with an antenna area"
    }
    dict set added $name [format "    %s %.4f ;" $keyword $area]
  }

  set sink [open $results_dir/region.lef.new w]
  set pin ""
  foreach line $lines {
    puts $sink $line
    if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
      set pin [string map {\\ {}} $name]
    } elseif {[regexp {^\s*DIRECTION\s} $line] && [dict exists $added $pin]} {
      puts $sink [dict get $added $pin]
    }
  }
  close $sink
  file delete $raw
  puts "antenna values: $stated pins by the abstract, [dict size $added] added"
} elseif {![dict exists $corner_libs $view]} {
  error "REGION_VIEW is $view, not one of abstract [dict keys $corner_libs]"
} else {
  # timing view of one corner
  # The SDC is read without driving cells, which the view would otherwise count into every
  # arc from the clock port.
  if {![info exists ::env(PORT_DRIVERS)] || $::env(PORT_DRIVERS) ne "none"} {
    error "timing views need PORT_DRIVERS=none"
  }
  read_corners [list $view]
  read_db $results_dir/final.odb
  set ::clock_tree_built 1
  read_sdc $sdc_file
  set_propagated_clock [all_clocks]
  extract_corners [list $view] $results_dir/region

  sta::redirect_file_begin $reports_dir/7_view_$view.rpt
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_clock_skew -digits 3
  sta::redirect_file_end

  write_timing_model -library_name region_$view -cell_name region $results_dir/region_$view.lib
}
