# Synthesis of one level by gatesyn; tools.mk passes the level's settings in the environment

set out $env(SYNTH_OUT)
set_thread_count $env(SYNTH_THREADS)

# libraries and wires
# The standard cells come first, since the first Liberty sets the units.
foreach lib $env(SYNTH_LIBS) {
    read_liberty $lib
}
foreach lef $env(SYNTH_LEFS) {
    read_lef $lef
}
set_dont_use $env(SYNTH_DONT_USE)
flow_source $env(SYNTH_RC)

# registers
# Registers keep their names and polarity, and none is merged away, so that sign-off can pair
# every flip-flop with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs $env(SYNTH_RESETS)

# sources
set blackboxes {}
foreach box $env(SYNTH_BLACKBOXES) {
    lappend blackboxes -blackbox $box
}
read_rtl -top $env(SYNTH_TOP) {*}$blackboxes $env(SYNTH_FILES)
link_design

# Instantiated clock gates stay even where their enable is constant.
set gates {}
foreach cell [get_cells -hierarchical *] {
    set master [get_property $cell liberty_cell]
    if {$master ne "" && [string match sky130_fd_sc_hd__sdlclkp_* [get_name $master]]} {
        lappend gates $cell
    }
}
if {[llength $gates]} {
    set_dont_touch $gates
}
puts "clock gates kept: [llength $gates]"

read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

# Port budgets count from the mean clock arrival, so the tree's latency cancels at the ports.
# A latency of 0 tells synthesis so, which still counts the deeper tree behind clock gates.
set_clock_latency 0 [all_clocks]
synthesize -stages $out/stages

# reports
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_checks -path_count 20 -group_path_count 5 > $out/timing.txt
report_estimate > $out/estimate.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.txt
report_self_check > $out/self_check.txt
write_netlist $out/synth.v
