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
  upvar site_rows site_rows row_cells row_cells row_h row_h row_base row_base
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

# The trunk: an inverter beside the pin drives the wire to the foot of the north strip, where a
# second one drives the wire down the centre gap. Where that wire passes the strip, corridor 2
# and corridor 1, one buffer for each half of the die drives a spine along the channel to the
# columns of SRAMs. The corridor 1 spines also drive a tap beside each region's clock pin. At
# the slow corner a buffer costs 0.5 ns on such a wire and an inverter 0.3 ns, and a stage
# fewer would break the slew limit on the long wires.
set port_net [[$block findBTerm clk_core] getNet]
set port_box [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
set trunk_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set spine_y(corridor1) [expr {($corridor_y1 + $corridor_y2) / 2}]
set spine_y(corridor2) [expr {([$sram_box(inner,1) yMax] + [$sram_box(outer,1) yMin]) / 2}]
set spine_y(strip) [row_above [expr {[$sram_box(outer,1) yMax] + $halo}]]
set trunk_insts {}
set trunk_nets {}

set net $port_net
foreach {name y} [list clk_trunk_pin [expr {[$port_box yMin] - 6 * $row_h}] clk_trunk_strip $spine_y(strip)] {
  set inst [place_fixed $name $clock_trunk_inverter $trunk_x $y]
  connect_pin $inst A $net
  set net [trunk_net ${name}_out]
  connect_pin $inst Y $net
  lappend trunk_insts $inst
  lappend trunk_nets $net
}
set down_net $net

foreach spine {corridor1 corridor2 strip} {
  foreach side {west east} {
    set inst [place_fixed clk_trunk_${spine}_$side $clock_trunk_buffer $trunk_x $spine_y($spine)]
    connect_pin $inst A $down_net
    set side_net [trunk_net clk_trunk_${spine}_${side}_out]
    connect_pin $inst X $side_net
    lappend trunk_insts $inst
    lappend trunk_nets $side_net
  }
}

# region taps
foreach r {0 1 2 3} side {west west east east} {
  set pin [[$block findInst u_region$r] findITerm clk_core]
  set pin_box [$pin getBBox]
  $pin disconnect
  set inst [place_fixed clk_trunk_tap$r $clock_tap_buffer [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] $corridor_y1]
  connect_pin $inst A [$block findNet clk_trunk_corridor1_${side}_out]
  set tap_net [trunk_net clk_trunk_tap${r}_out]
  connect_pin $inst X $tap_net
  $pin connect $tap_net
  lappend trunk_insts $inst
  lappend trunk_nets $tap_net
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
