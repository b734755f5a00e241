# Spare clusters of the top logic, fixed (FIRM) before global placement. Needs place.tcl's guide of
# the top logic and the rows and cells that clock_trunk.tcl lists (site_rows, row_cells).

# Cluster centres over the guide and a margin around it: rows logic_spare_row_pitch rows apart
# from the top down, at a pitch of logic_spare_pitch_um, every other row shifted by half a
# pitch. A point between the rows then lies at most half a pitch and half a row spacing, 48 um,
# from a centre. The margin takes in cells that legal placement puts just outside the guide.
proc logic_spare_points {x1 y1 x2 y2} {
  upvar #0 logic_spare_pitch_um pitch_um logic_spare_row_pitch row_pitch logic_spare_margin_um margin_um \
    row_h row_h dbu dbu
  set half [expr {round($pitch_um * $dbu / 2)}]
  set margin [expr {round($margin_um * $dbu)}]
  set step [expr {$row_pitch * $row_h}]
  set points {}
  set row 0
  for {set y [expr {$y2 + $margin}]} {$y + $step > $y1 - $margin} {incr y -$step} {
    set column 0
    for {set x [expr {$x1 - $margin}]} {$x - $half < $x2 + $margin} {incr x $half} {
      if {($row + $column) % 2 == 0} {
        lappend points $x $y
      }
      incr column
    }
    incr row
  }
  return $points
}

