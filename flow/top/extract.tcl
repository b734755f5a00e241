# Routed wires of the top as sign-off extracts them, one SPEF a corner
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] corners.tcl]

foreach lef [list $::env(TECH_LEF) $::env(SC_LEF) {*}$::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)
foreach {layer ohms} $cut_resistances {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

foreach corner $final_corners {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file [dict get $corner_rules $corner]
  write_spef $::env(EXTRACT_PREFIX)_$corner.spef
}

# Antennas as sign-off checks them (OpenROAD's check on the DEF): the router's own check
# passed a net into a region pin that this one breaks (run top_19_2). Each violation is listed
# as net, instance and pin, for the ECO's diodes; on the final layout any violation stops the
# stage.
set antenna_report $::env(EXTRACT_PREFIX)_antenna.rpt
set antenna_count [check_antennas -report_file $antenna_report]
set violations {}
if {[file exists $antenna_report]} {
  set handle [open $antenna_report]
  set net ""
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^Net:\s+(\S+)} $line -> name]} {
      set net $name
    } elseif {[regexp {^\s+Pin:\s+(\S+)/(\S+)\s} $line -> inst pin] && $net ne ""} {
      lappend violations [list $net $inst $pin]
    }
  }
  close $handle
}
if {$antenna_count > 0 && [llength $violations] == 0} {
  error "extract: $antenna_count antenna violations, none read from $antenna_report"
}
set handle [open $::env(EXTRACT_PREFIX)_antenna_pins.txt w]
foreach violation [lsort -unique $violations] {
  puts $handle [join $violation " "]
}
close $handle
puts "extract: [llength [lsort -unique $violations]] pins break an antenna rule"
if {[info exists ::env(EXTRACT_ANTENNA_STOP)] && [llength $violations] > 0} {
  error "extract: the layout breaks an antenna rule at [llength $violations] pins, see $antenna_report"
}
