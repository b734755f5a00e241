# Feasibility study of the trigger-mask ECO on the routed 1.1 top at the slow corner: the nets
# that the change must tap or break, their drivers' slew and load, and their distance to each
# spare cluster of the north strip

source flow/top/settings.tcl
set top_corners {slow}
source flow/top/libraries.tcl
source flow/top/corners.tcl
set eco_dir $::env(ECO_DIR)

read_corners {slow}
read_db $::env(RESULTS_DIR)/final.odb
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(RESULTS_DIR)/final_slow.spef
source flow/eco/find.tcl

# north-strip clusters, by their tie cells
set strip_y [expr {1800 * $units}]
set clusters {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\d+)_tie$} [$inst getName] -> index] && [lindex [centre $inst] 1] > $strip_y} {
    lappend clusters $index [centre $inst]
  }
}

proc net_row {role net} {
  set name [$net getName]
  set sta_net [get_nets [string map {\\ {}} $name]]
  set driver [net_driver $net]
  set driver_pin [lindex [get_pins -of_objects $sta_net -filter "direction == output"] 0]
  set slew [get_property -object_type pin $driver_pin slew_max]
  set cap [expr {[sta::Net_capacitance [sta::find_net [get_full_name $sta_net]] [sta::cmd_scene] max] * 1e15}]
  set wire [expr {[$net getWire] eq "NULL" ? 0.0 : double([[$net getWire] getLength]) / $::units}]
  set gaps {}
  foreach {index point} $::clusters {
    set nearest ""
    foreach iterm [$net getITerms] {
      set gap [distance [centre [$iterm getInst]] $point]
      if {$nearest eq "" || $gap < $nearest} {
        set nearest $gap
      }
    }
    lappend gaps [format %.0f [expr {double($nearest) / $::units}]]
  }
  puts [format "%-18s %-28s %-10s %5d %7.1f %7.1f %7.3f   %s" $role [get_full_name $sta_net] \
    [string map {sky130_fd_sc_hd__ {}} [[$driver getMaster] getName]] [expr {[llength [$net getITerms]] - 1}] \
    $wire $cap $slew [join $gaps " "]]
}

file mkdir $eco_dir/reports
sta::redirect_file_begin $eco_dir/reports/study.rpt
puts "trigger-mask ECO study on the routed 1.1 top, slow corner, wires extracted"
puts "north-strip clusters: [join [lmap {index point} $clusters {format "spare_%d at (%.0f, %.0f)" $index \
  [expr {double([lindex $point 0]) / $units}] [expr {double([lindex $point 1]) / $units}]}] {, }]"
puts ""
puts [format "%-18s %-28s %-10s %5s %7s %7s %7s   %s" role net driver loads wire_um cap_ff slew_ns \
  "um to [join [lmap {index point} $clusters {set index}] { }]"]
net_row "CTRL write select" $write_select
net_row "its complement" $write_select_n
net_row "CTRL read select" $read_select
net_row "trigger flag" $code_net
net_row "write data bit 1" $data_net
net_row "core reset leaf" $reset_net
net_row "read bit-1 term" $rdata_term
puts ""
puts "trigger flag loads: [join [lmap load $code_loads {format %s/%s [[lindex $load 0] getName] [lindex $load 1]}] {, }]"
puts "read mux gate: [$rdata_gate getName] ([[$rdata_gate getMaster] getName])"
sta::redirect_file_end
