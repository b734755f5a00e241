# Estimated against extracted slew on the top's final layout at the slow corner: for every
# signal net, the worst slew at its loads from placement estimates and from the extracted
# wires. The ratio sets the slew margin that timing repair keeps before routing.

source flow/top/settings.tcl
set top_corners {slow}
source flow/top/libraries.tcl
source flow/top/corners.tcl
read_corners {slow}
read_db $::env(RESULTS_DIR)/final.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(SET_RC_TCL)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

proc net_slews {} {
  set slews [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] < 2} {
      continue
    }
    set worst 0.0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] isBlock]} {
        continue
      }
      set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if {$pin eq ""} {
        continue
      }
      set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    }
    if {$worst > 0} {
      dict set slews [$net getName] $worst
    }
  }
  return $slews
}

# estimates from placement, or from the global route's guides with SLEW_GAP_ESTIMATE=global_routing
if {[info exists ::env(SLEW_GAP_ESTIMATE)] && $::env(SLEW_GAP_ESTIMATE) eq "global_routing"} {
  read_guides $::env(RESULTS_DIR)/groute.guide
  estimate_parasitics -global_routing
  set basis "global-route"
} else {
  estimate_parasitics -placement
  set basis "placement"
}
set estimated [net_slews]
read_spef $::env(RESULTS_DIR)/final_slow.spef
set extracted [net_slews]
if {[dict size $estimated] < 1000 || [dict size $extracted] < 0.99 * [dict size $estimated]} {
  error "slew gap: [dict size $estimated] nets estimated, [dict size $extracted] extracted"
}

# ratios on nets whose extracted slew is at least half the limit, where a margin matters
set handle [open $::env(SDC_FILE)]
set sdc [read $handle]
close $handle
if {![regexp {set_max_transition\s+([0-9.]+)\s+\[current_design\]} $sdc -> limit]} {
  error "slew gap: $::env(SDC_FILE) sets no design-wide max_transition"
}
set ratios {}
dict for {net slew} $extracted {
  if {$slew >= 0.5 * $limit && [dict exists $estimated $net]} {
    lappend ratios [expr {$slew / [dict get $estimated $net]}]
  }
}
if {[llength $ratios] < 100} {
  error "slew gap: only [llength $ratios] nets reach half the $limit ns limit"
}
set ratios [lsort -real $ratios]
set report [open $::env(SLEW_GAP_OUT) w]
puts $report [format "extracted over %s-estimated slew, slow corner, %d nets with extracted slew of %.3f ns or more" \
  $basis [llength $ratios] [expr {0.5 * $limit}]]
foreach share {0.5 0.9 0.99 0.999 1.0} {
  set at [expr {min([llength $ratios] - 1, int($share * [llength $ratios]))}]
  puts $report [format "%6.1f%% of nets: ratio up to %.3f (margin %.1f%%)" [expr {100 * $share}] \
    [lindex $ratios $at] [expr {100 * (1 - 1 / [lindex $ratios $at])}]]
}
close $report
