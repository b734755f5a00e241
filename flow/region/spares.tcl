# Spare clusters of the region on a lattice planned for reach, and the nets that a fix would tap

# clusters
set spare_library sky130_fd_sc_hd
# Cells of a cluster by row, from west to east. The flip-flop stands alone under the point and
# buf_4 in the middle of the gates over it, so both lie within about a row of the point.
set region_spare_rows {
  below {sdfrtp_1}
  above {nor2_2 nand2_2 buf_4 nand2_2 inv_2 conb_1}
}
set region_spare_gap 1

# reach
# Every cell must lie within spare_reach_um of a cluster's flip-flop and of its buf_4. The plan
# keeps 4 um of that for the half row between those cells and the point and for the free sites
# that they may have to take beside it.
set spare_reach_um 80.0
set spare_plan_margin_um 4.0
# Points stay this far in from the core's sides, clear of the registers held beside the side
# pins and of their input buffers.
set spare_side_inset_um 16.0

# taps
# Each entry names a part, whether its nets lie after or before the registers, the levels of
# logic (buffers and inverters take none), and the registers or clock gates. After the
# registers, the registers' own outputs belong to the part as well.
set region_tap_list {
  window   after  0 {u_pairs.bend_lo* u_pairs.bend_hi* u_pairs.time_win* u_pairs.tot_win*}
  input    after  0 {u_input.phase* u_input.run_now* u_input.run_q*}
  record   after  0 {u_select.kept_valid* u_select.kept_slot*}
  keep     after  0 {u_select.enable_q* keep_load*}
  l1_write after  0 {u_l1_write.second* u_l1_write.inner_word* u_l1_write.outer_word*}
  l1_write before 2 {u_l1_write.second* u_l1_write.ram_*_csb* u_l1_write.ram_*_web*
                     u_l1_write.u_aside_gate.* u_l1_write.u_port_gate.*}
}
set region_tap_held {u_pairs.bend_lo* u_pairs.bend_hi* u_pairs.time_win* u_pairs.tot_win*}
# A branch of 80 um at twice its length and 0.23 fF/um. The tap nets' routed wires read 1.4
# times the placement's estimate at the median and 1.7 times for nine nets in ten (extraction
# at the slow corner), so placement sizes for the branch with 1.7 times its estimate, to the
# 0.5 ns limit less 8%.
set tap_branch_load 0.037
set tap_wire_factor 1.7
# On global routes the estimate reads about 1.1 times lighter than the router's extraction, and
# sign-off's extraction is 5 to 8% heavier again.
set tap_route_wire_factor 1.2
set tap_slew_target 0.46
set tap_slew_limit 0.5

# Worst distance from a point of the core to the lattice, in um. The lattice has rows up to b
# apart, each with points 2a apart and every other row shifted by a, so that inside it no point
# is farther than (a + b) / 2. Along an edge the inset adds to that, and a corner without a
# lattice point costs the shorter pitch as well.
proc lattice_worst {a b left bottom right top columns rows} {
  set half [expr {($a + $b) / 2.0}]
  set worst [expr {max($half, $bottom + min($a, $half), $top + min($a, $half),
                       $left + min($b, $half), $right + min($b, $half))}]
  foreach {column row x_inset y_inset} [list 0 0 $left $bottom $columns 0 $right $bottom \
      0 [expr {$rows - 1}] $left $top $columns [expr {$rows - 1}] $right $top] {
    set missing [expr {($column + $row) % 2}]
    set worst [expr {max($worst, $x_inset + $y_inset + ($missing ? min($a, $b) : 0))}]
  }
  return $worst
}

# Row boundary of each lattice row, counted in cell rows from the core's bottom edge, the first
# and last ones given.
proc lattice_rows {rows first last} {
  set boundaries {}
  for {set row 0} {$row < $rows} {incr row} {
    lappend boundaries [expr {int(round($first + double($last - $first) * $row / ($rows - 1)))}]
  }
  return $boundaries
}

