# Channel partition port budgets, set by the top's strip registers.
# Inputs arrive by half the period of their clock and outputs leave by 40% of it,
# in both modes; against the mean clock arrival at the partition's registers.
# The channel number is tied in the top and keeps its functional budget in
# scan shift, since it also reaches the ring node across the crossing bound.

[[timing.port]]
name = ["chan_id"]
modes = ["func", "shift"]
input_ns = [0.0, 4.255]

[[timing.port]]
name = ["smp_*", "res_*", "car_rate", "code_rate", "cfg_*", "rd_credit", "rst_n",
        "ring_rst_n", "ring_in_*", "scan_in", "scan_en", "test_mode"]
modes = ["func", "shift"]
input_pct = [0.0, 50.0]

[[timing.port]]
name = ["rd_data", "rd_valid", "rd_last", "ring_out_*", "scan_out"]
modes = ["func", "shift"]
output_pct = [0.0, 60.0]

[[timing.port]]
name = ["clk", "ring_clk"]
modes = ["func", "shift"]
driver = "sg13g2_buf_8"

[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
driver = "sg13g2_buf_2"
load_ff = 20.0
