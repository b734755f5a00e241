# Hand-off views read back in the timer, as the user of a block would read them. VIEW_CHECK
# is abstract (LEF with one Liberty, linked as a macro), constraints (netlist with one SDC) or
# parasitics (netlist with one SPEF).

set check $::env(VIEW_CHECK)
set cell $::env(VIEW_CELL)
set report_file $::env(VIEW_REPORT)
file mkdir [file dirname $report_file]
set report [open $report_file w]

proc note {text} {
  puts $::report $text
  puts $text
}

proc fail {text} {
  note "FAIL $text"
  note "READ FAIL $::check $::cell"
  close $::report
  exit 1
}

proc need_file {path} {
  if {![file exists $path] || [file size $path] == 0} {
    fail "$path is missing or empty"
  }
}

# One read command with its messages kept. An error fails, and so does every warning where
# warnings count, because the timer only warns when it drops what it could not read.
proc read_strict {what path warnings_fail command {tolerated {}}} {
  need_file $path
  sta::redirect_string_begin
  set failed [catch {uplevel #0 $command} message]
  set text [sta::redirect_string_end]
  set errors [regexp -all -inline -line {^\[ERROR [A-Z]+-[0-9]+\].*$} $text]
  if {$errors ne {}} {
    fail "$what $path: [lindex $errors 0]"
  }
  if {$failed} {
    fail "$what $path: $message"
  }
  set found {}
  foreach warning [regexp -all -inline -line {^\[WARNING [A-Z]+-[0-9]+\].*$} $text] {
    if {$tolerated eq {} || ![$tolerated $warning]} {
      lappend found $warning
    }
  }
  if {$found ne {} && $warnings_fail} {
    fail "$what $path: [llength $found] warnings, first: [lindex $found 0]"
  }
  foreach warning $found {
    note "NOTE $what: $warning"
  }
  note "read $what $path"
}

# libraries
read_strict "technology LEF" $::env(TECH_LEF) 0 [list read_lef $::env(TECH_LEF)]
read_strict "cell LEF" $::env(SC_LEF) 0 [list read_lef $::env(SC_LEF)]
foreach lef [expr {[info exists ::env(MACRO_LEFS)] ? $::env(MACRO_LEFS) : {}}] {
  read_strict "macro LEF" $lef 0 [list read_lef $lef]
}
foreach lib [expr {[info exists ::env(VIEW_LIBS)] ? $::env(VIEW_LIBS) : {}}] {
  read_strict "Liberty" $lib 0 [list read_liberty $lib]
}

# the abstract as a macro
if {$check eq "abstract"} {
  set lef $::env(VIEW_LEF)
  set lib $::env(VIEW_LIB)
  read_strict "abstract" $lef 1 [list read_lef $lef]

  set master [[ord::get_db] findMaster $cell]
  if {$master eq "NULL"} {
    fail "abstract $lef: no macro $cell"
  }
  if {[$master getType] ne "BLOCK"} {
    fail "abstract $lef: $cell is of class [$master getType], not BLOCK"
  }
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  set width [expr {double([$master getWidth]) / $dbu}]
  set height [expr {double([$master getHeight]) / $dbu}]

  # signal pins by bus, and their antenna values
  set pins {}
  set directions [dict create]
  set buses [dict create]
  set inputs 0
  set input_areas 0
  set outputs 0
  set output_areas 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    set name [$mterm getName]
    lappend pins $name
    set direction [string tolower [$mterm getIoType]]
    dict set directions $name $direction
    if {[regexp {^(.*)\[([0-9]+)\]$} $name -> base bit]} {
      if {[dict exists $buses $base]} {
        lassign [dict get $buses $base] low high
        dict set buses $base [list [expr {min($low, $bit)}] [expr {max($high, $bit)}] $direction]
      } else {
        dict set buses $base [list $bit $bit $direction]
      }
    } else {
      dict set buses $name [list {} {} $direction]
    }
    if {$direction eq "input"} {
      incr inputs
      set model [$mterm getDefaultAntennaModel]
      if {$model ne "NULL" && [llength [$model getGateArea]] > 0} {
        incr input_areas
      }
    } elseif {$direction eq "output"} {
      incr outputs
      if {[llength [$mterm getDiffArea]] > 0} {
        incr output_areas
      }
    }
  }
  if {$pins eq {}} {
    fail "abstract $lef: $cell has no signal pins"
  }
  if {$input_areas == 0 || $output_areas == 0} {
    fail "abstract $lef: no antenna values ($input_areas of $inputs inputs with a gate area,\
      $output_areas of $outputs outputs with a diffusion area)"
  }
  note "abstract: $cell [format %.3f $width] by [format %.3f $height] um, [llength $pins] signal pins,\
    gate area on $input_areas of $inputs inputs, diffusion area on $output_areas of $outputs outputs"

  read_strict "timing view" $lib 0 [list read_liberty $lib]
  set names {}
  foreach candidate [get_libs *] {
    if {[$candidate filename] eq $lib} {
      set library $candidate
      set names [lmap library_cell [get_lib_cells -quiet [get_name $library]/*] {get_name $library_cell}]
    }
  }
  if {$names ne [list $cell]} {
    fail "timing view $lib: cells [join $names {, }], where $cell alone was expected"
  }
  foreach library_pin [get_lib_pins -quiet [get_name $library]/$cell/*] {
    set name [get_name $library_pin]
    set direction [get_property $library_pin direction]
    if {![dict exists $directions $name]} {
      fail "timing view $lib: pin $name is not in the abstract"
    }
    if {[dict get $directions $name] ne $direction} {
      fail "pin $name is an [dict get $directions $name] in the abstract and an $direction in $lib"
    }
  }

  # a wrapper with the macro's pins as its ports
  set wrapper [file rootname $report_file]_wrapper.v
  set handle [open $wrapper w]
  puts $handle "module view_wrapper ([join [dict keys $buses] {, }]);"
  dict for {base range} $buses {
    lassign $range low high direction
    if {$low eq {}} {
      puts $handle "  $direction $base;"
    } else {
      puts $handle "  $direction \[$high:$low\] $base;"
    }
  }
  set connections [lmap base [dict keys $buses] {format ".%s(%s)" $base $base}]
  puts $handle "  $cell u_view ([join $connections {, }]);"
  puts $handle "endmodule"
  close $handle
  read_strict "wrapper" $wrapper 1 [list read_verilog $wrapper]
  read_strict "link of" $wrapper 1 {link_design view_wrapper}

  set linked [get_lib_cells -quiet -of_objects [get_cells u_view]]
  if {$linked eq {} || [get_name $linked] ne $cell} {
    fail "the wrapper's $cell has no timing view"
  }
  foreach name $pins {
    set pin [get_pins -quiet "u_view/$name"]
    if {$pin eq {} || [$pin liberty_port] eq "NULL"} {
      fail "pin $name of the abstract has no port in $lib"
    }
  }
  set library_pins [get_lib_pins -quiet -of_objects $linked]

  # Paths through the macro must exist, so that its arcs are on the linked pins.
  set clocks {}
  foreach library_pin $library_pins {
    if {[get_property $library_pin is_register_clock] || [get_property $library_pin is_clock]} {
      lappend clocks [get_name $library_pin]
    }
  }
  if {$clocks eq {}} {
    fail "$lib marks no pin of $cell as a clock"
  }
  foreach clock $clocks {
    create_clock -name $clock -period 10 [get_ports $clock]
  }
  set data_inputs [all_inputs]
  foreach port [get_ports $clocks] {
    set data_inputs [lsearch -all -inline -not -exact $data_inputs $port]
  }
  set_input_delay 0 -clock [lindex $clocks 0] $data_inputs
  set_output_delay 0 -clock [lindex $clocks 0] [all_outputs]
  set setup [worst_slack -max]
  set hold [worst_slack -min]
  if {abs($setup) > 1e20 || abs($hold) > 1e20} {
    fail "no timed path passes $cell in $lib"
  }
  note "timing view: $cell linked with [llength $library_pins] pins, clocks [join $clocks { }],\
    setup and hold timed through it"
  note "READ PASS abstract $cell [file tail $lef] [file tail $lib]"
  close $report
  exit 0
}

# Fill and tap cells have no timing view, and the link says so for each master.
proc physical_only {warning} {
  if {![regexp {^\[WARNING ORD-2011\] LEF master (\S+) has no liberty cell} $warning -> name]} {
    return 0
  }
  set master [[ord::get_db] findMaster $name]
  expr {$master ne "NULL" && [$master getType] in {CORE_SPACER CORE_WELLTAP}}
}

# the netlist
set netlist $::env(VIEW_NETLIST)
read_strict "netlist" $netlist 1 [list read_verilog $netlist]
read_strict "link of" $netlist 1 [list link_design $cell] physical_only
note "netlist: $cell with [llength [get_cells *]] instances and [llength [get_nets *]] nets"

if {$check eq "constraints"} {
  set sdc $::env(VIEW_SDC)
  read_strict "constraints" $sdc 1 [list read_sdc $sdc]
  if {[all_clocks] eq {}} {
    fail "constraints $sdc define no clock"
  }
  sta::redirect_string_begin
  report_checks -path_delay min_max -format end -digits 3
  set text [sta::redirect_string_end]
  puts $text
  set setup [worst_slack -max]
  set hold [worst_slack -min]
  if {abs($setup) > 1e20 || abs($hold) > 1e20} {
    fail "constraints $sdc time no path"
  }
  note "constraints: clocks [join [lmap clock [all_clocks] {get_name $clock}] { }], setup and hold paths\
    timed without parasitics (report_checks in the log)"
  note "READ PASS constraints $cell [file tail $sdc]"
} elseif {$check eq "parasitics"} {
  set spef $::env(VIEW_SPEF)
  read_strict "parasitics" $spef 1 [list read_spef $spef]
  # Tie cells and drivers of nets without loads (unused SRAM outputs) need no parasitics.
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  if {![regexp -line {^Found ([0-9]+) unannotated drivers} $text -> unannotated]} {
    fail "parasitics $spef: no count of unannotated drivers in the report"
  }
  set missing {}
  set section ""
  foreach line [split $text "\n"] {
    if {[regexp {^Found [0-9]+ (unannotated|partially unannotated) drivers} $line -> section]} {
      continue
    }
    if {$section eq "" || ![regexp {^\s+(\S+)\s*$} $line -> name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq {}} {
      set pin [get_ports -quiet $name]
    }
    if {$pin eq {}} {
      fail "parasitics $spef: the annotation report names $name, which is no pin or port"
    }
    set instance [get_cells -quiet -of_objects $pin]
    if {$instance ne {} && [string match *__conb_* [get_name [get_lib_cells -of_objects $instance]]]} {
      continue
    }
    # A load is an input pin or an output port.
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq {}} {
      continue
    }
    if {[get_pins -quiet -of_objects $net -filter "direction == input"] ne {}
        || [get_ports -quiet -of_objects $net -filter "direction == output"] ne {}} {
      lappend missing "$section $name"
    }
  }
  if {$missing ne {}} {
    fail "parasitics $spef: [llength $missing] driven nets have none, first: [lindex $missing 0]"
  }
  note "parasitics: every driven net of $cell annotated"
  note "READ PASS parasitics $cell [file tail $spef]"
} else {
  fail "VIEW_CHECK is $check, not abstract, constraints or parasitics"
}
close $report
exit 0
