# Top layout settings after the floorplan, by stage

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/../common/scan.tcl
source $flow_dir/../common/scan_domains.tcl

set dont_use $::env(DONT_USE_CELLS)

# placement: scan
set scan_enable scan_en
set scan_core_clock clk_core
set scan_reg_clock clk_reg
# The last chain takes the clk_reg registers.
set scan_chains {16 17 18 19}
# first stages of the sync_cell and reset_sync instances
set scan_sync_first *.meta\$*
set scan_sync_count 8
set scan_band_height 10.88
set scan_buffer sky130_fd_sc_hd__buf_2

# placement: guide of the top logic
set logic_levels 3
set logic_width_um 1000
set logic_util 0.20

# placement: spare clusters of the top logic
# Rows of a cluster by offset from its centre row. Its gates build logic in place, and buf_4
# and the inv_2 pair drive the result out to about 50 um.
set logic_spare_rows {
  0 {sdfrtp_1 conb_1}
  1 {mux2_2 buf_4 inv_2}
  -1 {a21oi_2 o21ai_2 inv_2}
  2 {nand2_2 nor2_2}
  -2 {nor2_2 nand2_2}
}
set logic_spare_pitch_um 100
# 17 rows, 46.24 um
set logic_spare_row_pitch 17
# Legal placement put top-logic cells up to 4 um outside the guide when the lattice ended on
# its edges.
set logic_spare_margin_um 5
set logic_spare_gap 2

# placement: drive of the nets that an ECO would tap
set tap_register_file {u_reg_file.enable* u_reg_file.l1_mask* u_reg_file.stub_mask* u_reg_file.bend_lo* u_reg_file.bend_hi*
  u_reg_file.time_win* u_reg_file.tot_win* u_reg_file.latency* u_reg_file.core_rdata*
  u_reg_file.u_latency_gate* u_reg_file.u_rdata_gate*}
set tap_command_registers {u_ctrl.station_valid* u_ctrl.station_code* u_ctrl.station_live* u_ctrl.station_phase0*}
set tap_decode_levels 2
# The trigger gate (station_valid & station_code[0] & ~l1_mask) spreads its loads over 150 um,
# too far for its largest size to take the branch. A clone among its far loads drives them.
set far_stage_gates {trigger {u_ctrl.station_valid$* {u_ctrl.station_code\[0\]$*} u_reg_file.l1_mask$*}}
# A branch of 50 um at three times its length and 0.23 fF/um. The drivers are sized for it
# to the slew limit less the placement's margin.
set tap_branch_load 0.035
set tap_slew_target 0.44

# placement: port buffers of the hit links
set hit_port_buffer sky130_fd_sc_hd__clkdlybuf4s15_1

# placement: clk_core trunk
set clock_trunk_inverter sky130_fd_sc_hd__clkinv_16
set clock_tap_inverter sky130_fd_sc_hd__clkinv_8
# A group's tap is small, since it loads the trunk and drives only a short wire to the group's
# root buffer. The north group's tap sits on the port and does not invert.
set clock_group_inverter sky130_fd_sc_hd__clkinv_4
set clock_group_tap sky130_fd_sc_hd__clkbuf_4
set clock_trunk_spacing {met3:met4 *2}

# placement: trees of the scan controls and resets
set tree_ports {scan_en test_mode rst_core_n rst_reg_n}
# reset_sync instances, each with the name of the reset it gives out
set tree_reset_syncs {u_core_reset core_rst_n u_reg_reset reg_rst_n u_core_link_reset core_link_rst_n u_reg_link_reset reg_link_rst_n}
set tree_leaf_fanout 24
set tree_fanout 6
set tree_max_wire_um 600
# Wire capacitance in pF/um of met1, the layer that the placement estimates use (setRC.tcl).
set tree_wire_cap 0.000172
# First choice of buffer by planned load (pF). Leaves and the levels above are split until their
# load fits. The placement's wires go round the macros and come out longer than planned, so the
# trees are sized again on them.
set tree_buffers {sky130_fd_sc_hd__buf_2 0.025 sky130_fd_sc_hd__buf_4 0.05 sky130_fd_sc_hd__buf_6 0.075 sky130_fd_sc_hd__buf_8 0.1 sky130_fd_sc_hd__buf_12 0.15 sky130_fd_sc_hd__buf_16 0.2}
set tree_leaf_load 0.2
set tree_max_load 0.2
# slew that sizing allows at a tree's loads, under the 0.5 ns limit less the repair's margin
set tree_slew_target 0.33

# placement: planned repeaters of the long buses (bus_plan.csv, doc/bus_plan.rst)
# A station flip-flop as synthesized (dfrtp_1) keeps its slew within limit up to 60 um of wire
# into a buf_12, so the first repeater stands there. Below 270 um repair sizes the flip-flop
# instead, so a shorter net gets no repeater.
set repeater_head_um 60
set repeater_min_um 270
# A region output leaves through the region's own buf_4, which drives 310 um.
set repeater_region_min_um 310

# routing layers: met5 carries the power grid
set signal_layers met1-met4
set clock_layers met3-met4

