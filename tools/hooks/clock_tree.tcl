# Options of laypnr's clock tree builder beyond OpenROAD's clock_tree_synthesis. The layout
# scripts keep the settings (max_skew, clone_clock_gates) and read the options from here.
set clock_tree_options [list -max_skew $max_skew]
if {[info exists clone_clock_gates] && $clone_clock_gates} {
    lappend clock_tree_options -clone_clock_gates
}
