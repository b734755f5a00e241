# Moves of laypnr's setup repair before routing. Sizing and pin swaps close the few ends that
# miss after the clock tree; with buffering too it rebuilt the whole top for one end that missed
# by 0.145 ns, with 1,470 more buffers (run top_route_30).
set setup_repair_options {-sequence size,swap}
