# ECO top from the spliced DEF: database, netlist, parasitics of each corner, and the timing and
# electrical figures of the ECO nets against their limits

source flow/top/settings.tcl
set top_corners $final_corners
source flow/top/libraries.tcl
source flow/top/corners.tcl
set eco_dir $::env(ECO_DIR)

read_corners $final_corners
read_def $eco_dir/final.def
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(SET_RC_TCL)

add_global_connection -net VDD -pin_pattern {^(VPWR|VPB|VDD|vccd1)$} -power
add_global_connection -net VSS -pin_pattern {^(VGND|VNB|VSS|vssd1)$} -ground
global_connect
check_placement -verbose
set antennas [check_antennas -report_file $eco_dir/reports/final_antenna.rpt]

write_db $eco_dir/final.odb
write_verilog -remove_cells [concat $fill_cells sky130_fd_sc_hd__tapvpwrvgnd_1] $eco_dir/final.v
extract_corners $final_corners $eco_dir/final

set handle [open $eco_dir/eco_nets.txt]
set eco_nets [split [string trim [read $handle]] \n]
close $handle

# every ECO net at the slow corner on its extracted wires, against the 0.5 ns limit
set slew_limit 0.5
set failures 0
sta::redirect_file_begin $eco_dir/reports/nets.rpt
puts "ECO nets at the slow corner, wires extracted with its rules, slew limit [format %.3f $slew_limit] ns"
puts [format "%-28s %-34s %9s %9s %9s %8s" net driver wire_um cap_ff slew_ns verdict]
foreach name $eco_nets {
  set net [$block findNet $name]
  set wire [$net getWire]
  set length [expr {$wire eq "NULL" ? 0.0 : double([$wire getLength]) / [$block getDbUnitsPerMicron]}]
  set sta_net [get_nets -quiet [string map {\\ {}} $name]]
  if {$sta_net eq ""} {
    set sta_net [get_nets $name]
  }
  set driver ""
  set slew 0.0
  foreach pin [get_pins -quiet -of_objects $sta_net] {
    if {[get_property $pin direction] eq "output"} {
      set driver "[get_full_name $pin] ([get_property [get_cells -of_objects $pin] ref_name])"
    }
    set pin_slew [get_property -object_type pin $pin slew_max]
    set slew [expr {max($slew, $pin_slew)}]
  }
  set cap [expr {[sta::Net_capacitance [sta::find_net [get_full_name $sta_net]] [sta::cmd_scene] max] * 1e15}]
  set ok [expr {$slew <= $slew_limit}]
  if {!$ok} {
    incr failures
  }
  puts [format "%-28s %-34s %9.1f %9.1f %9.3f %8s" [get_full_name $sta_net] [string map {sky130_fd_sc_hd__ {}} $driver] \
    $length $cap $slew [expr {$ok ? "PASS" : "FAIL"}]]
}
puts "antenna violations: $antennas"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
foreach corner $final_corners {
  report_checks -path_delay min_max -scenes $corner -group_path_count 1 -format end -digits 3
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
sta::redirect_file_end

if {$failures > 0 || $antennas > 0} {
  error "finish: $failures ECO nets over the slew limit, $antennas antenna violations"
}
