# Channel partition, functional mode

# Clocks
create_clock -name clk -period 8.51 [get_ports clk]
create_clock -name ring_clk -period 25.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Scan and test mode held off in functional operation, timed in the shift mode
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Drivers and loads (load in the Liberty's unit, pF). The partition's
# timing view is written without driving cells: the top times its own
# drivers of these pins, and write_timing_model counts a port's driving cell
# into every arc of the view, which would time hold at the top optimistically.
if {![info exists ::timing_view]} {
  set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk ring_clk}]
  set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs -no_clocks]
}
set_load 0.020 [all_outputs]

# Design rules
set_max_fanout 8 [current_design]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Port budgets against the mean register clock arrival
# The top's strip registers launch every input by half the period and take
# every output at 40% of it.
source /opt/signoff/sdc.tcl
set clk_edge [at_mean_arrival clk]
set ring_edge [at_mean_arrival ring_clk]

# Ports on clk, scan chains 0 to 2 included
set clk_inputs [get_ports {rst_n chan_id* smp_data* smp_valid smp_epoch cfg_stage cfg_load res_data* res_valid
  car_rate* code_rate* rd_credit scan_en test_mode scan_in[0] scan_in[1] scan_in[2]}]
set clk_outputs [get_ports {rd_data* rd_valid rd_last scan_out[0] scan_out[1] scan_out[2]}]
set_input_delay {*}$clk_edge -max 4.255 $clk_inputs
set_input_delay {*}$clk_edge -min 0.0 $clk_inputs
set_output_delay {*}$clk_edge -max 5.106 $clk_outputs
set_output_delay {*}$clk_edge -min 0.0 $clk_outputs

# Ports on ring_clk, scan chain 3 included
set ring_inputs [get_ports {ring_rst_n ring_in_data* ring_in_frame scan_in[3]}]
set ring_outputs [get_ports {ring_out_data* ring_out_frame scan_out[3]}]
set_input_delay {*}$ring_edge -max 12.5 $ring_inputs
set_input_delay {*}$ring_edge -min 0.0 $ring_inputs
set_output_delay {*}$ring_edge -max 15.0 $ring_outputs
set_output_delay {*}$ring_edge -min 0.0 $ring_outputs

# Crossings between clk and ring_clk
# The clocks are unrelated and every crossing goes through a synchronizer or
# a held, qualified bus, so each path is bounded to one clk period without
# its clock latency, and has no hold check.
set_max_delay 8.51 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 8.51 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
