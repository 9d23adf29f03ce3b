# Katahdin-OLC top level (olc_top): the specification's limits.
# Clocks: clk (117.5 MHz functional), ring_clk (40 MHz, asynchronous to clk).
# Modes: func (functional) and shift (scan shift, both clocks at 25 MHz).
kind = "block"
kit = "ihp-sg13g2"
cells = 22000                      # ceiling: twice the top's own estimate of 11,000 cells

[limits]
ir_drop_pct = 1.5                  # the 3% static drop per rail is shared: 1.5% top, 1.5% partition

[routing]
top_layer = "TopMetal1"            # the top routes signals up to TopMetal1
top_supply_layer = "TopMetal2"     # TopMetal2 carries the chip's power

[timing]
max_delay_ns = 8.51                # bound on every crossing and asynchronous input: one clk period

# ---- clocks, functional mode
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 8.51                   # 117.5 MHz at slow_1p08V_125C with OCV
uncertainty_ns = [0.05, 0.25]      # [hold, setup]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 25.0                   # 40 MHz register ring, asynchronous to clk
uncertainty_ns = [0.05, 0.25]

# ---- clocks, scan shift mode
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0                   # scan shift at 25 MHz on every clock
uncertainty_ns = [0.05, 0.25]

# ---- port budgets, functional mode (against the mean clock arrival at the registers)
[[timing.port]]
name = ["smp_*"]
modes = ["func"]
input_ns = [0.0, 3.4]              # front-end samples, valid and epoch strobe

[[timing.port]]
name = ["res*"]
modes = ["func"]
input_ns = [0.0, 5.5]              # residual lanes: 65% of the period, driven unregistered by tracking

[[timing.port]]
name = ["rdo_data", "rdo_valid"]
modes = ["func"]
output_ns = [0.0, 4.3]             # readout to DMA

[[timing.port]]
name = ["rdo_ready"]
modes = ["func"]
input_ns = [0.0, 4.3]

[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.0, 10.0]             # register ring, on ring_clk
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func"]
input_pct = [0.0, 30.0]            # test ports, where a functional path reaches them
output_pct = [0.0, 30.0]

# ---- port budgets, scan shift mode
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]             # tester timing: 25% of the 40 ns shift period
output_ns = [0.0, 10.0]

# ---- drivers and loads, every mode
[[timing.port]]
name = ["clk", "ring_clk"]
modes = ["func", "shift"]
driver = "sg13g2_buf_8"

[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
driver = "sg13g2_buf_2"
load_ff = 20.0

# ---- throughput: one sample per clk cycle at the target period
[[goal]]
figure = "bench_sample_rate_msps"
min = 117.5

# ---- outline frozen at RTL freeze: die 4,075.52 x 2,037.76 um (2:1)
[[goal]]
figure = "die_area_um2"
max = 8305000.0
