# Flat timing of the top with the regions' own netlists and parasitics, one corner a session

proc need {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "flat timing: $name is not set"
  }
  return $::env($name)
}

proc need_file {path} {
  if {![file isfile $path] || [file size $path] == 0} {
    error "flat timing: $path is missing or empty"
  }
  return $path
}

set corner [need FLAT_CORNER]
set out_dir [need FLAT_OUT]
set clocks [need FLAT_CLOCKS]
set top_wires [need FLAT_TOP_WIRES]
set top_netlist [need_file [need FLAT_TOP_NETLIST]]
set top_spef [need_file [need FLAT_TOP_SPEF]]
set region_netlist [need_file [need FLAT_REGION_NETLIST]]
set region_spef [need_file [need FLAT_REGION_SPEF]]
set sdc [need_file [need FLAT_SDC]]
foreach {wires netlist} [list $top_spef $top_netlist $region_spef $region_netlist] {
  if {[file mtime $wires] < [file mtime $netlist]} {
    error "flat timing: $wires is older than $netlist"
  }
}
set regions {u_region0 u_region1 u_region2 u_region3}
if {$clocks ni {propagated ideal}} {
  error "flat timing: FLAT_CLOCKS is $clocks, not propagated or ideal"
}
file mkdir $out_dir
set_thread_count [need THREADS]

