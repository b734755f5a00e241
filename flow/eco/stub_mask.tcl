# Stub mask (CTRL[5:2]) on the routed 1.3 top, in spare cells and metal alone: rewires the
# spares as plan.tcl lays them out, cuts the concentrator inputs, and writes the changed
# connectivity with the lists of changed nets. Routing follows in route.tcl.

set top_corners {}
source flow/top/libraries.tcl
set eco_dir $::env(ECO_DIR)
read_db $::env(RESULTS_DIR)/final.odb
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

source flow/eco/find.tcl
source flow/eco/plan.tcl

set cells_before [llength [$block getInsts]]
apply_moves
global_connect
if {[llength [$block getInsts]] != $cells_before} {
  error "stub_mask: the cell count changed"
}

# A cut net keeps its wiring but for the ends at the loads that it lost, which
# scripts/def_trim.py takes off, so that its long runs and their neighbours stay as routed.
# Every other net that lost a pin or changed its driver loses its wiring.
set trimmed {}
foreach name $rewired_nets {
  set net [$block findNet $name]
  if {[$net getWire] eq "NULL"} {
    continue
  }
  if {[dict exists $lost_pins $name] && ![string match spare_* $name] && ![string match eco_* $name]} {
    set driver [[net_driver $net] getBBox]
    lappend trimmed [list $name [list [$driver xMin] [$driver yMin] [$driver xMax] [$driver yMax]] \
      [dict get $lost_pins $name]]
  } else {
    odb::dbWire_destroy [$net getWire]
  }
}
set rewired_nets [lmap name $rewired_nets {
  if {$name in [lmap row $trimmed {lindex $row 0}]} continue
  set name
}]

# records
file mkdir $eco_dir/reports
set handle [open $eco_dir/eco_nets.txt w]
puts $handle [join [lsort $eco_nets] \n]
close $handle
set handle [open $eco_dir/eco_rewired.txt w]
puts $handle [join [lsort $rewired_nets] \n]
close $handle
set handle [open $eco_dir/eco_trim.txt w]
foreach row $trimmed {
  lassign $row name driver boxes
  puts $handle [join [list $name {*}$driver {*}[concat {*}$boxes]] " "]
}
close $handle

set handle [open $eco_dir/reports/cells.rpt w]
puts $handle [format "%-22s %-8s %-9s %9s %9s  %s" cell master cluster x_um y_um function]
foreach row $eco_cells {
  lassign $row name function
  set inst [$block findInst $name]
  regexp {^spare_(\d+)_} $name -> index
  lassign [$inst getLocation] x y
  puts $handle [format "%-22s %-8s %-9s %9.2f %9.2f  %s" $name [master_of $inst] $index \
    [expr {double($x) / $units}] [expr {double($y) / $units}] $function]
}
close $handle

# spares left, cluster by cluster, and the farthest top-logic cell from a cluster that still
# holds a free flip-flop and buf_4
set handle [open $eco_dir/reports/spares.rpt w]
puts $handle "spares used: [llength $eco_cells]"
puts $handle "spares left, by cluster"
set keep_points {}
foreach index [lsort -integer [dict keys $spare_free]] {
  set kinds [dict get $spare_free $index]
  set counts {}
  set total 0
  dict for {kind names} $kinds {
    if {[llength $names] > 0} {
      lappend counts "[llength $names] $kind"
      incr total [llength $names]
    }
  }
  puts $handle [format "  cluster %-3s %3d: %s" $index $total [join $counts ", "]]
  if {[dict exists $kinds flop] && [llength [dict get $kinds flop]] > 0 &&
      [dict exists $kinds buf] && [llength [dict get $kinds buf]] > 0 &&
      [odb::dbStringProperty_find [$block findInst spare_${index}_tie] spare_centre] ne "NULL"} {
    lappend keep_points [cluster_centre $index]
  }
}
set farthest 0
set farthest_cell ""
foreach inst [$block getInsts] {
  set property [odb::dbBoolProperty_find $inst top_logic]
  if {$property eq "NULL" || ![$property getValue]} {
    continue
  }
  set nearest ""
  foreach point $keep_points {
    set gap [distance [centre $inst] $point]
    if {$nearest eq "" || $gap < $nearest} {
      set nearest $gap
    }
  }
  if {$nearest ne "" && $nearest > $farthest} {
    set farthest $nearest
    set farthest_cell [$inst getName]
  }
}
if {$farthest_cell eq ""} {
  error "stub_mask: no top-logic cell found to measure the spares left"
}
puts $handle "clusters with a free flip-flop and buf_4: [llength $keep_points]"
puts $handle "farthest top-logic cell from one of them: $farthest_cell, [microns $farthest] um"
close $handle

write_db $eco_dir/connect.odb
write_def $eco_dir/connect_full.def
puts "stub_mask: [llength $eco_cells] spares used, [llength $eco_nets] nets changed, [llength $rewired_nets] of them rewired"