proc logic_spare_area {} {
  upvar #0 logic_spare_rows spare_rows spare_library library
  set area 0.0
  dict for {offset kinds} $spare_rows {
    foreach kind $kinds {
      set master [[ord::get_db] findMaster ${library}__$kind]
      set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
  }
  return $area
}

# Row of a given height, if the core has one there.
proc site_row_at {y} {
  upvar #0 site_rows site_rows
  if {[dict exists $site_rows $y]} {
    return [lindex [dict get $site_rows $y] 0]
  }
  return ""
}

# A free span for a cell in a row, nearest to x. The spans taken by spares ({xmin xmax} in
# taken) keep gap sites clear on both sides, and other cells (taps) the site of the spares'
# placement padding.
set spare_spans [dict create]

proc free_span {row x width gap taken} {
  upvar #0 row_cells row_cells spare_spans spare_spans
  set box [$row getBBox]
  set y [$box yMin]
  set site [[$row getSite] getWidth]
  set origin [$box xMin]
  set clear [expr {$gap * $site}]
  set others {}
  foreach span $taken {
    lappend others [list [expr {[lindex $span 0] - $clear}] [expr {[lindex $span 1] + $clear}]]
  }
  if {[dict exists $spare_spans $y]} {
    foreach span [dict get $spare_spans $y] {
      lappend others [list [expr {[lindex $span 0] - $clear}] [expr {[lindex $span 1] + $clear}]]
    }
  }
  if {[dict exists $row_cells $y]} {
    foreach other [dict get $row_cells $y] {
      lappend others [list [expr {[$other xMin] - $site}] [expr {[$other xMax] + $site}]]
    }
  }
  for {set step 0} {$step < 200} {incr step} {
    foreach sign {1 -1} {
      set cx [expr {$origin + (($x - $origin) / $site + $sign * $step) * $site}]
      if {$cx < [$box xMin] || $cx + $width > [$box xMax]} {
        continue
      }
      set free 1
      foreach other $others {
        if {$cx < [lindex $other 1] && $cx + $width > [lindex $other 0]} {
          set free 0
          break
        }
      }
      if {$free} {
        return $cx
      }
    }
  }
  return ""
}

# Places of one row of a cluster, centred on start, as {row kind master x} each, and the
# farthest cell centre from the point x, y (Manhattan).
proc row_layout {row masters start x y gap} {
  set site [[$row getSite] getWidth]
  set width [expr {-$gap * $site}]
  foreach {kind master} $masters {
    incr width [expr {[$master getWidth] + $gap * $site}]
  }
  set cursor [expr {$start - $width / 2}]
  set taken {}
  set places {}
  set farthest 0
  set row_y [expr {([[$row getBBox] yMin] + [[$row getBBox] yMax]) / 2}]
  foreach {kind master} $masters {
    set cx [free_span $row $cursor [$master getWidth] $gap $taken]
    if {$cx eq ""} {
      return [list {} 2147483647]
    }
    lappend taken [list $cx [expr {$cx + [$master getWidth]}]]
    lappend places [list $row $kind $master $cx]
    set farthest [expr {max($farthest, abs($cx + [$master getWidth] / 2 - $x) + abs($row_y - $y))}]
    set cursor [expr {$cx + [$master getWidth] + $gap * $site}]
  }
  return [list $places $farthest]
}

# One cluster at a point, named spare_INDEX_KIND_N like the station clusters. Each row of
# logic_spare_rows is centred on the point, and the cells keep gap sites between them, so the
# cluster's pins stay open to the router. A soft blockage over the cluster keeps global
# placement from crowding it, and padding keeps the gaps through legal placement.
proc logic_spare_cluster {index x y clock_net enable_net} {
  upvar #0 logic_spare_rows spare_rows spare_library library logic_spare_gap gap \
    row_h row_h row_base row_base
  set db [ord::get_db]
  set block [ord::get_db_block]
  set prefix spare_$index

  # the cluster's rows, moved as a whole where the core ends
  set offsets [dict keys $spare_rows]
  set centre_row [expr {$row_base + int(round(double($y - $row_base) / $row_h - 0.5)) * $row_h}]
  set found 0
  foreach shift {0 -1 1 -2 2 -3 3} {
    set rows {}
    foreach offset $offsets {
      set row [site_row_at [expr {$centre_row + ($shift + $offset) * $row_h}]]
      if {$row eq ""} {
        break
      }
      lappend rows $offset $row
    }
    if {[llength $rows] == 2 * [llength $offsets]} {
      set found 1
      break
    }
  }
  if {!$found} {
    error "spares: no rows for cluster $index at [expr {$x / $::dbu}] [expr {$y / $::dbu}] um"
  }

  # the layout that keeps the cells nearest the point, over a few sites either way
  set masters [dict create]
  foreach {offset row} $rows {
    dict set masters $offset {}
    foreach kind [dict get $spare_rows $offset] {
      set master [$db findMaster ${library}__$kind]
      if {$master eq "NULL"} {
        error "spares: no cell ${library}__$kind"
      }
      dict lappend masters $offset $kind $master
    }
  }
  # each row in the order and at the shift, within a few sites, that keep its cells nearest
  # the point
  set layout {}
  foreach {offset row} $rows {
    set site [[$row getSite] getWidth]
    set best ""
    set forward [dict get $masters $offset]
    set backward [concat {*}[lreverse [lmap {kind master} $forward {list $kind $master}]]]
    foreach order [list $forward $backward] {
      for {set step 0} {$step <= 32} {incr step} {
        set shift [expr {$step % 2 ? ($step + 1) / 2 : -$step / 2}]
        lassign [row_layout $row $order [expr {$x + $shift * $site}] $x $y $gap] places farthest
        if {$best eq "" || $farthest < $best} {
          set best $farthest
          set row_places $places
        }
      }
    }
    if {$best == 2147483647} {
      error "spares: no free span for cluster $index"
    }
    lappend layout {*}$row_places
  }

  set low [odb::dbNet_create $block ${prefix}_low]
  set high [odb::dbNet_create $block ${prefix}_high]
  set numbers [dict create]
  set placed {}
  foreach place $layout {
    lassign $place row kind master cx
    set short [lindex [split $kind _] 0]
    switch $short {
      conb { set short tie }
      sdfrtp { set short flop }
    }
    if {$short eq "tie"} {
      set name ${prefix}_tie
    } else {
      dict incr numbers $short
      set name ${prefix}_${short}_[expr {[dict get $numbers $short] - 1}]
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient [$row getOrient]
    $inst setLocation $cx [[$row getBBox] yMin]
    $inst setPlacementStatus FIRM
    dict lappend spare_spans [[$row getBBox] yMin] [list $cx [expr {$cx + [$master getWidth]}]]
    lappend placed $inst
  }

  # The spare reach check measures from the planned centre.
  odb::dbStringProperty_create [$block findInst ${prefix}_tie] spare_centre [list $x $y]

  # wiring: inputs low, flip-flop on the clock and the scan enable, reset held high
  set gates {}
  foreach inst $placed {
    set name [$inst getName]
    if {$name eq "${prefix}_tie"} {
      [$inst findITerm LO] connect $low
      [$inst findITerm HI] connect $high
      lappend gates $name
    } elseif {[string match ${prefix}_flop_* $name]} {
      [$inst findITerm D] connect $low
      [$inst findITerm RESET_B] connect $high
      [$inst findITerm CLK] connect $clock_net
      [$inst findITerm SCE] connect $enable_net
    } else {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $low
        }
      }
      lappend gates $name
    }
  }
  set_dont_touch [get_cells $gates]
  set_placement_padding -instances [get_cells [lmap inst $placed {$inst getName}]] -left 1 -right 1
  set_dont_touch [get_nets [list ${prefix}_low ${prefix}_high]]

  set x1 [set y1 2147483647]
  set x2 [set y2 -2147483648]
  foreach inst $placed {
    set box [$inst getBBox]
    set x1 [expr {min($x1, [$box xMin])}]
    set y1 [expr {min($y1, [$box yMin])}]
    set x2 [expr {max($x2, [$box xMax])}]
    set y2 [expr {max($y2, [$box yMax])}]
  }
  set blockage [odb::dbBlockage_create $block $x1 $y1 $x2 $y2]
  $blockage setSoft
  return $placed
}
