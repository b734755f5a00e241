# Technology, cells, macros and timing views of the top
set_thread_count $::env(NUM_CORES)

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}

# The stages after placement read their views corner by corner, from corners.tcl.
if {![info exists top_corners]} {
  foreach lib $::env(LIB_FILES) {
    read_liberty $lib
  }
}
