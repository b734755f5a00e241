# Region checks on a placed database: constraints, legal placement and supplies

source [file dirname [info script]]/settings.tcl

read_liberty $slow_lib
read_db $::env(REGION_STAGE_DB)
read_constraints $sdc_file
set block [ord::get_db_block]
set findings {}

# constraints cover every endpoint
# check_setup returns 0 once it has warned, for instance of an output without a delay or of
# an endpoint that no clock times.
if {![check_setup -verbose]} {
  lappend findings "the constraints leave endpoints untimed (see the warnings of check_setup above)"
}

# legal placement
if {[catch {check_placement -verbose} message]} {
  lappend findings "placement is not legal: $message"
}

# supply pins
# The grid check follows the shapes of a net, so a pin that is on no net, or on the other
# one, passes it. Every power pin must be on VDD and every ground pin on VSS.
set supply_nets [dict create POWER [$block findNet VDD] GROUND [$block findNet VSS]]
if {"NULL" in [dict values $supply_nets]} {
  error "the database has no VDD or no VSS net"
}
set loose {}
set supply_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {![dict exists $supply_nets $kind]} {
      continue
    }
    incr supply_pins
    if {[$iterm getNet] ne [dict get $supply_nets $kind]} {
      lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {$loose ne {}} {
  puts "supply pins off their net: [join [lrange $loose 0 19] {, }]"
  lappend findings "[llength $loose] of $supply_pins supply pins are not on VDD or VSS, first [lindex $loose 0]"
}

# grid
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend findings "the $net grid is not connected: $message"
  }
}

set report [open $reports_dir/3_place_checks.rpt w]
puts $report "database          $::env(REGION_STAGE_DB)"
puts $report "constraints       $sdc_file"
puts $report "instances         [llength [$block getInsts]]"
puts $report "supply pins       $supply_pins"
puts $report "findings          [llength $findings]"
foreach finding $findings {
  puts $report "  $finding"
}
close $report

if {$findings ne {}} {
  foreach finding $findings {
    puts "check failed: $finding"
  }
  error "[llength $findings] checks failed on $::env(REGION_STAGE_DB)"
}
puts "checks passed: constraints, placement, $supply_pins supply pins, VDD and VSS grids"