# netlists and parasitics
foreach lib [need FLAT_LIBS] {
  read_liberty [need_file $lib]
}
read_verilog $top_netlist
read_verilog $region_netlist
if {![link_design weymouth]} {
  error "flat timing: the top did not link"
}
foreach region $regions {
  if {[get_cells -quiet $region] eq ""} {
    error "flat timing: the top has no instance $region"
  }
  if {[get_cells -quiet $region/*] eq ""} {
    error "flat timing: $region has no netlist of its own"
  }
}
read_spef $top_spef
foreach region $regions {
  read_spef -path $region $region_spef
}

# what a report command prints, through a file
proc capture {command} {
  set path $::out_dir/capture.tmp
  sta::redirect_file_begin $path
  set status [catch {uplevel #0 $command} result]
  sta::redirect_file_end
  set handle [open $path]
  set text [read $handle]
  close $handle
  file delete $path
  if {$status} {
    error $result
  }
  return $text
}

# Drivers without parasitics are counted, apart from tie cells and drivers of nets that
# reach no load (the SRAMs' unused dout0 and the like).
proc loads_of {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {$net in {"" NULL}} {
    return 0
  }
  llength [get_pins -quiet -of_objects $net -filter "direction == input"]
}

proc missing_parasitics {} {
  set text [capture {report_parasitic_annotation -report_unannotated}]
  set section ""
  set counted {unannotated 0 partial 0}
  set missing {}
  foreach line [split $text "\n"] {
    if {[regexp {^Found (\d+) unannotated drivers} $line -> count]} {
      set section unannotated
      dict set counted unannotated $count
    } elseif {[regexp {^Found (\d+) partially unannotated drivers} $line -> count]} {
      set section partial
      dict set counted partial $count
    } elseif {[regexp {^\s+(\S+)\s*$} $line -> name] && $section ne ""} {
      set pin [get_pins -quiet $name]
      if {$pin eq ""} {
        set pin [get_ports -quiet $name]
      }
      if {$pin eq ""} {
        error "flat timing: annotation report names $name, which is no pin or port"
      }
      set cell [get_cells -quiet -of_objects $pin]
      if {$cell ne "" && [string match *__conb_* [get_property [get_lib_cells -of_objects $cell] name]]} {
        continue
      }
      if {[loads_of $pin] > 0} {
        lappend missing "$section $name"
      }
    } elseif {[string trim $line] ne ""} {
      error "flat timing: unread line in the annotation report: $line"
    }
  }
  if {$section eq ""} {
    error "flat timing: the annotation report has no counts"
  }
  list $counted $missing
}
lassign [missing_parasitics] annotation missing

# constraints
# Sign-off holds the scan controls in the functional mode, and so do we.
set ::env(SCAN_CONTROLS) held
if {$clocks eq "propagated"} {
  set ::clock_tree_built 1
}
read_sdc $sdc
if {$clocks eq "propagated"} {
  set_propagated_clock [all_clocks]
}
# The design-wide 5% derates are set again whatever the SDC says. Its 10% on the SRAMs stays.
foreach kind {-cell_delay -net_delay} {
  set_timing_derate -early 0.95 $kind
  set_timing_derate -late 1.05 $kind
}

# worst slack of the paths through a set of pins, or "" where no path passes
proc worst_through {pins delay} {
  set worst ""
  foreach end [find_timing_paths -through $pins -path_delay $delay -group_path_count 1] {
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc show {value} {
  if {$value eq ""} {
    return "-"
  }
  format %.3f $value
}

set failures {}
set summary [open $out_dir/summary_$corner.rpt w]
puts $summary "flat timing at $corner, clocks $clocks"
puts $summary "top: $top_netlist, $top_spef ($top_wires)"
puts $summary "regions: $region_netlist, $region_spef"
puts $summary "constraints: $sdc, with 5% derates early and late on cells and wires"
puts $summary ""

# parasitics
puts $summary "parasitics: [dict get $annotation unannotated] drivers unannotated, [dict get $annotation partial] in part"
puts $summary "  of which [llength $missing] drive loads and are no tie cell"
foreach item [lrange $missing 0 19] {
  puts $summary "  $item"
}
if {[llength $missing] > 0} {
  lappend failures "[llength $missing] driven nets have no parasitics"
}


# whole design
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]
set hold_tns [total_negative_slack -min]
puts $summary ""
puts $summary [format "%-8s %10s %10s" check "worst ns" "total ns"]
puts $summary [format "%-8s %10.3f %10.3f" setup $setup_wns $setup_tns]
puts $summary [format "%-8s %10.3f %10.3f" hold $hold_wns $hold_tns]
puts $summary ""
puts $summary "worst paths"
puts $summary [format "%-6s %9s  %-56s %s" check slack startpoint endpoint]
foreach delay {max min} check {setup hold} {
  set ends [find_timing_paths -path_delay $delay -group_path_count 5 -endpoint_path_count 1]
  set ranked [lsort -real -index 0 [lmap end $ends {list [get_property $end slack] $end}]]
  foreach item [lrange $ranked 0 4] {
    lassign $item slack end
    puts $summary [format "%-6s %9.3f  %-56s %s" $check $slack \
      [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
  }
}
sta::redirect_file_begin $out_dir/worst_$corner.rpt
report_checks -path_delay max -group_path_count 3 -endpoint_path_count 1 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3
report_checks -path_delay min -group_path_count 3 -endpoint_path_count 1 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3
sta::redirect_file_end
# The bars of the corner, 0 where none is given, so that negative slack fails everywhere
set setup_bar [expr {[info exists ::env(FLAT_SETUP_BAR)] && $::env(FLAT_SETUP_BAR) ne "" ? $::env(FLAT_SETUP_BAR) : 0.0}]
set hold_bar [expr {[info exists ::env(FLAT_HOLD_BAR)] && $::env(FLAT_HOLD_BAR) ne "" ? $::env(FLAT_HOLD_BAR) : 0.0}]
puts $summary [format "bars at %s: setup %.3f ns, hold %.3f ns" $corner $setup_bar $hold_bar]
# Slacks and bars are judged in whole ps, as the figures are given.
puts $summary [format "worst setup %.6f ns, hold %.6f ns" $setup_wns $hold_wns]
if {round($setup_wns * 1000) < round($setup_bar * 1000)} {
  lappend failures [format "setup slack %.3f ns, below %.3f ns" $setup_wns $setup_bar]
}
if {round($hold_wns * 1000) < round($hold_bar * 1000)} {
  lappend failures [format "hold slack %.3f ns, below %.3f ns" $hold_wns $hold_bar]
}

# clock arrival at the registers of each level, latest rising edge
set arrivals [dict create]
foreach pin [expr {$clocks eq "propagated" ? [all_registers -clock_pins] : {}}] {
  set time [get_property $pin arrival_max_rise]
  if {![string is double -strict $time]} {
    continue
  }
  set level top
  regexp {^(u_region\d)/} [get_full_name $pin] -> level
  dict lappend arrivals $level $time
}
puts $summary ""
puts $summary "clock arrival at the registers, latest rising edge in ns"
puts $summary [format "%-10s %9s %8s %8s %8s" level registers earliest latest mean]
if {$clocks eq "ideal"} {
  puts $summary "(none, the clocks are ideal)"
}
foreach level [lsort [dict keys $arrivals]] {
  set times [lsort -real [dict get $arrivals $level]]
  puts $summary [format "%-10s %9d %8.3f %8.3f %8.3f" $level [llength $times] [lindex $times 0] [lindex $times end] \
    [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
}

# region ports by class
set classes {
  hit {hit_*}
  nbr {nbr_*}
  ft {ft_*}
  stub {stub_out_*}
  ctrl {ctrl_in*}
  ram {ram_*}
  other {rst_n zero_tot_count* scan_* test_mode mirrored}
}
puts $summary ""
puts $summary "worst slack through the region ports, setup / hold in ns (- where no path passes)"
puts $summary [format "%-6s %-17s %-17s %-17s %-17s" class {*}$regions]
dict for {class patterns} $classes {
  set row [format "%-6s" $class]
  set timed 0
  foreach region $regions {
    set pins [get_pins -quiet [lmap pattern $patterns {string cat $region/ $pattern}]]
    if {$pins eq ""} {
      error "flat timing: $region has no pins of class $class"
    }
    set setup [worst_through $pins max]
    set hold [worst_through $pins min]
    if {$setup ne "" || $hold ne ""} {
      incr timed
    }
    append row [format " %-17s" "[show $setup] / [show $hold]"]
    dict set class_slack $class $region [list $setup $hold]
  }
  puts $summary $row
  if {$timed == 0 && $class ne "other"} {
    lappend failures "no path passes the $class ports of any region"
  }
}

# worst paths that cross a region's edge
set boundary_pins [get_pins [lmap region $regions {string cat $region/*}]]
puts $summary ""
puts $summary "worst paths across a region's edge"
puts $summary [format "%-6s %9s  %-56s %s" check slack startpoint endpoint]
foreach delay {max min} check {setup hold} {
  set ends [find_timing_paths -through $boundary_pins -path_delay $delay -group_path_count 10 \
    -endpoint_path_count 1]
  if {$ends eq ""} {
    error "flat timing: no $check path crosses a region's edge"
  }
  set ranked [lsort -real -index 0 [lmap end $ends {list [get_property $end slack] $end}]]
  foreach item [lrange $ranked 0 9] {
    lassign $item slack end
    puts $summary [format "%-6s %9.3f  %-56s %s" $check $slack \
      [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
  }
}
sta::redirect_file_begin $out_dir/boundary_$corner.rpt
report_checks -through $boundary_pins -path_delay max -group_path_count 3 -endpoint_path_count 1 \
  -format full_clock_expanded -fields {slew cap fanout} -digits 3
report_checks -through $boundary_pins -path_delay min -group_path_count 3 -endpoint_path_count 1 \
  -format full_clock_expanded -fields {slew cap fanout} -digits 3
sta::redirect_file_end

# Worst setup and hold slack of every top-level net, from its pins, for the bus plan check.
# A region's pins count as the net's own, so a net between two regions has its slack.
set net_file [open $out_dir/net_slack_$corner.txt w]
puts $net_file "# net setup_ns hold_ns, flat timing at $corner, clocks $clocks, top wires $top_wires"
set nets 0
foreach net [get_nets *] {
  set setup ""
  set hold ""
  foreach pin [get_pins -quiet -of_objects $net] {
    foreach property {slack_max slack_min} {
      set value [get_property $pin $property]
      if {![string is double -strict $value] || abs($value) > 1e6} {
        continue
      }
      if {$property eq "slack_max" && ($setup eq "" || $value < $setup)} {
        set setup $value
      } elseif {$property eq "slack_min" && ($hold eq "" || $value < $hold)} {
        set hold $value
      }
    }
  }
  puts $net_file "[get_full_name $net] [show $setup] [show $hold]"
  incr nets
}
close $net_file
puts $summary ""
puts $summary "net slacks of $nets top-level nets: net_slack_$corner.txt"

puts $summary ""
if {$failures eq {}} {
  puts $summary "FLAT TIMING PASS at $corner"
} else {
  foreach failure $failures {
    puts $summary "FAIL $failure"
  }
  puts $summary "FLAT TIMING FAIL at $corner"
}
close $summary
if {$failures ne {}} {
  error "flat timing failed at $corner: [join $failures {, }]"
}
