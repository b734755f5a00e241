# Region settings after placement, by stage, with the corners that these stages time

# corners and extraction rules
set cell_lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
set corner_libs [dict create \
  slow $cell_lib_dir/sky130_fd_sc_hd__ss_100C_1v60.lib \
  typical $cell_lib_dir/sky130_fd_sc_hd__tt_025C_1v80.lib \
  fast $cell_lib_dir/sky130_fd_sc_hd__ff_n40C_1v95.lib]
set corner_rules [dict create \
  slow $rules_dir/rules.openrcx.sky130A.max.calibre \
  typical $rules_dir/rules.openrcx.sky130A.nom.calibre \
  fast $rules_dir/rules.openrcx.sky130A.min.calibre]
# The technology LEF gives the cut layers no resistance, and extraction then took every via as
# a short. These are the kit's own figures (contact resistances in the extraction section of
# its Magic technology file), in ohms a cut.
set cut_resistances {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38}
set repair_corners {slow fast}

# clock tree
set max_skew 0.15
set clone_clock_gates 1

# clock plan (clock_plan.tcl)
# clk_core's pin carries the root's input and the stub to it, which the trunk's last stages at
# the top see as their load: 0.045 to 0.065 pF, the middle of which a clkinv_16 reaches with
# about 60 um of stub.
set clock_root_stub 60.0
# sinks beside the nbr_* pins, which hang on the side leaves
set clock_side_depth 45.0
set clock_side_top 170.0
# clusters of registers, each under a gate copy or a buffer of its own
set clock_gate_cell sky130_fd_sc_hd__sdlclkp_2
set clock_gate_sinks 150
set clock_gate_span 300.0
# mean register arrival of every leaf at the slow corner, derates included, on wires estimated
# from placement
set clock_leaf_target 1.95
set clock_free_driver sky130_fd_sc_hd__clkbuf_8
set clock_free_sizes [lmap cell {clkbuf_16 buf_16 buf_12 clkbuf_8 buf_8 buf_6 clkbuf_4 buf_4 clkbuf_2 buf_2} { string cat sky130_fd_sc_hd__ $cell }]
set clock_gate_sizes [lmap cell {sdlclkp_4 sdlclkp_2 sdlclkp_1} { string cat sky130_fd_sc_hd__ $cell }]
set clock_tree_barred [lmap cell {bufinv_* clkinvlp_* clkinv_1 clkbuf_1 inv_1 buf_1} { string cat sky130_fd_sc_hd__ $cell }]
set clock_trim_tolerance 0.025
# largest edge at a trimmed driver's output at the slow corner, placement estimate: sign-off
# holds register clock pins to 150 ps at the typical corner, about 0.25 ns at the slow one
set clock_trim_slew 0.20
# the stage fails on a driver further than this from the target, or on a side off its mark
set clock_driver_tolerance 0.20
set clock_side_offset 0.025
# The side branches hold no clock gate, and set level with the rest at the slow corner they came
# out 15 to 19 ps later than it at the fast one, so they are set this far ahead at the slow corner.
set clock_side_lead 0.008
set clock_side_steps {0.20 sky130_fd_sc_hd__clkbuf_8 0.16 sky130_fd_sc_hd__buf_8 0.14 sky130_fd_sc_hd__clkbuf_4
  0.12 sky130_fd_sc_hd__buf_4 0.10 sky130_fd_sc_hd__clkbuf_2 0.09 sky130_fd_sc_hd__clkbuf_1}
set clock_side_spread 0.020
set clock_trim_steps {0.90 sky130_fd_sc_hd__clkdlybuf4s50_2 0.50 sky130_fd_sc_hd__clkdlybuf4s25_2
  0.32 sky130_fd_sc_hd__clkdlybuf4s15_2 0.14 sky130_fd_sc_hd__clkbuf_4 0.09 sky130_fd_sc_hd__clkbuf_1}
