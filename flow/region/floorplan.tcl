# Region floorplan: die, rows, tracks and pins

source [file dirname [info script]]/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_liberty $slow_lib
read_verilog $netlist
link_design $design

# rows needed by the measured cell area
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set scan_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  set twin [scan_twin $master]
  if {$twin ne ""} {
    set scan_area [expr {$scan_area + double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu - $area}]
    incr flop_count
  }
}

foreach lib [[ord::get_db] getLibs] {
  set site_master [$lib findSite $site]
  if {$site_master ne "NULL"} break
}
set row_height [expr {double([$site_master getHeight]) / $dbu}]

# Taps stand one every two tap distances in each row.
set tap_master [[ord::get_db] findMaster $tap_cell]
set tap_share [expr {double([$tap_master getWidth]) / $dbu / (2.0 * $tap_distance)}]

set core_width [expr {$die_width - 2 * $core_margin_x}]
set core_area [expr {($cell_area + $scan_area) * (1 + $repair_allowance) / ($target_utilization - $tap_share)}]
set needed_rows [expr {int(ceil($core_area / $core_width / $row_height))}]
if {$needed_rows > $core_rows} {
  error "the netlist needs $needed_rows rows at [expr {100 * $target_utilization}]% and the core holds $core_rows"
}

# The core is at least as tall as the band of boundary bus pins.
set nbr_pairs [llength [port_bits nbr_a_in]]
set nbr_track [expr {double([[[$block getTech] findLayer $horizontal_pin_layer] getPitch]) / $dbu}]
set pin_rows [expr {int(ceil(($nbr_bottom + $nbr_pairs * $nbr_pair_tracks * $nbr_track) / $row_height))}]
if {$pin_rows > $core_rows} {
  error "the boundary bus pins need $pin_rows rows and the core holds $core_rows"
}
set core_height [expr {$core_rows * $row_height}]
set die_height [expr {$core_height + 2 * $core_margin_y}]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_margin_y}]]
source $tracks_script
set_routing_layers -signal $signal_layers -clock $clock_layers

set figures [open $reports_dir/1_floorplan.rpt w]
foreach {label value} [list \
    "cells" [llength [$block getInsts]] \
    "flip-flops" $flop_count \
    "cell area (um2)" [format %.1f $cell_area] \
    "scan growth (um2)" [format %.1f $scan_area] \
    "repair allowance" $repair_allowance \
    "tap share" [format %.4f $tap_share] \
    "target utilization" $target_utilization \
    "rows needed" $needed_rows \
    "rows" $core_rows \
    "core (um)" [format "%.2f x %.2f" $core_width $core_height] \
    "die (um)" [format "%.2f x %.2f" $die_width $die_height]] {
  puts $figures [format "%-20s %s" $label $value]
}
close $figures

# north edge, side A: SRAM write buses that leave up the side-A gap, then the feedthrough input
set sram [[ord::get_db] findMaster sky130_sram_2kbyte_1rw1r_32x512_8]
if {$sram eq "NULL"} {
  error "no SRAM master in $sram_lef"
}
set sram_ports {din0 din addr0 addr csb0 csb web0 web}
set west_face {}
set south_face {}
foreach mterm [$sram getMTerms] {
  if {![regexp {^(din0|addr0|csb0|web0)(\[\d+\])?$} [$mterm getName] -> sram_port bit]} {
    continue
  }
  set box [$mterm getBBox]
  set suffix [dict get $sram_ports $sram_port]$bit
  if {[$box xMin] == 0} {
    lappend west_face [list [$box yMin] $suffix]
  } else {
    lappend south_face [list [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}] $suffix]
  }
}
set west_face [lmap entry [lsort -integer -decreasing -index 0 $west_face] {lindex $entry 1}]
set south_face [lsort -real -index 0 $south_face]

set gap_pins {}
foreach suffix $west_face { lappend gap_pins ram_outer_$suffix }
foreach entry $south_face { lappend gap_pins ram_outer_[lindex $entry 1] }
foreach suffix $west_face { lappend gap_pins ram_inner_$suffix }
set next [place_pin_row $gap_pins $vertical_pin_layer north $corner_gap 2]
set next [place_pin_row [concat [port_bits ft_in_valid] [port_bits ft_in_data]] $vertical_pin_layer north $next 2]

