# Routed wires of the top as sign-off extracts them, one SPEF a corner
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] corners.tcl]

foreach lef [list $::env(TECH_LEF) $::env(SC_LEF) {*}$::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)
foreach {layer ohms} $cut_resistances {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

foreach corner $final_corners {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file [dict get $corner_rules $corner]
  write_spef $::env(EXTRACT_PREFIX)_$corner.spef
}
