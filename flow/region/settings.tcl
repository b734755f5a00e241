# Region layout settings, by stage

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/../common/pins.tcl
source $flow_dir/../common/scan.tcl

# platform
set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
set tech_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
set cell_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
set slow_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
set rc_script $platform_dir/setRC.tcl
set tracks_script $platform_dir/make_tracks.tcl
set site unithd
set dont_use {sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*}

# design and files
set design region
set netlist $::env(REGION_NETLIST)
set sdc_file $::env(REGION_SDC)
set results_dir $::env(REGION_RESULTS)
set reports_dir $results_dir/reports
file mkdir $reports_dir
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

# floorplan
# The width is 832 met4 pitches, so that the mirrored copies keep their pins on the top's
# tracks and four regions with three 30 um channels fit under the SRAM stacks.
set die_width 765.44
set core_margin_x 4.6
set core_margin_y 5.44
# The core holds 166 rows, as in release 1.1, because one row more or less moves every north
# pin by 2.72 um and the top's bus plan and trunk stand on those pins. The floorplan stops when
# the netlist, grown by the repair allowance, would need more rows at the target utilization.
set core_rows 166
set target_utilization 0.50
# Cell area grew 10.7% from the scan netlist to the routed region (148,588 to 164,530 um2 in
# run region_route_5), mostly hold padding, port buffers and the clock tree.
set repair_allowance 0.107
set signal_layers met1-met4
set clock_layers met3-met4

# pins
set vertical_pin_layer met2
set horizontal_pin_layer met3
set sram_lef $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef
set sram_offset 20.0
set corner_gap 2.0
set nbr_bottom 20.0
set nbr_pair_tracks 4

# power grid
set rail_width 0.48
set strap_width 1.6
set strap_pitch 27.14
set strap_offset 13.57

# placement
set tap_cell sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance 14
set place_density 0.60
set scan_enable scan_en
set scan_chain_count 4
set scan_band_height 10.88
set scan_buffer sky130_fd_sc_hd__buf_2
set output_port_buffer sky130_fd_sc_hd__buf_4

# constraints
# The timer only warns when an SDC pattern matches nothing, and the constraint is then lost
# without a trace. Every warning while the file is read stops the stage instead.
proc read_constraints {file} {
  sta::redirect_string_begin
  set failed [catch {read_sdc $file} message]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {$failed} {
    error $message
  }
  set warnings [regexp -all -inline -line {^\[WARNING [A-Z]+-[0-9]+\].*$} $text]
  if {$warnings ne {}} {
    error "$file: warnings while reading the constraints ([llength $warnings]), first: [lindex $warnings 0]"
  }
}
