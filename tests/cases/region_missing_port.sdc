# Region constraints with one line whose port does not exist
source constraints/region_func.sdc

set_output_delay -clock clk_core -max 1.0 [get_ports stub_out_spare]
