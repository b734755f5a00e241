# Scan enable pins that scan_en must reach with a timing check in the scan mode

proc scan_enable_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    set iterm [$inst findITerm [expr {[[$inst getMaster] isBlock] ? "scan_en" : "SCE"}]]
    if {$iterm ne "NULL"} {
      lappend pins [string map {\\ {}} "[$inst getName]/[[$iterm getMTerm] getName]"]
    }
  }
  return $pins
}

# Every scan flip-flop's and clock gate's SCE and every region's scan_en pin must end a checked
# path from the port, or the repair in this mode never sees the net. Returns the pins' number.
proc check_scan_enable_reach {port} {
  set timed [dict create]
  foreach path [find_timing_paths -from [get_ports $port] -path_delay max -group_path_count 100000 \
      -endpoint_path_count 1 -unique_paths_to_endpoint] {
    dict set timed [string map {\\ {}} [get_full_name [get_property $path endpoint]]] 1
  }
  set pins [scan_enable_pins]
  set missing {}
  foreach pin $pins {
    if {![dict exists $timed $pin]} {
      lappend missing $pin
    }
  }
  if {[llength $pins] == 0 || [llength $missing] > 0} {
    error "scan_reach: $port reaches [expr {[llength $pins] - [llength $missing]}] of [llength $pins] scan enable pins with a check; missing [lrange $missing 0 2]"
  }
  return [llength $pins]
}
