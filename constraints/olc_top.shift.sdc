# Top level, scan shift mode

# Clocks
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Scan shift enabled and memories held idle while the chains shift
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Drivers and loads (load in the Liberty's unit, pF). The block's timing
# view is written without driving cells: the chip times its own drivers of
# these ports, and write_timing_model counts a port's driving cell into
# every arc of the view.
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
source /opt/signoff/sdc.tcl
set clk_edge [at_mean_arrival clk]
set ring_edge [at_mean_arrival ring_clk]

# Scan chains 3, 7, 11, 15 and 19 run on ring_clk, the others on clk
set clk_scan_in {}
set clk_scan_out {}
set ring_scan_in {}
set ring_scan_out {}
for {set chain 0} {$chain < 20} {incr chain} {
  if {$chain % 4 == 3} {
    lappend ring_scan_in "scan_in\[$chain\]"
    lappend ring_scan_out "scan_out\[$chain\]"
  } else {
    lappend clk_scan_in "scan_in\[$chain\]"
    lappend clk_scan_out "scan_out\[$chain\]"
  }
}

# Tester timing, 10 ns on every port
set clk_inputs [concat [get_ports {smp_data* smp_valid smp_epoch res*_data* res*_valid rdo_ready}] [get_ports $clk_scan_in]]
set clk_outputs [concat [get_ports {rdo_data* rdo_valid}] [get_ports $clk_scan_out]]
set ring_inputs [concat [get_ports {ring_in_data* ring_in_frame}] [get_ports $ring_scan_in]]
set ring_outputs [concat [get_ports {ring_out_data* ring_out_frame}] [get_ports $ring_scan_out]]
set_input_delay {*}$clk_edge -max 10.0 $clk_inputs
set_input_delay {*}$clk_edge -min 0.0 $clk_inputs
set_output_delay {*}$clk_edge -max 10.0 $clk_outputs
set_output_delay {*}$clk_edge -min 0.0 $clk_outputs
set_input_delay {*}$ring_edge -max 10.0 $ring_inputs
set_input_delay {*}$ring_edge -min 0.0 $ring_inputs
set_output_delay {*}$ring_edge -max 10.0 $ring_outputs
set_output_delay {*}$ring_edge -min 0.0 $ring_outputs
set_input_delay {*}$clk_edge -max 10.0 [get_ports {scan_en test_mode}]
set_input_delay {*}$clk_edge -min 0.0 [get_ports {scan_en test_mode}]

# Asynchronous resets
# Each reset feeds only the first flop of its own synchronizer, so the input
# is bounded to one clk period and its hold check is dropped.
set_input_delay {*}$clk_edge 0.0 [get_ports rst_n]
set_input_delay {*}$ring_edge 0.0 [get_ports ring_rst_n]
set_max_delay 8.51 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# Crossings between clk and ring_clk
# The clocks are unrelated and every crossing goes through a synchronizer or
# a held, qualified bus, so each path is bounded to one clk period without
# its clock latency, and has no hold check.
set_max_delay 8.51 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 8.51 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
