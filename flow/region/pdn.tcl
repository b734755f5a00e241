# Region power grid: met1 rails and met4 straps, which are the supply pins of the partition

source [file dirname [info script]]/settings.tcl

read_db $results_dir/1_floorplan.odb

add_global_connection -net VDD -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -pin_pattern {^VPB$}
add_global_connection -net VSS -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -pin_pattern {^VNB$}
global_connect

# The top joins the met4 straps from its met5 grid, so the region has no met5 of its own.
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name region_grid -voltage_domains CORE -pins met4
add_pdn_stripe -grid region_grid -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid region_grid -layer met4 -width $strap_width -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid region_grid -layers {met1 met4}
pdngen

write_db $results_dir/2_pdn.odb
write_def $results_dir/2_pdn.def
