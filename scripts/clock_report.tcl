# Clock skew and insertion delay of the region or the top at one corner, against scripts/clock_limits.tcl

proc need {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "clock report: $name is not set"
  }
  return $::env($name)
}

proc need_file {path} {
  if {![file isfile $path] || [file size $path] == 0} {
    error "clock report: $path is missing or empty"
  }
  return $path
}

set level [need CLOCK_LEVEL]
set corner [need CLOCK_CORNER]
set out_dir [need CLOCK_OUT]
set netlist [need_file [need CLOCK_NETLIST]]
set spef [need_file [need CLOCK_SPEF]]
set sdc [need_file [need CLOCK_SDC]]
if {[file mtime $spef] < [file mtime $netlist]} {
  error "clock report: $spef is older than $netlist"
}
source [need_file [file join [file dirname [info script]] clock_limits.tcl]]
if {$level ni {region weymouth}} {
  error "clock report: CLOCK_LEVEL is $level, not region or weymouth"
}
file mkdir $out_dir
set_thread_count [need THREADS]

foreach lib [need CLOCK_LIBS] {
  read_liberty [need_file $lib]
}
set region_view ""
if {$level eq "weymouth"} {
  set region_view [need_file [need CLOCK_REGION_VIEW]]
  read_liberty $region_view
}
read_verilog $netlist
if {![link_design $level]} {
  error "clock report: $level did not link"
}
read_spef $spef
set ::env(SCAN_CONTROLS) held
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

proc master_of {pin} {
  get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] name
}

# The clock network from a port: register clock pins, macro clock pins, and the depth of
# buffers and gates in front of each, with the largest fanout of any net on the way.
proc clock_network {port} {
  set registers {}
  set macros {}
  set widest 0
  set todo [list [list [get_nets -of_objects [get_ports $port]] 0]]
  set seen {}
  while {$todo ne {}} {
    set todo [lassign $todo item]
    lassign $item net depth
    set name [get_full_name $net]
    if {$name in $seen} {
      continue
    }
    lappend seen $name
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    set widest [expr {max($widest, [llength $loads])}]
    foreach pin $loads {
      set master [master_of $pin]
      set pin_name [get_property $pin lib_pin_name]
      if {[regexp {__(clkbuf|buf|bufinv|clkinv|clkinvlp|inv|clkdlybuf4s\d+)_\d+$} $master]
          || ([regexp {__s?dlclkp_\d+$} $master] && $pin_name eq "CLK")} {
        foreach output [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "direction == output"] {
          set next [get_nets -quiet -of_objects $output]
          if {$next ni {"" NULL}} {
            lappend todo [list $next [expr {$depth + 1}]]
          }
        }
      } elseif {[regexp {__s?e?df} $master] && $pin_name eq "CLK"} {
        lappend registers [list $pin $depth]
      } elseif {![string match sky130_fd_sc_hd__* $master]} {
        lappend macros [list $pin $depth]
      }
    }
  }
  list $registers $macros $widest
}

proc arrival {pin} {
  get_property $pin arrival_max_rise
}

