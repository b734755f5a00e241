# Options of laypnr's clock tree builder beyond OpenROAD's clock_tree_synthesis. The layout
# scripts keep the settings (max_skew, clone_clock_gates) and read the options from here.
set clock_tree_options [list -max_skew $max_skew]
# Gates are copied when the trees behind them are built, and not again below the leaf drivers.
# The region's passes build plain balanced trees: with the registers above them still unclocked,
# skew on purpose gave a gated tree of 80 registers 42 leaf buffers and 0.9 ns.
if {[info exists clock_tree_pass]} {
    lappend clock_tree_options -no_timing
}
if {[info exists clock_tree_pass] && $clock_tree_pass eq "leaves"} {
    lappend clock_tree_options -no_gate_clones
} elseif {[info exists clone_clock_gates] && $clone_clock_gates} {
    lappend clock_tree_options -clone_clock_gates
}
