# Floorplan checks on the loaded top, any failure stopping the stage
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0
set report [open $::env(REPORTS_DIR)/floorplan_check.rpt w]

proc verdict {ok text} {
  upvar failures failures report report
  set word [expr {$ok ? "PASS" : "FAIL"}]
  if {!$ok} {
    incr failures
  }
  puts $report "$word $text"
  puts "floorplan check: $word $text"
}

proc microns {value} {
  format %.3f [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc near {value target tolerance} {
  expr {abs(double($value) - $target) <= $tolerance}
}

# outline
set die [$block getDieArea]
set core [$block getCoreArea]
set ratio [expr {double([$die dx]) / [$die dy]}]
verdict [expr {$ratio >= 1.5 && $ratio <= 1.6}] \
  [format "die %s x %s um, W:H %.3f within 1.5 to 1.6" [microns [$die dx]] [microns [$die dy]] $ratio]

# macros: placed, inside the core, halo of 10 um, no overlap of bodies or of halos with bodies
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
    set name [$inst getName]
    if {[regexp {^u_region([0-3])$} $name -> r]} {
      set region_inst($r) $inst
    } elseif {[regexp {^u_ram_(inner|outer)([0-3])[./]u_sram$} $name -> layer r]} {
      set sram_inst($layer,$r) $inst
    }
  }
}
verdict [expr {[array size region_inst] == 4 && [array size sram_inst] == 8 && [llength $macros] == 12}] \
  "four regions and eight SRAMs, [llength $macros] macros in all"

set halo_um 10
foreach inst $macros {
  set box [$inst getBBox]
  set status [$inst getPlacementStatus]
  verdict [expr {$status in {FIRM LOCKED} \
    && [$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] \
    && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}] \
    "[$inst getName] $status inside the core at [microns [$box xMin]] [microns [$box yMin]] [$inst getOrient]"
  set halo [$inst getHalo]
  verdict [expr {$halo ne "NULL" && [near [$halo xMin] [expr {$halo_um * $dbu}] 1] \
    && [near [$halo yMin] [expr {$halo_um * $dbu}] 1] \
    && [near [$halo xMax] [expr {$halo_um * $dbu}] 1] \
    && [near [$halo yMax] [expr {$halo_um * $dbu}] 1]}] \
    "[$inst getName] has a halo of $halo_um um"
}
set clashes {}
foreach a $macros {
  set box_a [$a getBBox]
  set halo_a [expr {$halo_um * $dbu}]
  foreach b $macros {
    if {$a eq $b} {
      continue
    }
    set box_b [$b getBBox]
    if {[$box_a xMin] - $halo_a < [$box_b xMax] && [$box_b xMin] < [$box_a xMax] + $halo_a \
      && [$box_a yMin] - $halo_a < [$box_b yMax] && [$box_b yMin] < [$box_a yMax] + $halo_a} {
      lappend clashes "[$a getName]/[$b getName]"
    }
  }
}
verdict [expr {[llength $clashes] == 0}] "no macro within another's halo [join $clashes {, }]"

# regions: one row 30 um above the south edge, R0 R0 MY MY, about 30 um apart. The south
# margin holds a halo and 20 um of rows for the hit-link buffers.
array set region_orient {0 R0 1 R0 2 MY 3 MY}
foreach r {0 1 2 3} {
  set box [$region_inst($r) getBBox]
  verdict [expr {[$region_inst($r) getOrient] eq $region_orient($r)}] \
    "u_region$r is $region_orient($r)"
  verdict [near [$box yMin] [expr {30 * $dbu}] [expr {0.7 * $dbu}]] \
    "u_region$r at y [microns [$box yMin]], planned 30"
  if {$r > 0} {
    set west [$region_inst([expr {$r - 1}]) getBBox]
    set gap [expr {[$box xMin] - [$west xMax]}]
    verdict [near $gap [expr {30 * $dbu}] [expr {1 * $dbu}]] \
      "u_region[expr {$r - 1}] to u_region$r gap [microns $gap] um, planned 30"
  }
}

