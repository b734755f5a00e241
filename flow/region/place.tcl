# Region placement with scan chains, timed at the slow corner with an ideal clock

source [file dirname [info script]]/settings.tcl

read_liberty $slow_lib
read_db $results_dir/2_pdn.odb
read_constraints $sdc_file
source $rc_script
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# taps
tapcell -distance $tap_distance -tapcell_master $tap_cell

# scan flip-flops
set swapped [scan_swap_flops $scan_enable]
puts "scan flip-flops: $swapped"

# Registers at the ports stand beside their pins, so that the long wires inside are on
# paths with a whole cycle, not on the port budgets. They hold still while the rest is
# placed around them.
set port_registers [place_port_registers FIRM]
puts "port registers: [llength $port_registers]"

# upper clock tree
source $flow_dir/route_settings.tcl
source $flow_dir/clock_plan.tcl
puts "clock plan: [llength [place_clock_plan]] cells placed"

# global placement
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
global_placement -timing_driven -density $place_density

# Spare cells take free sites beside the taps and the port registers, which are still held.
source $flow_dir/../top/tap_nets.tcl
source $flow_dir/spares.tcl
set spare_plan [add_region_spares clk_core $scan_enable]
puts [format "spare cells: %d in %d clusters, %d rows of points %.2f um apart, rows up to %.2f um apart,\
  every cell centre within %.1f um of a point" [dict get $spare_plan cells] [dict get $spare_plan count] \
  [dict get $spare_plan rows] [expr {2 * [dict get $spare_plan a]}] [dict get $spare_plan b] [dict get $spare_plan worst]]
foreach inst $port_registers {
  $inst setPlacementStatus PLACED
}

# scan chains by location, west to east
set band [expr {round($scan_band_height * $dbu)}]
set chain_lengths {}
foreach group [scan_groups [scan_flops] $scan_chain_count] in_port [port_bits scan_in] out_port [port_bits scan_out] {
  lappend chain_lengths [scan_connect [scan_order $group $band] $in_port $out_port $scan_buffer]
}
puts "scan chains: $chain_lengths"

# ports and electrical repair
estimate_parasitics -placement
buffer_ports -inputs
# Outputs drive top nets with the top's slew limit, over up to 125 um of the region's own wire:
# the smallest buffer gave 0.33 ns at the pin with no load.
buffer_ports -outputs -buffer_cell $output_port_buffer
set output_buffers [place_output_buffers $output_port_buffer]
puts "output buffers beside their pins: [llength $output_buffers]"
repair_design

# legal placement
detailed_placement
# Later repair moves cells that are only PLACED, dont_touch or not, so the output buffers are
# held where legal placement left them.
foreach name $output_buffers {
  [$block findInst $name] setPlacementStatus FIRM
}

# drive at the tap
estimate_parasitics -placement
set duplicate_before [duplicate_check_slack]
lassign [size_region_taps $tap_branch_load $tap_wire_factor $tap_slew_target 0] \
  tap_nets tap_resized tap_area tap_misses tap_stages tap_waiting
estimate_parasitics -placement
set duplicate_after [duplicate_check_slack]
write_tap_report $reports_dir/3_place_taps.rpt $tap_wire_factor $tap_nets $tap_resized $tap_area $tap_misses $tap_stages $tap_waiting \
  [format "duplicate check setup slack: %.3f ns before sizing, %.3f ns after" $duplicate_before $duplicate_after]
puts "tap nets: [dict size $tap_nets], $tap_resized drivers resized, [llength $tap_stages] second stages,\
  [llength $tap_misses] short of the branch, [llength $tap_waiting] waiting for the tree"
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# scan chains as they stand after repair
set traced [lmap in_port [port_bits scan_in] out_port [port_bits scan_out] {scan_trace $in_port $out_port}]
if {[tcl::mathop::+ {*}$traced] != [llength [scan_flops]]} {
  error "scan chains hold $traced of [llength [scan_flops]] flip-flops"
}

# reports
estimate_parasitics -placement
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

sta::redirect_file_begin $reports_dir/3_place.rpt
puts [format "cells %d, cell area %.1f um2, core %.1f um2, utilization %.1f%%" \
  [llength [$block getInsts]] $cell_area $core_area [expr {100 * $cell_area / $core_area}]]
puts [format "spare cells %d in %d clusters, %.1f um2 (%.2f%% of the core)" [dict get $spare_plan cells] \
  [dict get $spare_plan count] [dict get $spare_plan area] [expr {100 * [dict get $spare_plan area] / $core_area}]]
puts "scan chains: $traced"
report_design_area
report_worst_slack -max -digits 3
report_wns -digits 3
report_tns -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end -digits 3
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3
sta::redirect_file_end

write_db $results_dir/3_place.odb
write_def $results_dir/3_place.def
write_verilog $results_dir/3_place.v