# The lattice with the fewest points that keeps the centre of every cell of the core within
# reach, its rows on row boundaries and its points at least inset_x and a row from the core's
# edges. Cell centres lie half a row inside the core. Returns a dict with the points {x y ...}
# in database units and the lattice in um.
proc region_spare_lattice {reach inset_x} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set width [expr {double([$core dx]) / $dbu}]
  set row_height [expr {double([[[lindex [$block getRows] 0] getSite] getHeight]) / $dbu}]
  set core_rows [expr {int(round([$core dy] / $row_height / $dbu))}]

  set best ""
  for {set rows 2} {$rows <= 16} {incr rows} {
    foreach first {1 2 3 4} {
      foreach last [lmap inset {1 2 3 4} {expr {$core_rows - $inset}}] {
        set boundaries [lattice_rows $rows $first $last]
        set spacing 0
        foreach lower [lrange $boundaries 0 end-1] upper [lrange $boundaries 1 end] {
          set spacing [expr {max($spacing, $upper - $lower)}]
        }
        set b [expr {$spacing * $row_height}]
        set bottom [expr {($first - 0.5) * $row_height}]
        set top [expr {($core_rows - $last - 0.5) * $row_height}]
        for {set step 0} {$step <= 10} {incr step} {
          set x0 [expr {$inset_x + 2.0 * $step}]
          for {set columns 1} {$columns <= 40} {incr columns} {
            set a [expr {($width - 2 * $x0) / $columns}]
            set worst [lattice_worst $a $b $x0 $bottom $x0 $top $columns $rows]
            if {$worst <= $reach} {
              break
            }
          }
          if {$worst > $reach} {
            continue
          }
          set count [expr {(($rows + 1) / 2) * ($columns / 2 + 1) + ($rows / 2) * (($columns + 1) / 2)}]
          if {$best eq "" || $count < [dict get $best count]
              || ($count == [dict get $best count] && $worst < [dict get $best worst])} {
            set best [dict create count $count worst $worst rows $rows columns $columns \
              a $a b $b x0 $x0 boundaries $boundaries]
          }
        }
      }
    }
  }
  if {$best eq ""} {
    error "spares: no lattice keeps the core within $reach um"
  }

  set points {}
  set height [[[lindex [$block getRows] 0] getSite] getHeight]
  dict with best {
    for {set row 0} {$row < $rows} {incr row} {
      for {set column [expr {$row % 2}]} {$column <= $columns} {incr column 2} {
        lappend points [expr {[$core xMin] + round(($x0 + $column * $a) * $dbu)}] \
          [expr {[$core yMin] + [lindex $boundaries $row] * $height}]
      }
    }
  }
  dict set best points $points
  return $best
}

# Spans that spares must keep clear of in each row, by the row's height: taps, the registers
# held beside their pins and the spares placed so far.
proc spare_obstacles {} {
  set taken [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] in {FIXED LOCKED FIRM}} {
      set box [$inst getBBox]
      dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
    }
  }
  return $taken
}

# The free place for a cell nearest to x in the row at row_index or in one of the three rows on
# either side, as {row_index x}, or "" if there is none within 100 sites. The cell keeps the gap
# from its neighbours, which also gives the tie cell its placement padding.
proc spare_free_place {row_index x width} {
  upvar #0 spare_row_list rows spare_taken taken region_spare_gap gap
  set best ""
  set best_cost 0
  foreach shift {0 -1 1 -2 2 -3 3} {
    set index [expr {$row_index + $shift}]
    if {$index < 0 || $index >= [llength $rows]} {
      continue
    }
    set row [lindex $rows $index]
    set box [$row getBBox]
    set site [[$row getSite] getWidth]
    set dy [expr {abs($shift) * [$box dy]}]
    if {$best ne "" && $dy >= $best_cost} {
      break
    }
    set spans [expr {[dict exists $taken [$box yMin]] ? [dict get $taken [$box yMin]] : {}}]
    set start [expr {[$box xMin] + int(round(double($x - [$box xMin]) / $site)) * $site}]
    for {set step 0} {$step <= 200} {incr step} {
      set cx [expr {$start + ($step % 2 ? ($step + 1) / 2 : -$step / 2) * $site}]
      if {$cx < [$box xMin] || $cx + $width > [$box xMax]} {
        continue
      }
      set free 1
      foreach span $spans {
        if {$cx - $gap * $site < [lindex $span 1] && $cx + $width + $gap * $site > [lindex $span 0]} {
          set free 0
          break
        }
      }
      if {$free} {
        set cost [expr {abs($cx - $x) + $dy}]
        if {$best eq "" || $cost < $best_cost} {
          set best [list $index $cx]
          set best_cost $cost
        }
        break
      }
    }
  }
  return $best
}