# SRAM stacks: lower over upper in the region's own orientation, write pins toward the region,
# 20 um from side A in the region's frame, tops 0.8 um above a multiple of 6.9 um
foreach r {0 1 2 3} {
  set region_box [$region_inst($r) getBBox]
  set mirrored [expr {$region_orient($r) eq "MY"}]
  set inner [$sram_inst(inner,$r) getBBox]
  set outer [$sram_inst(outer,$r) getBBox]
  foreach layer {inner outer} {
    set inst $sram_inst($layer,$r)
    set box [$inst getBBox]
    set orient [$inst getOrient]
    set mirrored_x [expr {$orient in {MY R180}}]
    verdict [expr {$mirrored_x == $mirrored}] \
      "u_ram_$layer$r.u_sram is $orient over a $region_orient($r) region"
    if {$mirrored} {
      set offset [expr {[$region_box xMax] - [$box xMax]}]
    } else {
      set offset [expr {[$box xMin] - [$region_box xMin]}]
    }
    verdict [near $offset [expr {20 * $dbu}] 1] \
      "u_ram_$layer$r.u_sram is [microns $offset] um from side A of u_region$r, planned 20"
    set write_pin [$inst findITerm {din0[0]}]
    set pin_box [$write_pin getBBox]
    verdict [expr {[$pin_box yMin] + [$pin_box yMax] < [$box yMin] + [$box yMax]}] \
      "u_ram_$layer$r.u_sram has its write pins on its south edge"
    set residue [expr {([$box yMax] - round(0.8 * $dbu)) % round(6.9 * $dbu)}]
    verdict [expr {$residue == 0}] \
      "u_ram_$layer$r.u_sram top at [microns [$box yMax]] um, 0.8 um above a multiple of 6.9 um"
  }
  set corridor_1 [expr {[$inner yMin] - [$region_box yMax]}]
  set corridor_2 [expr {[$outer yMin] - [$inner yMax]}]
  verdict [expr {$corridor_1 >= 35 * $dbu && $corridor_1 <= 47 * $dbu}] \
    "corridor 1 over u_region$r is [microns $corridor_1] um, planned 40"
  verdict [expr {$corridor_2 >= 63 * $dbu && $corridor_2 <= 77 * $dbu}] \
    "corridor 2 over u_region$r is [microns $corridor_2] um, planned 70"
}

# soft blockages over the gaps between stacks
set soft 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    incr soft
  }
}
verdict [expr {$soft >= 5}] "$soft soft placement blockages, at least one a gap"

# pins: hit links under their region, north pins near the centre, east pins in the north strip
set upper_top 0
foreach r {0 1 2 3} {
  set upper_top [expr {max($upper_top, [[$sram_inst(outer,$r) getBBox] yMax])}]
}
set misplaced {}
set unplaced {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set pins [$bterm getBPins]
  if {[llength $pins] == 0 || [[lindex $pins 0] getPlacementStatus] eq "NONE"} {
    lappend unplaced $name
    continue
  }
  set box [[lindex $pins 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set ok 1
  if {[regexp {^hit_(inner|outer)_(valid|data)\[(\d+)\]$} $name -> layer kind bit]} {
    set r [expr {$kind eq "valid" ? $bit / 3 : $bit / 48}]
    set region_box [$region_inst($r) getBBox]
    set ok [expr {[$box yMin] == [$die yMin] && $x >= [$region_box xMin] && $x <= [$region_box xMax]}]
  } elseif {[regexp {^(stub_|l1_|clk_core$|rst_core_n$|scan_|test_mode$)} $name]} {
    set ok [expr {[$box yMax] == [$die yMax] && abs($x - ([$die xMin] + [$die xMax]) / 2) <= 300 * $dbu}]
  } elseif {[regexp {^(fcmd_|reg_|clk_reg$|rst_reg_n$)} $name]} {
    set ok [expr {[$box xMax] == [$die xMax] && $y > $upper_top}]
  }
  if {!$ok} {
    lappend misplaced $name
  }
}
verdict [expr {[llength $unplaced] == 0}] "every signal pin placed [lrange $unplaced 0 9]"
verdict [expr {[llength $misplaced] == 0}] "every signal pin on its planned edge [lrange $misplaced 0 9]"

close $report
if {$failures > 0} {
  error "floorplan: $failures checks failed, see $::env(REPORTS_DIR)/floorplan_check.rpt"
}
