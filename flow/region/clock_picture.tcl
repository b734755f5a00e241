# Picture of the region's planned clock tree: its cells and nets over the placement

source [file dirname [info script]]/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
read_def $results_dir/final.def

# Only the wires of the upper tree's nets stay in this session, over the placed cells.
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {![string match clk_*_out [$net getName]] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set area [list 0 0 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
save_image -area $area -width 1600 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Names false} \
  -display_option {Misc/Instances/Pins false} \
  [file normalize $results_dir/clock_tree.png]
