# Study of the stub-mask ECO on the routed 1.3 top, before any routing: every tapped, cut and
# new net with its driver and transition at the slow corner, every spare with its distance to
# the pins that it joins, and the slack of the paths that the change touches, before and after,
# at both corners.

source flow/top/settings.tcl
set top_corners {slow fast}
source flow/top/libraries.tcl
source flow/top/corners.tcl
set eco_dir $::env(ECO_DIR)

read_corners {slow fast}
read_db $::env(RESULTS_DIR)/final.odb
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/final_$corner.spef
}
source flow/eco/find.tcl
source flow/eco/plan.tcl

# The new wires are not drawn yet. The timer estimates every net whose pins change from its
# placement, as a Steiner tree, with unit resistance and capacitance made half as much again
# for detours, at the extracted capacitance per micron of the 1.3 routes; unchanged nets keep
# their extracted wires. The limit keeps 12% below 0.5 ns, since extracted transitions read
# that much higher.
set study_detour 1.5
set study_ff_per_um 0.23
set study_ohm_per_um 0.893
set study_slew_limit 0.44

proc sta_pin {iterm} {
  get_pins [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc sta_net {net} {
  get_nets [string map {\\ {}} [$net getName]]
}

proc driver_pin {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [sta_pin $iterm]
    }
  }
  error "study: [$net getName] has no driver"
}

proc span_um {net} {
  set points [lmap iterm [$net getITerms] {centre [$iterm getInst]}]
  set reached [list [lindex $points 0]]
  set left [lrange $points 1 end]
  set length 0
  while {[llength $left] > 0} {
    set best ""
    foreach point $left {
      foreach other $reached {
        set gap [distance $point $other]
        if {$best eq "" || $gap < $best} {
          set best $gap
          set chosen $point
        }
      }
    }
    incr length $best
    lappend reached $chosen
    set left [lreplace $left [lsearch -exact $left $chosen] [lsearch -exact $left $chosen]]
  }
  expr {double($length) / $::units}
}

proc worst_slack {pins kind scene} {
  set worst ""
  foreach pin $pins {
    set path [lindex [find_timing_paths -through $pin -path_delay $kind -scenes $scene -group_path_count 1] 0]
    if {$path eq ""} {
      continue
    }
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    return "--"
  }
  format %.3f $worst
}

# before: the cut nets' old loads and the read mux pins that the read-back takes
set before [dict create]
foreach cut $eco_cuts {
  lassign $cut entry net
  set pins [lmap iterm [loads $net] {sta_pin $iterm}]
  dict set before [$net getName] [list [worst_slack $pins max slow] [worst_slack $pins min fast] \
    [get_property [driver_pin $net] slew_max]]
}
set tapped [dict create]
foreach move $eco_moves {
  set net [$block findNet [lindex $move 2]]
  if {$net ne "NULL" && [$net getWire] ne "NULL" && ![string match spare_* [$net getName]]} {
    dict set tapped [$net getName] [get_property [driver_pin $net] slew_max]
  }
}
set read_before {}
foreach bit {2 3 4 5} {
  set register [find_inst "u_reg_file.core_rdata\\\[$bit\\\]\$*"]
  set pin [sta_pin [$register findITerm D]]
  lappend read_before [worst_slack [list $pin] max slow] [worst_slack [list $pin] min fast]
}

# after: the moves made in this session only
set_wire_rc -signal -resistance [expr {$study_ohm_per_um * $study_detour * 1e-3}] \
  -capacitance [expr {$study_ff_per_um * $study_detour * 1e-3}]