# One cluster on a point at a row boundary, its cells centred on the point: the flip-flop first,
# then buf_4 and the other gates outwards, each on the free sites nearest to its place. The
# cells are FIRM, so that legal placement moves the placed cells around them and not the
# spares, which it had pushed up to 43 um off their points in the crowded rows along the pins.
# Every instance is named spare_INDEX_KIND_N. The tie cell holds the gate inputs low and the
# flip-flop's reset high, and the gates, the tie cell and its nets are dont_touch. The
# flip-flop is clocked and stitched into the chains like any other.
proc region_spare_cluster {index x y clock_net enable_net} {
  upvar #0 region_spare_rows spare_rows spare_library library region_spare_gap gap \
    spare_row_list rows spare_taken taken
  set db [ord::get_db]
  set block [ord::get_db_block]
  set prefix spare_$index
  set first_row [[lindex $rows 0] getBBox]
  set row_base [$first_row yMin]
  set height [$first_row dy]
  set site [[[lindex $rows 0] getSite] getWidth]

  # each cell's place in its row, west to east, the rows centred on x
  set wanted {}
  set numbers [dict create]
  dict for {side kinds} $spare_rows {
    set row_index [expr {($y - $row_base) / $height - ($side eq "below" ? 1 : 0)}]
    set span [expr {-$gap * $site}]
    foreach kind $kinds {
      set master [$db findMaster ${library}__$kind]
      if {$master eq "NULL"} {
        error "spares: no cell ${library}__$kind"
      }
      incr span [expr {[$master getWidth] + $gap * $site}]
    }
    set cursor [expr {$x - $span / 2}]
    foreach kind $kinds {
      set master [$db findMaster ${library}__$kind]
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
      set order [expr {$short eq "flop" ? 0 : $short eq "buf" ? 1 : 2 + abs($cursor + [$master getWidth] / 2 - $x)}]
      lappend wanted [list $order $name $master $row_index $cursor]
      set cursor [expr {$cursor + [$master getWidth] + $gap * $site}]
    }
  }

  set low [odb::dbNet_create $block ${prefix}_low]
  set high [odb::dbNet_create $block ${prefix}_high]
  set gates {}
  set cells {}
  foreach entry [lsort -real -index 0 $wanted] {
    lassign $entry order name master row_index cursor
    set place [spare_free_place $row_index $cursor [$master getWidth]]
    if {$place eq ""} {
      error "spares: no free place for $name near [expr {double($cursor) / [$block getDbUnitsPerMicron]}] um"
    }
    lassign $place row_index cx
    set row [lindex $rows $row_index]
    set row_y [[$row getBBox] yMin]
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient [$row getOrient]
    $inst setLocation $cx $row_y
    $inst setPlacementStatus FIRM
    dict lappend taken $row_y [list $cx [expr {$cx + [$master getWidth]}]]
    lappend cells $inst

    if {[string match *_tie $name]} {
      [$inst findITerm LO] connect $low
      [$inst findITerm HI] connect $high
      lappend gates $name
    } elseif {[string match *_flop_* $name]} {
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

  # The reach check reports how far the cells stand from the planned point.
  odb::dbStringProperty_create [$block findInst ${prefix}_tie] spare_centre [list $x $y]
  set_dont_touch [get_cells $gates]
  set_dont_touch [get_nets [list ${prefix}_low ${prefix}_high]]
  return $cells
}

# Clusters on the planned lattice. Returns the plan with the number of spare cells and their
# area in um2.
proc add_region_spares {clock_port enable_port} {
  upvar #0 spare_reach_um reach spare_plan_margin_um margin region_spare_rows spare_rows \
    spare_library library region_spare_gap gap spare_side_inset_um side_inset
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # the points stay at least half the wider row and a site from the core's sides
  set site [[[lindex [$block getRows] 0] getSite] getWidth]
  set widest 0
  dict for {side kinds} $spare_rows {
    set span [expr {([llength $kinds] - 1) * $gap * $site}]
    foreach kind $kinds {
      incr span [[[ord::get_db] findMaster ${library}__$kind] getWidth]
    }
    set widest [expr {max($widest, $span)}]
  }
  set inset [expr {max($side_inset, double($widest / 2 + $site) / $dbu)}]

  set plan [region_spare_lattice [expr {$reach - $margin}] $inset]
  set ::spare_row_list [lmap entry [lsort -integer -index 0 [lmap row [$block getRows] {
    list [[$row getBBox] yMin] $row
  }]] {lindex $entry 1}]
  set ::spare_taken [spare_obstacles]
  set clock_net [port_net $clock_port]
  set enable_net [port_net $enable_port]
  set cells 0
  set area 0.0
  set index 0
  foreach {x y} [dict get $plan points] {
    foreach inst [region_spare_cluster $index $x $y $clock_net $enable_net] {
      set master [$inst getMaster]
      incr cells
      set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
    incr index
  }
  dict set plan cells $cells
  dict set plan area $area
  return $plan
}

# tap nets

# Gates that feed the given pins, through buffers and inverters, at most the given levels of
# other gates deep. Registers, clock gates and ports stop the search.
proc region_tap_fanin {iterms levels} {
  set found [dict create]
  set front $iterms
  for {set level 0} {$level < $levels} {incr level} {
    set next {}
    while {[llength $front] > 0} {
      set front [lassign $front iterm]
      set net [$iterm getNet]
      if {![tap_signal_net $net]} {
        continue
      }
      foreach other [$net getITerms] {
        set inst [$other getInst]
        if {![$other isOutputSignal] || [dict exists $found $inst] || [tap_sequential $inst]} {
          continue
        }
        dict set found $inst 1
        foreach input [$inst getITerms] {
          if {[$input isInputSignal]} {
            if {[tap_passes $inst]} {
              lappend front $input
            } else {
              lappend next $input
            }
          }
        }
      }
    }
    set front $next
  }
  return [dict keys $found]
}

# Gates after the given registers, through buffers and inverters, within the given levels of
# other gates. Level 0 gives the buffers and inverters alone.
proc region_tap_fanout {insts levels} {
  set found [dict create]
  set front $insts
  for {set level 0} {$level <= $levels} {incr level} {
    set next {}
    while {[llength $front] > 0} {
      set front [lassign $front inst]
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || ![tap_signal_net [$iterm getNet]]} {
          continue
        }
        foreach other [[$iterm getNet] getITerms] {
          set load [$other getInst]
          if {![$other isInputSignal] || [dict exists $found $load] || [tap_sequential $load]} {
            continue
          }
          if {[tap_passes $load]} {
            dict set found $load 1
            lappend front $load
          } elseif {$level < $levels} {
            dict set found $load 1
            lappend next $load
          }
        }
      }
    }
    set front $next
  }
  return [dict keys $found]
}

# A driver whose net feeds its second stage alone is tapped after that stage.
proc tap_feeds_stage_only {net} {
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}}]
  expr {[llength $loads] == 1 && [string match tap_stage_* [[lindex $loads 0] getName]]}
}

