# Small design, budgets against a partition register

# Clocks
create_clock -name clk -period 8.51 [get_ports clk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Output load
set_load 0.020 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Port budgets
set_input_delay -clock clk -reference_pin [get_pins u_chan1/r0/CLK] 1.0 [get_ports din]
set_output_delay -clock clk -reference_pin [get_pins u_chan1/r0/CLK] 1.0 [get_ports dout]