apply_moves
set failures 0
set rows {}
foreach name $eco_nets {
  set net [$block findNet $name]
  if {[string match spare_*_low $name] || [string match spare_*_high $name]} {
    continue
  }
  lappend rows [list $net [span_um $net]]
}
foreach row $rows {
  lassign $row net length
  set driver [driver_pin $net]
  set wire [sta::capacitance_sta_ui [[sta_net $net] wire_capacitance [sta::cmd_corner] max]]
  set slew [get_property $driver slew_max]
  set pins [llength [loads $net]]
  set ok [expr {$slew <= $study_slew_limit}]
  if {!$ok} {
    incr failures
  }
  set kind [expr {[string match eco_* [$net getName]] ? "new" : ([$net getName] in $rewired_nets ? "cut" : "tapped")}]
  lappend net_rows [format "%-44s %-6s %-34s %4d %7.1f %6.1f %7.3f  %s" [$net getName] $kind \
    "[get_full_name $driver] ([master_of [net_driver $net]])" $pins $length [expr {$wire * 1e3}] $slew \
    [expr {$ok ? "pass" : "FAIL"}]]
}

file mkdir $eco_dir/reports
sta::redirect_file_begin $eco_dir/reports/study.rpt
puts "Stub-mask ECO study on the routed 1.3 top"
puts "changed nets estimated from placement at $study_detour times $study_ff_per_um fF/um and $study_ohm_per_um ohm/um, slow corner, limit $study_slew_limit ns"
puts ""
puts "span_um is the rectilinear spanning tree of the net's pins; wire_ff is the estimate of the whole net"
puts [format "%-44s %-6s %-34s %4s %7s %6s %7s  %s" net kind driver pins span_um wire_ff slew_ns verdict]
foreach row $net_rows {
  puts $row
}
puts ""
puts "tapped nets, transition before (extracted):"
dict for {name slew} $tapped {
  puts [format "  %-44s %.3f ns" $name $slew]
}
puts ""
puts "spares used, with the farthest pin that each joins"
foreach row $eco_cells {
  lassign $row name function
  set inst [$block findInst $name]
  set farthest 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [string match spare_* [$net getName]]} {
      continue
    }
    foreach other [$net getITerms] {
      set farthest [expr {max($farthest, [distance [centre $inst] [centre [$other getInst]]])}]
    }
  }
  regexp {^spare_(\d+)_} $name -> index
  puts [format "  %-20s %-8s cluster %-4s %6s um  %s" $name [master_of $inst] $index [microns $farthest] $function]
}
puts ""
puts "concentrator inputs: worst slack through the old loads, setup slow / hold fast, before and after"
puts [format "  %-12s %-24s %-8s %9s %9s %9s %9s" entry "cut net" cluster setup_1.3 hold_1.3 setup_eco hold_eco]
foreach cut $eco_cuts {
  lassign $cut entry net cluster
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins [sta_pin $iterm]
    }
  }
  lassign [dict get $before [$net getName]] setup hold
  puts [format "  %-12s %-24s %-8s %9s %9s %9s %9s" "in_valid\[$entry\]" [$net getName] $cluster $setup $hold \
    [worst_slack $pins max slow] [worst_slack $pins min fast]]
}
puts ""
puts "register paths, setup slow / hold fast"
dict for {bit index} $eco_field_clusters {
  set flop [$block findInst [lindex [lsearch -inline -exact -index 1 $eco_cells "stub_mask\[$bit\] register"] 0]]
  set pin [sta_pin [$flop findITerm D]]
  set out [sta_pin [$flop findITerm Q]]
  puts [format "  stub_mask\[%d\] %-18s D %7s / %7s   from Q %7s / %7s" $bit [$flop getName] \
    [worst_slack [list $pin] max slow] [worst_slack [list $pin] min fast] \
    [worst_slack [list $out] max slow] [worst_slack [list $out] min fast]]
}
foreach bit {2 3 4 5} {setup hold} $read_before {
  set register [find_inst "u_reg_file.core_rdata\\\[$bit\\\]\$*"]
  set pin [sta_pin [$register findITerm D]]
  puts [format "  core_rdata\[%d\] D: before %7s / %7s, after %7s / %7s" $bit $setup $hold \
    [worst_slack [list $pin] max slow] [worst_slack [list $pin] min fast]]
}
puts ""
puts "ECO nets over $study_slew_limit ns: $failures"
sta::redirect_file_end

if {$failures > 0} {
  error "study: $failures ECO nets over $study_slew_limit ns"
}
