# Weymouth-SF top level
include = ["signoff/weymouth.limits.toml", "signoff/weymouth_feed.toml"]
design = "design.json"

[files]
synth = "build/synth/weymouth/synth.v"
def = "build/weymouth/final.def"
gds = "build/weymouth/final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/weymouth_func.sdc"]
vars = { SCAN_CONTROLS = "held" }

[[mode]]
name = "shift"
sdc = ["constraints/weymouth_shift.sdc"]

# macros
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "region"
lef = "build/region/region.lef"
gds = "build/region/final.gds"
lib = { slow = "build/region/region_slow.lib", typical = "build/region/region_typical.lib", fast = "build/region/region_fast.lib" }

[[timing.macro_pin]]
name = ["u_ram_*/addr0*", "u_ram_*/addr1*", "u_ram_*/wmask0*"]
reason = "the SRAM's Liberty limits these pins to 0.04 ns, which no cell meets; the SDC holds them to 0.5 ns, its limit on the other inputs"

# port budgets beyond the locked ones
# Scan ports take 40% of the period and test_mode a nominal tenth. In shift mode every port
# keeps its functional share of its clock's period.
[[timing.port]]
name = ["scan_en"]
modes = ["func"]
input_pct = [0.0, 40.0]

[[timing.port]]
name = ["test_mode"]
modes = ["func"]
input_pct = [0.0, 10.0]

[[timing.port]]
name = ["scan_in*"]
input_pct = [0.0, 40.0]

[[timing.port]]
name = ["scan_out*"]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["hit_*"]
modes = ["shift"]
input_pct = [0.0, 39.75]

[[timing.port]]
name = ["fcmd_*"]
modes = ["shift"]
input_pct = [0.0, 54.75]

[[timing.port]]
name = ["stub_*"]
modes = ["shift"]
output_pct = [0.0, 45.0]

[[timing.port]]
name = ["l1_*"]
modes = ["shift"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]

[[timing.port]]
name = ["reg_*"]
modes = ["shift"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops and chains are put in during layout; the RTL declares the scan ports with its outputs at 0"

# crossings
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_reg_n"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released through a reset_sync in each clock domain"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_reg_n"]
modes = ["shift"]
reason = "in scan test the reset_sync bypass takes both reset pins straight to the flip-flops; the tester holds them while it shifts"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.request", "u_reg_file.core_ack"]
modes = ["func"]
reason = "level request and acknowledge of the register-port handshake, each through a two-stage sync_cell"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.request_write", "u_reg_port.request_addr", "u_reg_port.request_wdata", "u_reg_file.core_rdata"]
modes = ["func"]
reason = "held across the clocks and the resets: the request's flag, address and data load only as a request starts and the read data only in the core's access cycle, none of them is on a reset, and each side's handshake state is cleared only by its own reset and, through a sync_cell of the other side's link reset, in its own clock; so the core reads the request only behind its synchronised request, the port takes the read data only behind the synchronised acknowledge, and no reset changes either while the other side samples it (make check-reset-crossings)"

[[allow]]
what = "unread_input"
names = ["fcmd_code[3]", "reg_wdata[9]", "reg_wdata[10]", "reg_wdata[11]", "reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]"]
reason = "fcmd_code bit 3 is a reserved flag that the block ignores, and no register field is wider than nine bits (L1_LATENCY [8:0]), so reg_wdata[15:9] are written nowhere"