# clock tree
set clock_buffers {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set max_skew 0.15
set clone_clock_gates 0
# Sinks this far above the outer SRAMs form the north group, the others a group for each column.
set north_group_margin 100
set clock_group_root sky130_fd_sc_hd__clkbuf_16
# Cells that delay a group's tap or the clk_reg root, each used while the lag exceeds its value (ns). The values
# are the cells' own delays at the slow corner, less half the step to the next one.
set top_delay_steps {0.84 sky130_fd_sc_hd__clkdlybuf4s50_2 0.44 sky130_fd_sc_hd__clkdlybuf4s25_2 0.31 sky130_fd_sc_hd__clkdlybuf4s15_2 0.12 sky130_fd_sc_hd__clkbuf_8}
# sizes that each delay cell of a group is tried in, smallest delay first
set delay_candidates {
  sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_2
  sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkdlybuf4s15_2 sky130_fd_sc_hd__clkdlybuf4s15_1
  sky130_fd_sc_hd__clkdlybuf4s18_2 sky130_fd_sc_hd__clkdlybuf4s18_1 sky130_fd_sc_hd__clkdlybuf4s25_2
  sky130_fd_sc_hd__clkdlybuf4s25_1 sky130_fd_sc_hd__clkdlybuf4s50_2 sky130_fd_sc_hd__clkdlybuf4s50_1
}
# A group's mean must land within this share of the register skew limit of its target (0.05 ns
# of 0.40). On extracted wires the registers of one group spread by up to 0.15 ns, and the
# north group, whose tap hangs on the port, comes out up to 0.13 ns earlier against the groups
# under the trunk than the placement estimates show. That leaves 0.12 ns for the groups' means.
set group_tolerance_share 0.125
# The regions' lead, the SRAMs' clock pins and the clk_reg registers are held to this
# distance from the clk_core registers.
set balance_tolerance 0.3
# The regions' registers are clocked this much ahead of the top's, so that their inputs (hit
# links, control) need no hold padding. At 0 the hit links took dlygate cells and lost 0.7 ns
# of setup (top_route_25), and at 0.1 global routing padded them with 890 hold buffers
# (top_route_27).
set region_lead 0.1
# The SRAMs' write ports take their data from the regions' registers and are clocked this much
# ahead of them. At the regions' own mean every inner SRAM's write data took hold buffers at
# global routing, 146 in all (run top_16_3), where release 1.3 had two write ports 95 ps early
# and took 67.
set write_port_lead 0.1
# The clk_reg root is delayed this much beyond the clk_core mean, since its short tree came out
# 0.2 ns earlier on extracted wires than on the estimates (top_route_28).
set reg_clock_bias 0.15

# timing repair
set repair_corners {slow fast}
# Repair keeps 12% of each slew limit in hand on placement estimates and 5% on global routes:
# on extracted wires 90% of the nets near the limit read at most 1.21 and 1.10 times their
# estimated slew (make slew-gap and slew-gap-groute, top_route_45). The ECO mends the others on
# the extracted wires.
set slew_margin 12
set groute_slew_margin 5
# Setup repair works to the top's sign-off target of +1.0 ns with 0.1 ns in hand. At a margin
# of 0.1 ns, run top_19_1 (the 1.9 RTL) left the l1_data and concentrator paths at +0.77 ns on
# extracted wires, where 1.8's synthesis had left them above +1.15 ns unrepaired.
set setup_margin 1.1
# Repair before routing keeps 30 ps of hold in hand, and the ECO mends what routing then leaves
# short. At 0.1 ns, global routing overflowed by a track in run top_route_20.
set hold_margin 0.03
set shift_hold_margin 0.1
# Hold in the scan mode keeps the functional margin, so that the capture paths, which the
# functional repair has padded already, are not padded again.
set scan_hold_margin $hold_margin

# global route
# Shares of each layer's tracks held back from the global router, so that detailed routing
# finds room for pin access and vias.
set layer_adjustments {met1 0.3 met2 0 met3 0 met4 0}
set diode_cell sky130_fd_sc_hd__diode_2
set antenna_margin 30

# detailed route and fill
set route_rounds 3
set fill_cells {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8}
set final_corners {slow typical fast}

# ECO on the routed database
# The ECO repairs on the routed wires as sign-off extracts them. The layout tool's own
# extraction read net5493, a buf_2 on 256 um of the centre gap, at 52 fF against sign-off's
# 65 fF, so its slew at 0.427 against 0.517 ns. Cut resistances are the kit's, as the region's.
set cut_resistances {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38}
# Hold is repaired there with 40 ps in hand, on extracted wires, so that sign-off's 30 ps target
# holds; sign-off read 5 ps under the flow in top_route_28.
set eco_hold_margin 0.04
# Sign-off reads slews up to 8% above the ECO's own extraction (0.503 against 0.465 ns on one
# pin in top_route_54), so the ECO keeps 10% in hand.
set eco_slew_margin 10
# The test trees are planned at 600 um a stage, and the router took some of their nets round to
# over 1.2 mm. Sign-off read 0.509 ns at the far end of one such net (tree_scan_en_2692, 1,211
# um, buf_16 to buf_16 483 um apart), where the ECO's own timer reads 0.288 ns, so the ECO
# routes every test-tree net longer than this again.
set eco_tree_wire_um 1200