set clock_upper_spacing {met3:met4 *2}
# Sink clusters of up to 40 registers within 60 um hold the insertion delay at release 1.1's
# (mean arrival 1.78 ns at the slow corner after the tree), which the top's clock groups and
# trunk are balanced to. With the builder's own clusters, the slot banks' new placement gave
# 98 gate copies and 2.21 ns.
set cts_cluster_size 40
set cts_cluster_diameter 60
# Flat timing is bounded by the region's own register paths, so repair leaves them above the
# flat target of +0.189 ns with room for routing.
set cts_setup_margin 0.6
set cts_hold_margin 0.03
set scan_enable_fanout 100

# hold repair
# The nbr_*_in ports leave the register beside them a window of a few tens of ps between
# setup at the slow corner and hold at the fast one. A buf_1 or clkbuf_1/2 costs about 2.4
# times its fast delay at the slow corner, larger buffers and the delay cells 2.7 to 3.3
# times, so hold repair is kept to the small buffers.
set hold_barred [concat {sky130_fd_sc_hd__dly* sky130_fd_sc_hd__clkdly* sky130_fd_sc_hd__bufbuf_*} \
  [lmap size {4 6 8 12 16} { string cat sky130_fd_sc_hd__buf_ $size }] \
  [lmap size {4 8 16} { string cat sky130_fd_sc_hd__clkbuf_ $size }]]

# cells that hold and input buffers may be resized to
set hold_sizes [lmap cell {buf_1 buf_2 buf_4 clkbuf_1 clkbuf_2 clkbuf_4} {
  string cat sky130_fd_sc_hd__ $cell
}]

# global route
set route_layer_adjustments {met1 0.2 met2 0.2 met3 0.1 met4 0.1}
set grt_setup_margin 0.4
set grt_hold_margin 0.03
# Setup repair on global routes keeps the buffers in place, sizes no cell down and uses no delay
# cell. On the release 1.6 placement it took the hold buffers off the nbr_*_in paths, which can
# never reach its margin, and the hold check inside it then made three of their input buffers
# dlygate4sd1_1 (4.3 times slower at the slow corner than at the fast one). It also sized an
# or4_4 on the hit_outer_data paths down to or4_1, 0.25 ns more at the slow corner on the
# top's worst path into nbr_b_in.
set grt_setup_options {-skip_buffer_removal -skip_size_down}
set delay_cells {sky130_fd_sc_hd__dly* sky130_fd_sc_hd__clkdly*}

# antennas, detailed route and fill
set diode_cell sky130_fd_sc_hd__diode_2
set antenna_ratio_margin 30
set bottom_route_layer met1
set top_route_layer met4
set fill_cells {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}

# ECO
# The ECO reads the routed wires before the constraints, as sign-off does, and then reads hold
# at the nbr_*_in registers 5 to 16 ps over sign-off. It pads hold to 0.038 ns and inserts hold
# buffers only where its own setup stays at 0.06 ns. On the planned tree the windows between
# setup and hold there are 0.07 to 0.13 ns, and a buffer moves hold by about 0.045 ns at the
# fast corner, so a second buffer left 0.08 ns of hold and a setup miss: sign-off read setup
# -0.007 and hold +0.041 ns with a pad of 0.045 ns, and +0.017 and +0.016 ns with these.
set eco_setup_margin 0.02
set eco_hold_margin 0.038
set eco_hold_setup 0.06
set eco_insert_setup 0.06
# Hold buffers come out of paths under this setup slack, where this much hold slack stays.
set eco_trim_setup 0.07
set eco_trim_hold 0.034

proc read_corners {names} {
  define_corners {*}$names
  foreach name $names {
    read_liberty -corner $name [dict get $::corner_libs $name]
  }
}

proc repair_hold {margin {setup_margin 0}} {
  set_dont_use $::hold_barred
  repair_timing -hold -hold_margin $margin -setup_margin $setup_margin
  unset_dont_use $::hold_barred
}

# Extracts the routed wires once for each corner, with that corner's rules, and reads them
# back for it. Writes PREFIX_CORNER.spef.
proc extract_corners {names prefix} {
  set tech [ord::get_db_tech]
  foreach {layer ohms} $::cut_resistances {
    [$tech findLayer $layer] setResistance $ohms
  }
  foreach name $names {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file [dict get $::corner_rules $name]
    write_spef ${prefix}_$name.spef
    read_spef -corner $name ${prefix}_$name.spef
  }
}
