# Options of laypnr's setup repair beyond OpenROAD's repair_timing. Before detailed routing
# laypnr otherwise sizes and buffers the whole design again, paths that meet included (over
# 1,000 buffers added at the top's clock tree stage with 15 endpoints failing); -few_cells
# keeps the repair to the failing paths.
set repair_setup_options [list -few_cells]
