# Clock arrivals of a top stage at one corner: the registers, the regions' lead and the SRAMs
source [file join [file dirname [info script]] settings.tcl]
set top_corners [list $::env(CORNER)]
source [file join [file dirname [info script]] libraries.tcl]
source [file join [file dirname [info script]] corners.tcl]

set corner $::env(CORNER)
read_corners [list $corner]
read_db $::env(STAGE_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(SET_RC_TCL)
if {[info exists ::env(STAGE_SPEF)] && $::env(STAGE_SPEF) ne ""} {
  read_spef $::env(STAGE_SPEF)
  set wires "wires extracted ([file tail $::env(STAGE_SPEF)])"
} else {
  estimate_parasitics -placement
  set wires "wires estimated from placement"
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

source [file join [file dirname [info script]] clock_procs.tcl]

set failures 0
set report [open $::env(REPORTS_DIR)/clock_$::env(STAGE_NAME)_$corner.rpt w]
proc verdict {ok text} {
  upvar failures failures report report
  if {!$ok} {
    incr failures
  }
  puts $report "[expr {$ok ? {PASS} : {FAIL}}] $text"
}
puts $report "clock arrivals of $::env(STAGE_NAME) at $corner, $wires, latest rising edge"

# registers
lassign [clock_sinks clk_core] core_registers core_blocks
lassign [clock_sinks clk_reg] reg_registers reg_blocks
set core_arrivals [lmap iterm $core_registers {arrival $iterm}]
set core_mean [mean $core_arrivals]
set sorted [lsort -real $core_arrivals]
puts $report [format "clk_core: %d registers, arrival %.3f to %.3f ns, mean %.3f ns" \
  [llength $core_registers] [lindex $sorted 0] [lindex $sorted end] $core_mean]
set reg_arrivals [lmap iterm $reg_registers {arrival $iterm}]
set sorted [lsort -real $reg_arrivals]
puts $report [format "clk_reg: %d registers, arrival %.3f to %.3f ns, mean %.3f ns" \
  [llength $reg_registers] [lindex $sorted 0] [lindex $sorted end] [mean $reg_arrivals]]
verdict [expr {[llength $reg_blocks] == 0}] "clk_reg reaches no block"

# In scan shift both clocks come in phase, so their registers are clocked together.
set error [expr {[mean $reg_arrivals] - $core_mean}]
verdict [expr {abs($error) <= $balance_tolerance}] \
  [format "clk_reg registers differ from clk_core's by %+.3f ns on the mean" $error]

# The regions' pins lead the top's registers by their own insertion delay, so that their
# registers are clocked with the top's.
puts $report ""
puts $report [format "%-22s %8s %8s %9s %9s %8s" pin arrival slew insertion "at flops" "vs mean"]
set region_pins [lmap iterm $core_blocks {expr {[[[$iterm getInst] getMaster] getName] eq "region" ? $iterm : [continue]}}]
verdict [expr {[llength $region_pins] == 4}] "clk_core reaches [llength $region_pins] region clock pins"
set region_times {}
foreach iterm [lsort -command {apply {{a b} {string compare [pin_name $a] [pin_name $b]}}} $region_pins] {
  set pin [get_pins [pin_name $iterm]]
  set time [get_property $pin arrival_max_rise]
  set slew [get_property $pin slew_max_rise]
  if {[dict exists $region_views $corner]} {
    set insertion [view_insertion [dict get $region_views $corner] [[$iterm getMTerm] getName] $slew]
    set error [expr {$time + $insertion - $core_mean}]
    lappend region_times [expr {$time + $insertion}]
    puts $report [format "%-22s %8.3f %8.3f %9.3f %9.3f %+8.3f" [pin_name $iterm] $time $slew $insertion \
      [expr {$time + $insertion}] $error]
    verdict [expr {abs($error) <= $balance_tolerance}] \
      [format "[pin_name $iterm] leads by %.3f ns for an insertion of %.3f ns" [expr {$core_mean - $time}] $insertion]
  } else {
    puts $report [format "%-22s %8.3f %8.3f %9s" [pin_name $iterm] $time $slew "no view"]
    verdict 0 "[pin_name $iterm]: the region has no timing view at $corner, so its lead cannot be judged"
  }
}

# An SRAM's read port (clk1) is clocked with the registers around it, the read station among
# them. Its write port (clk0) takes its data from a region and is clocked with the regions'
# registers.
puts $report ""
puts $report [format "%-30s %8s %11s %8s %9s" pin arrival "reference" mean "vs mean"]
set reach [expr {round(150 * $dbu)}]
foreach iterm [lsort -command {apply {{a b} {string compare [pin_name $a] [pin_name $b]}}} $core_blocks] {
  if {[[[$iterm getInst] getMaster] getName] eq "region"} {
    continue
  }
  set time [arrival $iterm]
  if {[[$iterm getMTerm] getName] eq "clk0"} {
    if {[llength $region_times] != 4} {
      verdict 0 "[pin_name $iterm]: the regions' registers have no arrival at $corner"
      continue
    }
    set reference "regions"
    set near $region_times
  } else {
    set box [[$iterm getInst] getBBox]
    set near {}
    foreach register $core_registers {
      lassign [[$register getInst] getLocation] x y
      if {$x > [$box xMin] - $reach && $x < [$box xMax] + $reach && $y > [$box yMin] - $reach && $y < [$box yMax] + $reach} {
        lappend near [arrival $register]
      }
    }
    if {$near eq {}} {
      verdict 0 "[pin_name $iterm] has no registers within 150 um"
      continue
    }
    set reference "[llength $near] near"
  }
  set error [expr {$time - [mean $near]}]
  puts $report [format "%-30s %8.3f %11s %8.3f %+9.3f" [pin_name $iterm] $time $reference [mean $near] $error]
  verdict [expr {abs($error) <= $balance_tolerance}] [format "[pin_name $iterm] differs from its reference by %+.3f ns" $error]
}
set sram_pins [expr {[llength $core_blocks] - [llength $region_pins]}]
verdict [expr {$sram_pins == 16}] "clk_core reaches $sram_pins SRAM clock pins"

puts $report ""
puts $report "$failures failed"
close $report
if {$failures > 0} {
  error "clock report: $failures checks failed at $corner, see clock_$::env(STAGE_NAME)_$corner.rpt"
}
