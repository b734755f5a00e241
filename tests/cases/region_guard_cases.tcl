# Faulty copies of a placed region database, one fault each, for the checks after placement

read_db $::env(REGION_STAGE_DB)
set cases_dir $::env(GUARD_CASES_DIR)
file mkdir $cases_dir
set block [ord::get_db_block]

# a standard cell that is not a tap and not held beside a pin
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE" && [$inst getPlacementStatus] eq "PLACED"
      && ![string match *tap* [[$inst getMaster] getName]]} {
    break
  }
}
puts "cell: [$inst getName] ([[$inst getMaster] getName])"

# off its row by half a row
lassign [$inst getLocation] x y
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
$inst setLocation $x [expr {$y + $row_height / 2}]
write_db $cases_dir/off_row.odb
$inst setLocation $x $y

# power pin on no net
set power_pin [$inst findITerm VPWR]
set power_net [$power_pin getNet]
$power_pin disconnect
write_db $cases_dir/loose_supply.odb
$power_pin connect $power_net

# an output port without a delay, on the net of a register
foreach flop [$block getInsts] {
  if {[string match *sdf* [[$flop getMaster] getName]]} {
    break
  }
}
set spare [odb::dbBTerm_create [[$flop findITerm Q] getNet] spare_out]
$spare setIoType OUTPUT
write_db $cases_dir/open_output.odb
odb::dbBTerm_destroy $spare

# the vias under the first VDD strap removed, so that the strap floats
set power [$block findNet VDD]
set strap_x {}
foreach swire [$power getSWires] {
  foreach box [$swire getWires] {
    if {![$box isVia] && [[$box getTechLayer] getName] eq "met4"} {
      if {$strap_x eq "" || [$box xMin] < [lindex $strap_x 0]} {
        set strap_x [list [$box xMin] [$box xMax]]
      }
    }
  }
}
set removed 0
foreach swire [$power getSWires] {
  foreach box [$swire getWires] {
    if {[$box isVia] && [$box xMin] >= [lindex $strap_x 0] - 1000 && [$box xMax] <= [lindex $strap_x 1] + 1000} {
      odb::dbSBox_destroy $box
      incr removed
    }
  }
}
puts "vias removed under the strap at x [lindex $strap_x 0]: $removed"
write_db $cases_dir/floating_strap.odb
