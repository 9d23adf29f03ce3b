# Katahdin-OLC reflected-channel partition (olc_chan, placed four times): the specification's limits.
# Clocks: clk (117.5 MHz functional), ring_clk (40 MHz, asynchronous to clk).
# Modes: func (functional) and shift (scan shift, both clocks at 25 MHz).
# The partition's port budgets follow the top's floorplan and are kept in its own configuration.
kind = "block"
kit = "ihp-sg13g2"
cells = 34000                      # ceiling: twice the partition's estimate of 17,000 cells

[limits]
ir_drop_pct = 1.5                  # the 3% static drop per rail is shared: 1.5% partition, 1.5% top

[routing]
top_layer = "Metal5"               # partitions route Metal1 to Metal5
top_supply_layer = "TopMetal1"     # their grid is on Metal5 and TopMetal1

[timing]
max_delay_ns = 8.51                # bound on every crossing and asynchronous input: one clk period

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

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0                   # scan shift at 25 MHz on every clock
uncertainty_ns = [0.05, 0.25]

# ---- outline frozen at RTL freeze: partition 998.88 x 1,493.10 um (52% utilization)
[[goal]]
figure = "die_area_um2"
max = 1491500.0
