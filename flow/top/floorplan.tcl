# Top floorplan: outline from the measured region and SRAM, macros, rows, pins, taps and grid
source [file join [file dirname [info script]] libraries.tcl]

# Kept modules stay in the database, where placement finds the stations by module.
read_verilog $::env(NETLIST)
link_design -hier $::env(DESIGN_NAME)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set sram_cell sky130_sram_2kbyte_1rw1r_32x512_8

proc snap_up {value grid} {
  expr {int(ceil(double($value) / $grid - 1e-9)) * $grid}
}

proc snap_down {value grid} {
  expr {int(floor(double($value) / $grid + 1e-9)) * $grid}
}

proc snap_near {value grid offset} {
  expr {int(round(double($value - $offset) / $grid)) * $grid + $offset}
}

proc snap_up_offset {value grid offset} {
  expr {int(ceil(double($value - $offset) / $grid - 1e-9)) * $grid + $offset}
}

proc um {value} {
  format %.3f [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# macros by name
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  lappend macros $inst
  if {[regexp {^u_region([0-3])$} $name -> r]} {
    set region_inst($r) $inst
  } elseif {[regexp {^u_ram_(inner|outer)([0-3])[./]u_sram$} $name -> layer r]} {
    set sram_inst($layer,$r) $inst
  } else {
    error "floorplan: macro $name has no place in the plan"
  }
}
foreach r {0 1 2 3} {
  foreach key [list region_inst($r) sram_inst(inner,$r) sram_inst(outer,$r)] {
    if {![info exists $key]} {
      error "floorplan: the netlist has no $key"
    }
  }
}

set region_master [$region_inst(0) getMaster]
set region_w [$region_master getWidth]
set region_h [$region_master getHeight]
set sram_master [$sram_inst(inner,0) getMaster]
set sram_w [$sram_master getWidth]
set sram_h [$sram_master getHeight]
puts [format "floorplan: region %.2f x %.2f um, SRAM %.2f x %.2f um" \
  [expr {double($region_w) / $dbu}] [expr {double($region_h) / $dbu}] \
  [expr {double($sram_w) / $dbu}] [expr {double($sram_h) / $dbu}]]

# Region corners go on the met4 and met3 track pitch in the region's own frame (side A for x),
# so that the region's pin tracks fall on the top's tracks in R0 and in MY alike.
set track_x [expr {round(0.92 * $dbu)}]
set track_y [expr {round(0.68 * $dbu)}]
set edge_x [expr {round(30 * $dbu)}]
# The south margin, at most 30 um, holds a region's 10 um halo and about 20 um of rows for
# the hit-link port buffers, since rows under 14 um beside a macro get no taps.
set edge_y [expr {round(30 * $dbu)}]
# Channels are 32 met4 pitches (29.44 um), within the specification's 30 um, so that the
# regions' corners stay on the met4 tracks without snapping.
set region_gap [expr {32 * $track_x}]

set region_y [snap_down $edge_y $track_y]
set region_x(0) [snap_up $edge_x $track_x]
set region_x(1) [snap_up [expr {$region_x(0) + $region_w + $region_gap}] $track_x]
set side_a [snap_up [expr {$region_x(1) + 2 * $region_w + $region_gap}] $track_x]
set region_x(2) [expr {$side_a - $region_w}]
set side_a [snap_up [expr {$region_x(2) + 2 * $region_w + $region_gap}] $track_x]
set region_x(3) [expr {$side_a - $region_w}]
array set region_orient {0 R0 1 R0 2 MY 3 MY}

# The SRAM's write port faces the region: keep the LEF's view if din0 is on its lower half,
# else flip it about the x axis.
set din0 [$sram_master findMTerm {din0[0]}]
set din0_box [$din0 getBBox]
if {[$din0_box yMin] + [$din0_box yMax] < $sram_h} {
  array set sram_orient {R0 R0 MY MY}
} else {
  array set sram_orient {R0 MX MY R180}
}
puts "floorplan: SRAM orientation $sram_orient(R0) over R0 regions, $sram_orient(MY) over MY regions"

# SRAM tops land 0.8 um above a multiple of 6.9 um, at the first such line that leaves the
# planned corridors.
set sram_offset [expr {round(20 * $dbu)}]
set corridor_1 [expr {round(40 * $dbu)}]
set corridor_2 [expr {round(70 * $dbu)}]
set sram_grid [expr {round(6.9 * $dbu)}]
set sram_grid_offset [expr {round(0.8 * $dbu)}]
set region_top [expr {$region_y + $region_h}]
# Corridors only grow in the snapping: at 37 um, corridor 1 overflowed over region 2.
set lower_top [snap_up_offset [expr {$region_top + $corridor_1 + $sram_h}] $sram_grid $sram_grid_offset]
set upper_top [snap_up_offset [expr {$lower_top + $corridor_2 + $sram_h}] $sram_grid $sram_grid_offset]
set sram_y(inner) [expr {$lower_top - $sram_h}]
set sram_y(outer) [expr {$upper_top - $sram_h}]
foreach r {0 1 2 3} {
  if {$region_orient($r) eq "R0"} {
    set sram_x($r) [expr {$region_x($r) + $sram_offset}]
  } else {
    set sram_x($r) [expr {$region_x($r) + $region_w - $sram_offset - $sram_w}]
  }
}

# outline
set site_w [expr {round(0.46 * $dbu)}]
set row_h [expr {round(2.72 * $dbu)}]
set core_x [expr {6 * $site_w}]
set core_y $row_h
set die_w [snap_up [expr {$region_x(3) + $region_w + $edge_x}] $site_w]
set north_strip [expr {round(600 * $dbu)}]
set die_h [snap_up [expr {$upper_top + $north_strip}] $row_h]
if {double($die_w) / $die_h > 1.6} {
  set die_h [snap_up [expr {$die_w / 1.6}] $row_h]
} elseif {double($die_w) / $die_h < 1.5} {
  set die_h [expr {int(floor($die_w / 1.5 / $row_h)) * $row_h}]
}
set north_strip [expr {$die_h - $upper_top}]
if {$north_strip < 450 * $dbu || $north_strip > 800 * $dbu} {
  error [format "floorplan: W:H needs a north strip of %.1f um, outside 450 to 800" \
    [expr {double($north_strip) / $dbu}]]
}

initialize_floorplan -site unithd \
  -die_area [list 0 0 [um $die_w] [um $die_h]] \
  -core_area [list [um $core_x] [um $core_y] [um [expr {$die_w - $core_x}]] [um [expr {$die_h - $core_y}]]]

source $::env(MAKE_TRACKS)

# macros
set halo [expr {round(10 * $dbu)}]
foreach r {0 1 2 3} {
  place_macro -macro_name [$region_inst($r) getName] -exact \
    -location [list [um $region_x($r)] [um $region_y]] -orientation $region_orient($r)
  foreach layer {inner outer} {
    place_macro -macro_name [$sram_inst($layer,$r) getName] -exact \
      -location [list [um $sram_x($r)] [um $sram_y($layer)]] \
      -orientation $sram_orient($region_orient($r))
  }
}
foreach inst $macros {
  $inst setPlacementStatus FIRM
  $inst setHalo $halo $halo $halo $halo
}

# Soft blockages keep cells out of the gaps between SRAM stacks, from the lower SRAMs' foot
# to the upper SRAMs' top, so that the buses that climb there find free tracks.
set stack_edges [list 0]
foreach r {0 1 2 3} {
  lappend stack_edges $sram_x($r) [expr {$sram_x($r) + $sram_w}]
}
lappend stack_edges $die_w
foreach {x1 x2} $stack_edges {
  set blockage [odb::dbBlockage_create $block $x1 $sram_y(inner) $x2 $upper_top]
  $blockage setSoft
}

# Rows stop at the macros' own halos, so the cuts take no margin of their own.
cut_rows
tapcell -distance 14 -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1

# pins
# The clock enters exactly at north centre, on the met2 track nearest to it, so that its trunk
# reaches the two halves of the die alike. Left to the pin placer it landed up to 176 um off
# centre, and the tree's insertion moved with it.
set met2_pitch [expr {round(0.46 * $dbu)}]
set met2_offset [expr {round(0.23 * $dbu)}]
set clock_x [snap_near [expr {$die_w / 2}] $met2_pitch $met2_offset]
place_pin -pin_name clk_core -layer met2 -location [list [um $clock_x] [um $die_h]] \
  -pin_size {0.14 0.485} -force_to_die_boundary

set north_pins {}
foreach pattern {stub_* l1_* rst_core_n scan_en test_mode scan_in* scan_out*} {
  foreach port [get_ports $pattern] {
    lappend north_pins [get_full_name $port]
  }
}
set centre [expr {$die_w / 2}]
set half_span [expr {round(250 * $dbu)}]
set_io_pin_constraint -pin_names $north_pins \
  -region top:[um [expr {$centre - $half_span}]]-[um [expr {$centre + $half_span}]]

set east_pins {}
foreach pattern {fcmd_* reg_* clk_reg rst_reg_n} {
  foreach port [get_ports $pattern] {
    lappend east_pins [get_full_name $port]
  }
}
set_io_pin_constraint -pin_names $east_pins \
  -region right:[um [expr {$upper_top + 2 * $halo}]]-[um [expr {$die_h - 2 * $halo}]]

foreach r {0 1 2 3} {
  set hit_pins {}
  foreach bus {hit_inner_valid hit_outer_valid} {
    for {set bit [expr {3 * $r}]} {$bit < 3 * $r + 3} {incr bit} {
      lappend hit_pins "$bus\[$bit\]"
    }
  }
  foreach bus {hit_inner_data hit_outer_data} {
    for {set bit [expr {48 * $r}]} {$bit < 48 * $r + 48} {incr bit} {
      lappend hit_pins "$bus\[$bit\]"
    }
  }
  set_io_pin_constraint -pin_names $hit_pins \
    -region bottom:[um $region_x($r)]-[um [expr {$region_x($r) + $region_w}]]
}

place_pins -hor_layers met3 -ver_layers met2

source [file join [file dirname [info script]] pdn.tcl]

# figures of the floorplan
set plan [open $::env(REPORTS_DIR)/floorplan_plan.txt w]
puts $plan [format "die %s x %s um, W:H %.3f" [um $die_w] [um $die_h] [expr {double($die_w) / $die_h}]]
puts $plan "region [um $region_w] x [um $region_h] um at y [um $region_y]"
foreach r {0 1 2 3} {
  puts $plan "u_region$r x [um $region_x($r)] $region_orient($r), SRAMs x [um $sram_x($r)] $sram_orient($region_orient($r))"
}
puts $plan "corridor 1 [um [expr {$sram_y(inner) - $region_top}]] um, corridor 2 [um [expr {$sram_y(outer) - $lower_top}]] um, north strip [um $north_strip] um"
puts $plan "lower SRAM top [um $lower_top] um, upper SRAM top [um $upper_top] um"
set gaps {}
foreach {x1 x2} $stack_edges {
  lappend gaps [um [expr {$x2 - $x1}]]
}
puts $plan "gaps between SRAM stacks, west to east: [join $gaps {, }] um"
close $plan

source [file join [file dirname [info script]] check_floorplan.tcl]

write_db $::env(RESULTS_DIR)/floorplan.odb
write_def $::env(RESULTS_DIR)/floorplan.def
