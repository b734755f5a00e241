# Power grid: met1 rails, met4 and met5 straps, met5 over the macros' met4 supply pins
add_global_connection -net VDD -pin_pattern {^(VPWR|VPB|VDD|vccd1)$} -power
add_global_connection -net VSS -pin_pattern {^(VGND|VNB|VSS|vssd1)$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# The met5 straps run to the west and east edges, where the grid is fed.
define_pdn_grid -name top -voltage_domains CORE -pins met5
add_pdn_stripe -grid top -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid top -layer met4 -width 1.6 -pitch 27.14 -offset 13.57
add_pdn_stripe -grid top -layer met5 -width 1.6 -pitch 27.2 -offset 13.6 -extend_to_boundary
add_pdn_connect -grid top -layers {met1 met4}
add_pdn_connect -grid top -layers {met4 met5}

# regions and SRAMs, each grid keeping the halo of its macros
define_pdn_grid -name regions -voltage_domains CORE -macro -cells [$region_master getName] \
  -halo {10 4 10 10}
add_pdn_connect -grid regions -layers {met4 met5}
define_pdn_grid -name srams -voltage_domains CORE -macro -cells $sram_cell -halo {10 10 10 10}
add_pdn_connect -grid srams -layers {met4 met5}

pdngen
