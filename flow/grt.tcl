# Global route

set stage_input $::env(BUILD_DIR)/5_cts.odb
set ::clock_tree_built 1
source flow/common.tcl

# set layer capacities
foreach {layer adjustment} $routing_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# route and keep the overflow table
puts "global route"
set route_log ""
tee -variable route_log [list global_route -congestion_iterations $congestion_iterations \
  -congestion_report_file $report_dir/6_grt_congestion.rpt -verbose]
set overflow_file [open $report_dir/6_grt_overflow.rpt w]
puts $overflow_file $route_log
close $overflow_file
estimate_parasitics -global_routing

# Repair against the routed wires with scan_en and test_mode free, as at the
# clock tree, so that shift paths keep their hold repair.
puts "repair design and timing on global route parasitics"
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/6_grt_congestion_repair.rpt
estimate_parasitics -global_routing

# repair antennas with diodes
puts "repair antennas"
repair_antennas $antenna_cell -iterations $antenna_iterations -ratio_margin $antenna_ratio_margin
check_placement -verbose
check_antennas -report_file $report_dir/6_grt_antennas.rpt
estimate_parasitics -global_routing

# report timing at both corners
set report [open $report_dir/6_grt.txt w]
foreach view {functional flow} {
  if {$view eq "functional"} {
    set_case_analysis 0 [get_ports {scan_en test_mode}]
  } else {
    unset_case_analysis [get_ports {scan_en test_mode}]
  }
  foreach corner $corners {
    foreach {side label} {max setup min hold} {
      set line [format "%-10s %-5s %-5s WNS %8.3f ns  TNS %9.3f ns" $view $corner $label \
        [sta::worst_slack -corner $corner -$side] [sta::total_negative_slack -corner $corner -$side]]
      puts $line
      puts $report $line
    }
  }
}
close $report
report_design_area

write_db $build_dir/6_grt.odb
