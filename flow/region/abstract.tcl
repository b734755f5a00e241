# Region abstract for the top's floorplan, from the latest stage

source [file dirname [info script]]/settings.tcl

read_db $::env(REGION_STAGE_DB)

# Every routing layer of the region is closed to the top over the whole die, also before
# the signal wires exist, so that an early abstract blocks what the routed one will.
write_abstract_lef -bloat_occupied_layers $::env(REGION_ABSTRACT)
