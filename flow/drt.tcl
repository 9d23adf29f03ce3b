# Detailed route

set stage_input $::env(BUILD_DIR)/6_grt.odb
set ::clock_tree_built 1
source flow/common.tcl
if {![grt::have_routes]} {
  utl::error FLW 60 "$stage_input holds no global route"
}

# Route on the layers that the setup gave set_routing_layers.
proc route_details {} {
  global report_dir route_end_iteration
  detailed_route -output_drc $report_dir/7_route_drc.rpt -output_maze $report_dir/7_route_maze.log \
    -droute_end_iter $route_end_iteration -verbose 1
}
puts "detailed route"
route_details

# Repair what the wires broke, at most twice, because rerouted nets can break
# the antenna rules again.
for {set round 1} {$round <= 2} {incr round} {
  set violations [check_antennas]
  puts "antenna round $round: $violations nets over the ratio"
  if {$violations == 0} {
    break
  }
  repair_antennas $antenna_cell -iterations $antenna_iterations -ratio_margin $antenna_ratio_margin
  route_details
}
check_antennas -report_file $report_dir/7_route_antennas.rpt

# count the router's markers
set markers [drt::detailed_route_num_drvs]
set report [open $report_dir/7_route.txt w]
puts $report "router markers $markers"
puts $report "antenna nets   [check_antennas]"
puts $report "routed         [expr {[design_is_routed] ? "yes" : "no"}]"
close $report
puts "router markers: $markers"

write_db $build_dir/7_route.odb