# Nets of the tap list, as a dict of net and part. Spares, tie cells, nets that leave the region
# and nets of over 32 pins are left out, and a part that finds no register stops the search.
proc region_tap_nets {} {
  upvar #0 region_tap_list tap_list
  set nets [dict create]
  foreach {part side levels patterns} $tap_list {
    set registers {}
    foreach pattern $patterns {
      lappend registers {*}[tap_registers $pattern]
    }
    if {[llength $registers] == 0} {
      error "tap nets: no registers of $part ($patterns)"
    }
    if {$side eq "after"} {
      set drivers [concat $registers [region_tap_fanout $registers $levels]]
    } else {
      set inputs {}
      foreach inst $registers {
        foreach pin {D GATE} {
          set iterm [$inst findITerm $pin]
          if {$iterm ne "NULL"} {
            lappend inputs $iterm
          }
        }
      }
      set drivers [region_tap_fanin $inputs $levels]
    }
    foreach inst $drivers {
      if {[string match spare_* [$inst getName]] || [string match *__conb_* [[$inst getMaster] getName]]} {
        continue
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && [tap_signal_net $net] && [llength [$net getBTerms]] == 0
            && ![dict exists $nets $net] && ![tap_feeds_stage_only $net]} {
          dict set nets $net $part
        }
      }
    }
  }
  return $nets
}

