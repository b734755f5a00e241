# Timing corners of the top, with the views and extraction rules of each

# The SRAM has a typical view only, which serves every corner.
set cell_lib_dir $::env(SC_LIB_DIR)
set rules_dir $::env(RCX_RULES_DIR)
set corner_libs [dict create \
  slow [list $cell_lib_dir/sky130_fd_sc_hd__ss_100C_1v60.lib $::env(SRAM_LIB)] \
  typical [list $cell_lib_dir/sky130_fd_sc_hd__tt_025C_1v80.lib $::env(SRAM_LIB)] \
  fast [list $cell_lib_dir/sky130_fd_sc_hd__ff_n40C_1v95.lib $::env(SRAM_LIB)]]
set corner_rules [dict create \
  slow $rules_dir/rules.openrcx.sky130A.max.calibre \
  typical $rules_dir/rules.openrcx.sky130A.nom.calibre \
  fast $rules_dir/rules.openrcx.sky130A.min.calibre]

# The regions' views come in a set or not at all. Without them the regions are timed by
# their abstract alone, and paths into and out of them go untimed.
set region_views [dict create]
foreach view $::env(REGION_VIEWS) {
  if {![regexp {region_(slow|typical|fast)\.lib$} $view -> corner]} {
    error "corners: $view names no corner"
  }
  dict set region_views $corner $view
}
if {[dict size $region_views] != 0 && [dict size $region_views] != 3} {
  error "corners: region views for [dict keys $region_views] only"
}

proc read_corners {names} {
  define_corners {*}$names
  foreach name $names {
    foreach lib [dict get $::corner_libs $name] {
      read_liberty -corner $name $lib
    }
    if {[dict exists $::region_views $name]} {
      read_liberty -corner $name [dict get $::region_views $name]
    }
  }
}

# Extracts the routed wires once for each loaded corner with that corner's rules and reads
# them back, so that every corner is timed with its own wires. Writes PREFIX_CORNER.spef.
proc extract_corners {names prefix} {
  foreach name $names {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file [dict get $::corner_rules $name]
    write_spef ${prefix}_$name.spef
    read_spef -corner $name ${prefix}_$name.spef
  }
}