proc spread {values} {
  set sorted [lsort -real $values]
  list [lindex $sorted 0] [lindex $sorted end] [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# insertion delay of a block's clock pin from its view: max_clock_tree_path, rising, at the slew given
proc view_insertion {lib_file pin_name slew} {
  set handle [open $lib_file]
  set text [read $handle]
  close $handle
  if {![regexp {time_unit\s*:\s*"1ns"} $text]} {
    error "clock report: $lib_file does not give times in ns"
  }
  set quoted [string map {[ \\[ ] \\]} $pin_name]
  if {![regexp -indices "pin\\s*\\(\\s*\"?$quoted\"?\\s*\\)" $text at]} {
    error "clock report: $lib_file has no pin $pin_name"
  }
  set rest [string range $text [lindex $at 0] end]
  if {![regexp {timing_type\s*:\s*max_clock_tree_path\s*;[^\{\}]*cell_rise\s*\(\s*(\w+)\s*\)\s*\{\s*values\s*\(\s*"([^"]*)"} \
      $rest -> template values]} {
    error "clock report: $pin_name of $lib_file has no max_clock_tree_path"
  }
  set values [split [string map {" " ""} $values] ,]
  if {![regexp "lu_table_template\\s*\\(\\s*$template\\s*\\)\\s*\\{\[^\\}\]*index_1\\s*\\(\\s*\"(\[^\"\]*)\"" $text -> index]} {
    return [lindex $values 0]
  }
  set index [split [string map {" " ""} $index] ,]
  if {[llength $index] != [llength $values]} {
    error "clock report: $lib_file: the insertion table of $pin_name does not match its template"
  }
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

set failures 0
set report [open $out_dir/${level}_$corner.rpt w]
proc verdict {ok text} {
  upvar #0 failures failures report report
  if {!$ok} {
    incr failures
  }
  puts $report "[expr {$ok ? {PASS} : {FAIL}}] $text"
}
puts $report "clock tree of $level at $corner: $netlist, $spef, latest rising arrival"
puts $report "limits from scripts/clock_limits.tcl: [join [lmap {key value} $clock_limits {string cat $key " " $value}] {, }]"
puts $report ""

# the tree itself
set core_port clk_core
lassign [clock_network $core_port] registers macros widest
set depths [lmap item [concat $registers $macros] {lindex $item 1}]
set shallow [llength [lsearch -all -exact $depths 0]]
puts $report "clk_core: [llength $registers] registers, [llength $macros] macro clock pins, widest net [expr {$widest}] loads"
verdict [expr {[llength $registers] > 0}] "clk_core reaches [llength $registers] registers"
verdict [expr {$shallow == 0}] "$shallow clock pins hang on the clk_core port's own net"
verdict [expr {$widest <= [dict get $clock_limits unbuilt_fanout]}] \
  "widest clock net has $widest loads, at most [dict get $clock_limits unbuilt_fanout] once a tree is built"

# registers of this level
set register_arrivals [lmap item $registers {arrival [lindex $item 0]}]
lassign [spread $register_arrivals] earliest latest mean
set skew [expr {$latest - $earliest}]
set depth_range [spread [lmap item $registers {lindex $item 1}]]
puts $report [format "registers: arrival %.3f to %.3f ns, insertion (mean) %.3f ns, %d to %d stages" \
  $earliest $latest $mean [expr {int([lindex $depth_range 0])}] [expr {int([lindex $depth_range 1])}]]
verdict [expr {$skew <= [dict get $clock_limits skew]}] \
  [format "register skew %.3f ns, at most %.2f" $skew [dict get $clock_limits skew]]
sta::redirect_file_begin $out_dir/${level}_${corner}_skew.rpt
report_clock_skew -digits 3
report_clock_skew -hold -digits 3
report_clock_latency -digits 3
sta::redirect_file_end

if {$level eq "region"} {
  # The nbr_* ports' budgets count from the registers' mean arrival, so each side's capture
  # registers are printed against it, with the load that the clock pin puts on the top's trunk.
  # The targets (20 ps of spread, 15 ps from the mean) are judged in the release record.
  foreach side {a b} {
    set times {}
    foreach item $registers {
      if {[string match "u_input.nbr_${side}_q*" [get_full_name [lindex $item 0]]]} {
        lappend times [arrival [lindex $item 0]]
      }
    }
    if {$times eq {}} {
      puts $report "NOTE no capture registers of nbr_${side}_in"
      continue
    }
    lassign [spread $times] side_earliest side_latest side_mean
    puts $report [format "NOTE nbr_%s_in capture registers: %d, arrival %.3f to %.3f ns, spread %.3f ns, mean %+.3f ns from the registers' mean" \
      $side [llength $times] $side_earliest $side_latest [expr {$side_latest - $side_earliest}] [expr {$side_mean - $mean}]]
  }
  set pin_net [get_nets -of_objects [get_ports $core_port]]
  puts $report [format "NOTE clk_core pin load %.4f pF" [expr {[$pin_net capacitance [sta::cmd_corner] max] * 1e12}]]
}

if {$level eq "weymouth"} {
  # the register port's own clock, for the record
  set reg_registers {}
  set reg_macros {}
  if {[get_ports -quiet clk_reg] ne ""} {
    lassign [clock_network clk_reg] reg_registers reg_macros reg_widest
  }
  if {$reg_registers ne {}} {
    lassign [spread [lmap item $reg_registers {arrival [lindex $item 0]}]] reg_earliest reg_latest reg_mean
    puts $report [format "clk_reg: %d registers, arrival %.3f to %.3f ns, widest net %d loads" \
      [llength $reg_registers] $reg_earliest $reg_latest $reg_widest]
  }
  verdict [expr {[llength $reg_macros] == 0}] "clk_reg reaches [llength $reg_macros] macro clock pins"

  # Each region's pin leads the top's registers by the region's insertion delay, so that its
  # registers are clocked with the top's.
  puts $report ""
  puts $report [format "%-22s %8s %8s %9s %9s %9s" pin arrival slew insertion "at flops" "vs mean"]
  set region_pins {}
  set sram_pins {}
  foreach item $macros {
    set pin [lindex $item 0]
    if {[master_of $pin] eq "region"} {
      lappend region_pins $pin
    } elseif {[string match sky130_sram_* [master_of $pin]]} {
      lappend sram_pins $pin
    }
  }
  verdict [expr {[llength $region_pins] == 4}] "clk_core reaches [llength $region_pins] region clock pins, of 4"
  set limit [dict get $clock_limits region_balance]
  foreach pin [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} $region_pins] {
    set time [arrival $pin]
    set slew [get_property $pin slew_max_rise]
    set insertion [view_insertion $region_view [get_property $pin lib_pin_name] $slew]
    set offset [expr {$time + $insertion - $mean}]
    puts $report [format "%-22s %8.3f %8.3f %9.3f %9.3f %+9.3f" [get_full_name $pin] $time $slew $insertion \
      [expr {$time + $insertion}] $offset]
    verdict [expr {abs($offset) <= $limit}] \
      [format "[get_full_name $pin]: the region's registers are %+.3f ns from the top's mean, at most %.2f" $offset $limit]
  }

  puts $report ""
  puts $report [format "%-30s %8s %9s" pin arrival "vs mean"]
  verdict [expr {[llength $sram_pins] == 16}] "clk_core reaches [llength $sram_pins] SRAM clock pins, of 16"
  set limit [dict get $clock_limits sram_balance]
  foreach pin [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} $sram_pins] {
    set offset [expr {[arrival $pin] - $mean}]
    puts $report [format "%-30s %8.3f %+9.3f" [get_full_name $pin] [arrival $pin] $offset]
    verdict [expr {abs($offset) <= $limit}] [format "[get_full_name $pin] is %+.3f ns from the top's mean, at most %.2f" $offset $limit]
  }
}

puts $report ""
puts $report "[expr {$failures == 0 ? {CLOCK PASS} : {CLOCK FAIL}}] $level at $corner: $failures failed"
close $report
if {$failures > 0} {
  error "clock report: $failures checks failed for $level at $corner, see ${level}_$corner.rpt"
}