# Drivers of the tap nets keep their cell before any sizing in a property, so that the reach
# check can time the layout with every driver back at that cell.
proc tap_record_unsized {drivers} {
  foreach driver $drivers {
    if {[odb::dbStringProperty_find $driver tap_unsized] eq "NULL"} {
      odb::dbStringProperty_create $driver tap_unsized [[$driver getMaster] getName]
    }
  }
}

# The window registers are held beside their pins and keep the size that timing repair gives
# them. Sized up for the branch, they became the tree's latest sinks.
proc tap_held {inst} {
  upvar #0 region_tap_held held
  foreach pattern $held {
    if {[string match $pattern [$inst getName]]} {
      return 1
    }
  }
  return 0
}

# The clock tree stage copies and moves clock gates, so a net into a gate's enable is sized for
# the branch only once the tree stands.
proc tap_feeds_gate {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "GATE"} {
      return 1
    }
  }
  return 0
}

proc tap_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc tap_move_loads {iterms net} {
  foreach iterm $iterms {
    set load [$iterm getInst]
    set held [$load isDoNotTouch]
    $load setDoNotTouch 0
    $iterm disconnect
    $iterm connect $net
    $load setDoNotTouch $held
  }
}

# The second stage among a net's loads, or NULL.
proc tap_stage_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match tap_stage_* [[$iterm getInst] getName]]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# A buffer as second stage among the net's far loads. The loads are split between the driver
# and the far loads' centre, seeded by the farthest load, and the buffer goes to that centre.
# Returns the buffer, or NULL where every load lies near the driver.
proc add_tap_stage {net index all_loads} {
  upvar #0 spare_library library
  set block [ord::get_db_block]
  lassign [tap_centre [tap_driver $net]] dx dy
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [list $iterm {*}[tap_centre [$iterm getInst]]]
    }
  }
  set farthest -1
  foreach load $loads {
    lassign $load iterm x y
    set gap [expr {abs($x - $dx) + abs($y - $dy)}]
    if {$gap > $farthest} {
      set farthest $gap
      set fx $x
      set fy $y
    }
  }
  for {set pass 0} {$pass < 8} {incr pass} {
    set far {}
    set sx 0.0
    set sy 0.0
    foreach load $loads {
      lassign $load iterm x y
      if {$all_loads || abs($x - $fx) + abs($y - $fy) < abs($x - $dx) + abs($y - $dy)} {
        lappend far $iterm
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
      }
    }
    if {[llength $far] == 0} {
      return NULL
    }
    set fx [expr {round($sx / [llength $far])}]
    set fy [expr {round($sy / [llength $far])}]
  }

  while {[$block findInst tap_stage_$index] ne "NULL"} {
    incr index
  }
  set master [[ord::get_db] findMaster ${library}__buf_2]
  set buffer [odb::dbInst_create $block $master tap_stage_$index]
  set far_net [odb::dbNet_create $block tap_stage_${index}_net]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $far_net
  tap_move_loads $far $far_net
  $buffer setLocation $fx $fy
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Sizes each tap driver up until it takes the branch and the wire's expected growth within the
# target, the held registers aside. A net that its driver cannot take, even at its largest size,
# gets a buffer as second stage among its far loads, and then both are sized. Before the clock
# tree, nets into clock gates wait for the tree. Every driver but the held registers is then
# dont_touch, since the clock tree stage's repair took sized registers back to size 1.
# The wires of new stages are estimated by the given command. Returns {nets resized area_added misses stages waiting}, the area in database units.
proc size_region_taps {load wire_factor target tree_built {parasitics {estimate_parasitics -placement}}} {
  set corner [sta::cmd_corner]
  set stages {}
  set waiting {}
  for {set pass 0} {$pass < 3} {incr pass} {
    set nets [region_tap_nets]
    set loads [dict create]
    dict for {net part} $nets {
      set wire [sta::capacitance_sta_ui [[get_nets [$net getName]] wire_capacitance $corner max]]
      dict set loads $net [expr {$load + ($wire_factor - 1) * $wire}]
    }
    set drivers [dict create]
    dict for {net part} $nets {
      set driver [tap_driver $net]
      if {![tap_held $driver]} {
        dict set drivers $driver 1
      }
    }
    set drivers [dict keys $drivers]
    tap_record_unsized $drivers
    unset_dont_touch [get_cells [lmap driver $drivers {$driver getName}]]

    # A driver sized up loads the tap nets before it more, so the rounds go on until no size
    # changes, four at most.
    for {set round 0} {$round < 4} {incr round} {
      set sizes [lmap driver $drivers {$driver getMaster}]
      set misses {}
      dict for {net part} $nets {
        if {[tap_held [tap_driver $net]]} {
          set passed [expr {[tap_slew $net [dict get $loads $net]] <= $target}]
        } else {
          set passed [size_tap_driver $net [dict get $loads $net] $target]
        }
        if {!$passed} {
          lappend misses $net
        }
      }
      if {[lmap driver $drivers {$driver getMaster}] eq $sizes} {
        break
      }
    }
    set_dont_touch [get_cells [lmap driver $drivers {$driver getName}]]
    if {$pass == 2} {
      break
    }

    # A held register's stage takes all its loads, and so does a stage whose driver still
    # falls short with the near loads.
    set added 0
    foreach net $misses {
      if {!$tree_built && [tap_feeds_gate $net]} {
        if {[lsearch -exact $waiting [$net getName]] < 0} {
          lappend waiting [$net getName]
        }
        continue
      }
      set stage [tap_stage_of $net]
      if {$stage ne "NULL"} {
        set others [lmap iterm [$net getITerms] {
          expr {[$iterm isInputSignal] && [$iterm getInst] ne $stage ? $iterm : [continue]}}]
        if {[llength $others] > 0} {
          tap_move_loads $others [[$stage findITerm X] getNet]
          incr added
        }
        continue
      }
      set buffer [add_tap_stage $net [llength $stages] [tap_held [tap_driver $net]]]
      if {$buffer ne "NULL"} {
        lappend stages [$buffer getName]
        incr added
      }
    }
    if {$added == 0} {
      break
    }
    {*}$parasitics
  }

  set resized 0
  set area 0.0
  dict for {net part} $nets {
    set driver [tap_driver $net]
    set unsized [odb::dbStringProperty_find $driver tap_unsized]
    if {$unsized eq "NULL"} {
      continue
    }
    set master [[ord::get_db] findMaster [$unsized getValue]]
    set now [$driver getMaster]
    if {$now ne $master} {
      incr resized
      set area [expr {$area + (double([$now getWidth]) - [$master getWidth]) * [$now getHeight]}]
    }
  }
  set misses [lmap net $misses {expr {[lsearch -exact $waiting [$net getName]] >= 0 ? [continue] : [$net getName]}}]
  return [list $nets $resized $area $misses $stages $waiting]
}

