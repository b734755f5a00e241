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
input_pct = [0.0, 89.49]

[[timing.port]]
name = ["nbr_a_out*", "nbr_b_out*"]
output_pct = [0.0, 9.75]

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
