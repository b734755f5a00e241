# Constraints of one mode (VIEW_SDC) written out from the final database (VIEW_SDC_OUT), with
# every figure that the project's SDC computes resolved, for the hand-off views

source [file dirname [info script]]/settings.tcl

read_liberty $slow_lib
read_db $results_dir/final.odb
set ::clock_tree_built 1
read_constraints $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
write_sdc $::env(VIEW_SDC_OUT)