proc write_tap_report {file wire_factor nets resized area misses stages waiting {note {}}} {
  upvar #0 tap_branch_load load tap_slew_target target
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set parts [dict create]
  dict for {net part} $nets {
    dict incr parts $part
  }
  set report [open $file w]
  puts $report "tap nets: [dict size $nets] ([join [lmap {part count} $parts {string cat $part " " $count}] {, }])"
  puts $report [format "tap drivers resized: %d, cell area added: %.1f um2" $resized [expr {$area / $dbu / $dbu}]]
  puts $report "second stages: [llength $stages]"
  foreach name $stages {
    set net [[[[ord::get_db_block] findInst $name] findITerm A] getNet]
    puts $report "  $name after [[tap_driver $net] getName]"
  }
  puts $report "waiting for the clock tree: [llength $waiting]"
  foreach name $waiting {
    puts $report "  $name"
  }
  puts $report "short of [expr {$load * 1000}] fF and $wire_factor times their wire within $target ns: [llength $misses]"
  foreach name $misses {
    puts $report "  $name"
  }
  if {$note ne ""} {
    puts $report $note
  }
  close $report
}

# Setup slack of the one-cycle duplicate check, from the kept record to the checked candidates.
proc duplicate_check_slack {} {
  set paths [find_timing_paths -path_delay max -from [get_cells {u_select.kept_valid* u_select.kept_slot*}] \
    -to [get_cells u_select.checked*]]
  if {[llength $paths] == 0} {
    error "no timed path from u_select.kept_* to u_select.checked*"
  }
  return [get_property [lindex $paths 0] slack]
}
