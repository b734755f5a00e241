# Netlist, DEF and wire estimates of a placed top, so that the checks after routing can run on it

foreach name {TECH_LEF SC_LEF MACRO_LEFS LIBS STAGE_DB SET_RC_TCL OUT_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "placed top: $name is not set"
  }
}
file mkdir $::env(OUT_DIR)

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(STAGE_DB)
source $::env(SET_RC_TCL)

write_verilog $::env(OUT_DIR)/weymouth.v
write_def $::env(OUT_DIR)/weymouth.def
estimate_parasitics -placement -spef_file $::env(OUT_DIR)/weymouth.spef
