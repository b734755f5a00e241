# Weymouth-SF region partition
include = "signoff/region.limits.toml"
design = "designs/region.json"

[files]
synth = "build/synth/region/synth.v"
def = "build/region/final.def"
gds = "build/region/final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/region_func.sdc"]
vars = { SCAN_CONTROLS = "held" }

[[mode]]
name = "shift"
sdc = ["constraints/region_shift.sdc"]

# The region's own bench drives its pins directly and checks the SRAM write port through
# core resets, which the top's outputs cannot show.
[[extra_bench]]
top = "region_tb"
files = ["tb/weymouth_model.sv", "tb/region_tb.sv"]
plusargs = ["+seed=1", "+seed=2", "+seed=3"]

# port budgets
# The figures are derived in constraints/region_budgets.tcl. They are shares of the period,
# rounded down, so that one entry holds in both modes.
[[timing.port]]
name = ["*"]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10.0

[[timing.port]]
name = ["rst_n", "scan_en"]
modes = ["func"]
input_pct = [0.0, 60.0]

[[timing.port]]
name = ["ctrl_in*", "scan_in*"]
input_pct = [0.0, 60.0]

[[timing.port]]
name = ["mirrored"]
input_pct = [0.0, 10.0]

[[timing.port]]
name = ["test_mode"]
modes = ["func"]
input_pct = [0.0, 10.0]

[[timing.port]]
name = ["hit_*"]
input_pct = [0.0, 39.75]

[[timing.port]]
name = ["nbr_a_in*", "nbr_b_in*"]
input_pct = [0.0, 87.99]

[[timing.port]]
name = ["nbr_a_out*", "nbr_b_out*"]
output_pct = [0.0, 11.25]

[[timing.port]]
name = ["ft_in_*"]
input_pct = [0.0, 18.75]

[[timing.port]]
name = ["stub_out_*"]
output_pct = [0.0, 81.99]

[[timing.port]]
name = ["ft_out_*", "zero_tot_count*", "scan_out*"]
output_pct = [0.0, 60.0]

[[timing.port]]
name = ["ram_inner_*"]
output_pct = [0.0, 7.5]
load_ff = 15.0

[[timing.port]]
name = ["ram_outer_*"]
output_pct = [0.0, 15.0]

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops and chains are put in during layout; the RTL declares the scan ports with its outputs at 0"

# crossings
[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "in scan test the top's reset_sync bypass takes the reset pin straight to rst_n and the flip-flops; the tester holds it while it shifts"

# structure
[[allow]]
what = "constant_output"
names = ["nbr_a_out[48]", "nbr_a_out[49]", "nbr_a_out[50]", "nbr_a_out[51]", "nbr_a_out[52]", "nbr_a_out[53]", "nbr_a_out[54]", "nbr_a_out[55]", "nbr_a_out[56]", "nbr_a_out[57]", "nbr_a_out[58]", "nbr_a_out[59]", "nbr_a_out[60]", "nbr_a_out[61]", "nbr_a_out[62]", "nbr_a_out[63]",
         "nbr_b_out[48]", "nbr_b_out[49]", "nbr_b_out[50]", "nbr_b_out[51]", "nbr_b_out[52]", "nbr_b_out[53]", "nbr_b_out[54]", "nbr_b_out[55]", "nbr_b_out[56]", "nbr_b_out[57]", "nbr_b_out[58]", "nbr_b_out[59]", "nbr_b_out[60]", "nbr_b_out[61]", "nbr_b_out[62]", "nbr_b_out[63]"]
reason = "position 3 of each 64-bit boundary bus is always zero; three positions carry the three hits a cycle of the outer link"

[[allow]]
what = "unread_input"
names = ["nbr_a_in[48]", "nbr_a_in[49]", "nbr_a_in[50]", "nbr_a_in[51]", "nbr_a_in[52]", "nbr_a_in[53]", "nbr_a_in[54]", "nbr_a_in[55]", "nbr_a_in[56]", "nbr_a_in[57]", "nbr_a_in[58]", "nbr_a_in[59]", "nbr_a_in[60]", "nbr_a_in[61]", "nbr_a_in[62]", "nbr_a_in[63]",
         "nbr_b_in[48]", "nbr_b_in[49]", "nbr_b_in[50]", "nbr_b_in[51]", "nbr_b_in[52]", "nbr_b_in[53]", "nbr_b_in[54]", "nbr_b_in[55]", "nbr_b_in[56]", "nbr_b_in[57]", "nbr_b_in[58]", "nbr_b_in[59]", "nbr_b_in[60]", "nbr_b_in[61]", "nbr_b_in[62]", "nbr_b_in[63]",
         "test_mode"]
reason = "position 3 of a received boundary bus is always zero, and the region has no reset or clock logic that test mode bypasses (its reset comes already synchronised from the top)"
