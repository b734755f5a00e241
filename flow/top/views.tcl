# Top views for chip integration: a timing view of one corner (TOP_VIEW is slow, typical or
# fast), the abstract (TOP_VIEW is abstract), or the constraints of one mode written out with
# every figure resolved (TOP_VIEW is sdc, with VIEW_SDC and VIEW_SDC_OUT).
source [file join [file dirname [info script]] settings.tcl]
set top_corners {slow typical fast}
source [file join [file dirname [info script]] libraries.tcl]
source [file join [file dirname [info script]] corners.tcl]

set view $::env(TOP_VIEW)
set results $::env(RESULTS_DIR)

if {$view eq "abstract"} {
  read_corners {slow}
  read_db $results/final.odb
  write_abstract_lef -bloat_occupied_layers $results/weymouth.lef
} elseif {$view eq "sdc"} {
  read_corners {slow}
  read_db $results/final.odb
  set ::clock_tree_built 1
  read_sdc $::env(VIEW_SDC)
  set_propagated_clock [all_clocks]
  write_sdc $::env(VIEW_SDC_OUT)
} elseif {[dict exists $corner_libs $view]} {
  # one corner loaded alone, and no driving cells, which the view would count into every arc
  # from the clock ports
  if {![info exists ::env(PORT_DRIVERS)] || $::env(PORT_DRIVERS) ne "none"} {
    error "timing views need PORT_DRIVERS=none"
  }
  read_corners [list $view]
  read_db $results/final.odb
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
  read_spef -corner $view $results/final_$view.spef
  write_timing_model -library_name weymouth_$view -cell_name weymouth $results/weymouth_$view.lib
} else {
  error "TOP_VIEW is $view, not abstract, sdc or one of [dict keys $corner_libs]"
}
