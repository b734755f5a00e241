# Spare cell clusters for metal-only ECOs

set spare_library sky130_fd_sc_hd
set spare_cells {nand2_1 2 nor2_1 2 inv_1 2 mux2_1 1 buf_1 1}
set spare_flop sdfrtp_1
set spare_flops 2
set spare_tie conb_1

# Row at a height, or the nearest row below it.
proc spare_row {y} {
  set found ""
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {[$box yMin] <= $y && ($found eq "" || [$box yMin] > [[$found getBBox] yMin])} {
      set found $row
    }
  }
  if {$found eq ""} {
    set found [lindex [[ord::get_db_block] getRows] 0]
  }
  return $found
}

# One cluster around a point (database units). Every instance is named spare_INDEX_KIND_N.
# The tie cell holds all gate inputs low and the flip-flops' resets high. The gates and the tie
# cell are dont_touch once wired. The flip-flops stay free, since the clock tree builder stops
# at a dont_touch flip-flop, and they are clocked and stitched into the chains like any other.
proc spare_cluster {index x y clock_net enable_net} {
  global spare_library spare_cells spare_flop spare_flops spare_tie
  set db [ord::get_db]
  set block [ord::get_db_block]
  set prefix spare_$index

  set row [spare_row $y]
  set site_width [[$row getSite] getWidth]
  set row_y [[$row getBBox] yMin]
  set cursor [expr {[[$row getBBox] xMin] + ($x - [[$row getBBox] xMin]) / $site_width * $site_width}]
  set placed {}

  set tie [odb::dbInst_create $block [$db findMaster ${spare_library}__$spare_tie] ${prefix}_tie]
  set low [odb::dbNet_create $block ${prefix}_low]
  set high [odb::dbNet_create $block ${prefix}_high]
  [$tie findITerm LO] connect $low
  [$tie findITerm HI] connect $high
  lappend placed $tie

  set gates {}
  foreach {kind count} $spare_cells {
    set master [$db findMaster ${spare_library}__$kind]
    if {$master eq "NULL"} {
      error "spares: no cell ${spare_library}__$kind"
    }
    for {set number 0} {$number < $count} {incr number} {
      set inst [odb::dbInst_create $block $master ${prefix}_[lindex [split $kind _] 0]_$number]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $low
        }
      }
      lappend gates $inst
      lappend placed $inst
    }
  }

  set flops {}
  set master [$db findMaster ${spare_library}__$spare_flop]
  for {set number 0} {$number < $spare_flops} {incr number} {
    set inst [odb::dbInst_create $block $master ${prefix}_flop_$number]
    [$inst findITerm D] connect $low
    [$inst findITerm RESET_B] connect $high
    [$inst findITerm CLK] connect $clock_net
    [$inst findITerm SCE] connect $enable_net
    lappend flops $inst
    lappend placed $inst
  }

  # Cells go side by side from the point, on its row, and legal placement settles them.
  foreach inst $placed {
    $inst setOrient [$row getOrient]
    $inst setLocation $cursor $row_y
    $inst setPlacementStatus PLACED
    set cursor [expr {$cursor + [[$inst getMaster] getWidth] + 2 * $site_width}]
  }

  set_dont_touch [get_cells [lmap inst [concat [list $tie] $gates] {$inst getName}]]
  set_dont_touch [get_nets [list ${prefix}_low ${prefix}_high]]
  return [llength $placed]
}

# Clusters at a list of points {x y ...} in database units, kept inside the core. Returns the
# number of spare cells.
proc add_spare_clusters {points clock_port enable_port} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set margin [expr {20 * [$block getDbUnitsPerMicron]}]
  set clock_net [port_net $clock_port]
  set enable_net [port_net $enable_port]
  set cells 0
  set index 0
  foreach {x y} $points {
    set x [expr {max([$core xMin] + $margin, min([$core xMax] - 3 * $margin, $x))}]
    set y [expr {max([$core yMin] + $margin, min([$core yMax] - $margin, $y))}]
    incr cells [spare_cluster $index $x $y $clock_net $enable_net]
    incr index
  }
  return $cells
}

# Points of a grid of columns by rows over the core, each at the centre of its cell.
proc spare_grid {columns rows} {
  set core [[ord::get_db_block] getCoreArea]
  set points {}
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      lappend points \
        [expr {[$core xMin] + round((2 * $column + 1) * double([$core dx]) / (2 * $columns))}] \
        [expr {[$core yMin] + round((2 * $row + 1) * double([$core dy]) / (2 * $rows))}]
    }
  }
  return $points
}