# north edge: the lower SRAM's bottom pins straight above their ports
set first_under [expr {$sram_offset + [lindex $south_face 0 0]}]
if {$next > $first_under} {
  error "side-A pins run to x $next, past the first pin under the SRAM at $first_under"
}
foreach entry $south_face {
  lassign $entry x suffix
  place_edge_pin ram_inner_$suffix $vertical_pin_layer north [expr {$sram_offset + $x}]
}

# north edge, centre: clock with reset, test and counter pins
set centre [place_edge_pin clk_core $vertical_pin_layer north [expr {$die_width / 2}]]
set pitch [lindex [pin_tracks $vertical_pin_layer] 1]
place_pin_row [concat rst_n scan_en test_mode [port_bits scan_in]] $vertical_pin_layer north [expr {$centre - 8 * $pitch}] -4
set next [place_pin_row [concat [port_bits zero_tot_count] [port_bits scan_out]] $vertical_pin_layer north [expr {$centre + 8 * $pitch}] 4]
place_pin_row [concat [port_bits ctrl_in] mirrored] $vertical_pin_layer north [expr {$next + 16 * $pitch}] 4

# north edge, side B: own stubs nearest the corner, feedthrough output inside them
set side_b [concat [port_bits stub_out_valid] [port_bits stub_out_data] [port_bits ft_out_valid] [port_bits ft_out_data]]
place_pin_row $side_b $vertical_pin_layer north [expr {$die_width - $corner_gap}] -2

# south edge: outer link in the middle, since its hits reach both sides without a register
proc hit_pins {link} {
  set valid [port_bits hit_${link}_valid]
  set data [port_bits hit_${link}_data]
  set pins {}
  for {set hit 0} {$hit < [llength $valid]} {incr hit} {
    lappend pins [lindex $valid $hit] {*}[lrange $data [expr {16 * $hit}] [expr {16 * $hit + 15}]]
  }
  return $pins
}
# The inner link is split after bit 23, its first 26 pins going west.
set inner [hit_pins inner]
set third [expr {$die_width / 3}]
spread_pin_row [lrange $inner 0 25] $vertical_pin_layer south $corner_gap $third
spread_pin_row [hit_pins outer] $vertical_pin_layer south $third [expr {2 * $third}]
spread_pin_row [lrange $inner 26 end] $vertical_pin_layer south [expr {2 * $third}] [expr {$die_width - $corner_gap}]

# sides: each input one track from its output, and side A's inputs level with side B's outputs
set track [lindex [pin_tracks $horizontal_pin_layer] 1]
set y [pin_track_near $horizontal_pin_layer $nbr_bottom]
foreach a_in [port_bits nbr_a_in] a_out [port_bits nbr_a_out] b_in [port_bits nbr_b_in] b_out [port_bits nbr_b_out] {
  place_edge_pin $a_in $horizontal_pin_layer west $y
  place_edge_pin $b_out $horizontal_pin_layer east $y
  place_edge_pin $a_out $horizontal_pin_layer west [expr {$y + $track}]
  place_edge_pin $b_in $horizontal_pin_layer east [expr {$y + $track}]
  set y [expr {$y + $nbr_pair_tracks * $track}]
}

# every port placed
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    lappend unplaced [$bterm getName]
  }
}
if {$unplaced ne {}} {
  error "ports without a pin: $unplaced"
}

set pin_list [open $reports_dir/1_pins.rpt w]
foreach bterm [$block getBTerms] {
  set pin [lindex [$bterm getBPins] 0]
  set box [lindex [$pin getBoxes] 0]
  puts $pin_list [format "%-22s %-5s %9.3f %9.3f" [$bterm getName] [[$box getTechLayer] getName] \
    [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}
close $pin_list

write_db $results_dir/1_floorplan.odb
write_def $results_dir/1_floorplan.def
