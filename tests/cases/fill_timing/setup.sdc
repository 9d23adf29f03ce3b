# Small block for the fill timing self-test, its period too short for setup

create_clock -name clk -period 1.2 [get_ports clk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports clk]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [get_ports {d scan_en test_mode}]
set_load 0.020 [get_ports q]

set_timing_derate -early 0.95
set_timing_derate -late 1.05

set_input_delay -clock clk -max 4.0 [get_ports {d scan_en test_mode}]
set_input_delay -clock clk -min 0.2 [get_ports {d scan_en test_mode}]
set_output_delay -clock clk -max 3.4 [get_ports q]
set_output_delay -clock clk -min 0.0 [get_ports q]
