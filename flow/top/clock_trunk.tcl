# clk_core trunk from the north-centre pin to the regions' clock pins, placed before global
# placement and kept as built. The tree builder later builds only the top's register trees.
# Needs the landmarks of place.tcl (region_box, sram_box, centre_x, corridor_y1, corridor_y2).

# Legal places for fixed cells: rows by height, and the cells already placed in them
set site_rows [dict create]
foreach row [$block getRows] {
  dict lappend site_rows [[$row getBBox] yMin] $row
}
set row_cells [dict create]
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && ![[$inst getMaster] isBlock]} {
    dict lappend row_cells [[$inst getBBox] yMin] [$inst getBBox]
  }
}

# Places a new cell at the free site nearest to x, y (database units), searching the rows
# above and below and the sites on either side.
proc place_fixed {name master_name x y} {
  upvar #0 site_rows site_rows row_cells row_cells row_h row_h row_base row_base
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $master_name]
  set width [$master getWidth]
  set row_y [expr {$row_base + int(round(double($y - $row_base) / $row_h)) * $row_h}]
  foreach dy {0 1 -1 2 -2 3 -3 4 -4} {
    set ry [expr {$row_y + $dy * $row_h}]
    if {![dict exists $site_rows $ry]} {
      continue
    }
    foreach row [dict get $site_rows $ry] {
      set box [$row getBBox]
      set site [[$row getSite] getWidth]
      set origin [$box xMin]
      for {set step 0} {$step < 400} {incr step} {
        foreach sign {1 -1} {
          set cx [expr {$origin + (($x - $origin) / $site + $sign * $step) * $site}]
          if {$cx < [$box xMin] || $cx + $width > [$box xMax]} {
            continue
          }
          set free 1
          if {[dict exists $row_cells $ry]} {
            foreach other [dict get $row_cells $ry] {
              if {$cx < [$other xMax] && $cx + $width > [$other xMin]} {
                set free 0
                break
              }
            }
          }
          if {$free} {
            place_inst -name $name -cell $master_name -orientation [$row getOrient] -status FIRM \
              -location [list [expr {double($cx) / $dbu}] [expr {double($ry) / $dbu}]]
            set inst [$block findInst $name]
            dict lappend row_cells $ry [$inst getBBox]
            return $inst
          }
        }
      }
    }
  }
  error "clock trunk: no free site for $name near [expr {$x / $dbu}] [expr {$y / $dbu}] um"
}

proc trunk_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

proc connect_pin {inst pin net} {
  [$inst findITerm $pin] connect $net
}

# The trunk is built of inverters, which at the slow corner take 0.3 to 0.4 ns on its long
# wires where a buffer takes 0.5. One beside the pin drives the wire to the foot of the north
# strip, where a second one drives the wire down the centre gap. Where that wire passes the
# strip, corridor 2 and corridor 1, one inverter for each half of the die drives a spine along
# the channel. Each spine drives a tap for each column of SRAMs, which the clock stage hangs a
# group of the top's sinks on, and the corridor 1 spines drive a tap beside each region's clock
# pin. The taps invert the clock back.
set port_net [[$block findBTerm clk_core] getNet]
set port_box [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
set trunk_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set spine_y(corridor1) [expr {($corridor_y1 + $corridor_y2) / 2}]
set spine_y(corridor2) [expr {([$sram_box(inner,1) yMax] + [$sram_box(outer,1) yMin]) / 2}]
set spine_y(strip) [row_above [expr {[$sram_box(outer,1) yMax] + $halo}]]
set trunk_insts {}
set trunk_nets {}

proc trunk_stage {name master x y input} {
  upvar trunk_insts trunk_insts trunk_nets trunk_nets
  set inst [place_fixed $name $master $x $y]
  connect_pin $inst A $input
  set net [trunk_net ${name}_out]
  connect_pin $inst [expr {[$inst findITerm Y] ne "NULL" ? "Y" : "X"}] $net
  lappend trunk_insts $inst
  lappend trunk_nets $net
  return $net
}

set pin_y [expr {[$port_box yMin] - 6 * $row_h}]
set net [trunk_stage clk_trunk_pin $clock_trunk_inverter $trunk_x $pin_y $port_net]
set down_net [trunk_stage clk_trunk_strip $clock_trunk_inverter $trunk_x $spine_y(strip) $net]

# the north group's tap, on the port beside the trunk's first inverter
trunk_stage clk_trunk_group_north $clock_group_tap [expr {$trunk_x + round(10 * $dbu)}] $pin_y $port_net

foreach r {0 1 2 3} {
  set pin_box [[[$block findInst u_region$r] findITerm clk_core] getBBox]
  set column_x($r) [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
}
foreach spine {corridor1 corridor2 strip} {
  foreach side {west east} columns {{0 1} {2 3}} {
    set side_net [trunk_stage clk_trunk_${spine}_$side $clock_trunk_inverter $trunk_x $spine_y($spine) $down_net]
    foreach c $columns {
      set x [expr {$column_x($c) + round(10 * $dbu)}]
      trunk_stage clk_trunk_group_${spine}_$c $clock_group_inverter $x $spine_y($spine) $side_net
      if {$spine ne "strip"} {
        trunk_stage clk_trunk_group_${spine}_write_$c $clock_group_inverter $x $spine_y($spine) $side_net
      }
      if {$spine eq "corridor1"} {
        set pin [[$block findInst u_region$c] findITerm clk_core]
        $pin disconnect
        $pin connect [trunk_stage clk_trunk_tap$c $clock_tap_inverter $column_x($c) $corridor_y1 $side_net]
      }
    }
  }
}

# Twice the spacing on the corridor 1 spines and the region taps. The centre gap, corridor 2 and
# the strip's spine run through channels that the buses fill, and there the wider wires
# overflowed global routing (top_route_31 and top_route_37).
create_ndr -name clock_trunk -spacing $clock_trunk_spacing
foreach net $trunk_nets {
  if {[string match clk_trunk_corridor1_* [$net getName]] || [string match clk_trunk_tap* [$net getName]]} {
    assign_ndr -ndr clock_trunk -net [$net getName]
  }
}
set_dont_touch [lmap inst $trunk_insts {$inst getName}]
set_dont_touch [lmap net $trunk_nets {$net getName}]
puts "place: clock trunk of [llength $trunk_insts] buffers, [join [lmap inst $trunk_insts {format "%s (%.0f, %.0f)" [$inst getName] {*}[lmap v [$inst getLocation] {expr {$v / double($dbu)}}]}] {, }]"
