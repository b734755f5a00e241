# Routes only the ECO's nets. The router moves neighbouring nets and clock trunks even when they
# are fixed, so this scratch session holds every other net as special wiring, which it cannot
# touch, and its result is spliced into the changed DEF by scripts/def_splice.py.

source flow/top/settings.tcl
set top_corners {slow}
source flow/top/libraries.tcl
source flow/top/corners.tcl
read_corners {slow}
if {[info exists ::env(ROUTE_THREADS)]} {
  set_thread_count $::env(ROUTE_THREADS)
}
set eco_dir $::env(ECO_DIR)

# The database written by the connect stage cannot be turned special in place, so the session
# starts from its DEF.
read_def $eco_dir/connect.def
set block [ord::get_db_block]

# Without timing the router keeps the ECO nets low, on met1 and met2 under the held wiring, and
# gave up with 1,600 shorts; with the slow corner's timing it takes met3 and met4 and closes.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

set handle [open $eco_dir/eco_nets.txt]
set eco_nets [split [string trim [read $handle]] \n]
close $handle
set handle [open $eco_dir/eco_rewired.txt]
set rewired_nets [split [string trim [read $handle]] \n]
close $handle
foreach name $eco_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "route: ECO net $name is missing"
  }
  if {[lsearch -exact $rewired_nets $name] >= 0 && [$net getWire] ne "NULL"} {
    error "route: rewired net $name is still wired"
  }
}

# A tie output that lost its last load is left without wiring and is not routed.
set routed_nets {}
foreach name $eco_nets {
  if {[llength [[$block findNet $name] getITerms]] > 1} {
    lappend routed_nets $name
  }
}
set handle [open $eco_dir/route_nets.txt w]
puts $handle [join $routed_nets \n]
close $handle

# every other wired net becomes special, shape by shape
set held_nets {}
set shapes 0
set iterator [odb::new_dbWireShapeItr]
set shape [odb::new_dbShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL" || [lsearch -exact $eco_nets [$net getName]] >= 0} {
    continue
  }
  set special [odb::dbSWire_create $net ROUTED]
  odb::dbWireShapeItr_begin $iterator $wire
  while {[odb::dbWireShapeItr_next $iterator $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      odb::dbSBox_create $special $via $x $y NONE
    } else {
      set box [$shape getBox]
      odb::dbSBox_create $special [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
    }
    incr shapes
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  lappend held_nets $net
}
puts "route: [llength $held_nets] nets held as special wiring, $shapes shapes"

# route the ECO nets
source $::env(SET_RC_TCL)
set_routing_layers -signal $signal_layers -clock $clock_layers
# The held wiring fills met1 and met2 around the register file, where guides on those layers
# sent the router on long detours, so the ECO nets' guides are opened on every layer.
set_global_routing_layer_adjustment met1 [dict get $layer_adjustments met1]

# A net that only gained pins keeps its wires. They are set aside while the global router makes
# guides for all its pins, and the detailed router then adds the missing branches to them.
set grown {}
foreach name $eco_nets {
  if {[lsearch -exact $rewired_nets $name] < 0} {
    set net [$block findNet $name]
    set wire [$net getWire]
    $wire detach
    lappend grown $net $wire
  }
}
global_route -guide_file $eco_dir/route_global.guide -verbose
foreach {net wire} $grown {
  $wire attach $net
}
exec $::env(PYTHON) scripts/eco_guides.py --guides $eco_dir/route_global.guide \
  --nets $eco_dir/route_nets.txt --out $eco_dir/route.guide
read_guides $eco_dir/route.guide
set drc_report $eco_dir/reports/route_drc.rpt
# Antennas are cured in metal alone: a cure that adds a cell stops the stage below.
set eco_route_options {}
if {[info exists ::env(PNR_HOOKS)]} {
  source $::env(PNR_HOOKS)/eco_route.tcl
}
set cells_before [llength [$block getInsts]]
detailed_route -output_drc $drc_report -bottom_routing_layer met1 -top_routing_layer met4 \
  -first_nets $routed_nets -verbose 1 {*}$eco_route_options
if {[llength [$block getInsts]] != $cells_before} {
  error "route: the router changed the cells, [llength [$block getInsts]] against $cells_before"
}

set violations 0
if {[file exists $drc_report]} {
  set handle [open $drc_report]
  set violations [regexp -all {violation type} [read $handle]]
  close $handle
}
set antennas [check_antennas -report_file $eco_dir/reports/route_antenna.rpt]
puts "route: $violations router violations, $antennas antenna violations"

# Only the ECO nets are taken from this DEF. DEF cannot hold a special box with both sides odd,
# as some patches are, so the held wiring is dropped first.
foreach net $held_nets {
  $net destroySWires
}
write_def $eco_dir/route_scratch.def
if {$violations > 0 || $antennas > 0} {
  error "route: $violations router and $antennas antenna violations on the ECO nets"
}
