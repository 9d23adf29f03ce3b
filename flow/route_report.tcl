# Timing report of a routed stage, one corner a session

set report_source $::env(REPORT_SOURCE)
set stage_input $::env(BUILD_DIR)/$report_source.odb
set ::clock_tree_built 1
set ::parasitics_first 1
source flow/common.tcl
set corner [lindex $corners 0]

# take parasitics from the global route, or extract them from the wires
if {$report_source eq "6_grt"} {
  foreach {layer adjustment} $routing_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -start_incremental
  global_route -end_incremental
  estimate_parasitics -global_routing
} else {
  # Extract, then time from the written SPEF with the corner's scaling, as
  # the ECO does. Timed straight from the extraction, the chan's routed
  # memory clock net macro_clock_0 read 0.00 pF against 0.15 pF in its SPEF,
  # and the memory inputs' hold 0.2 ns apart (run route-3).
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
  file mkdir $build_dir/report_parasitics
  write_corner_spefs $build_dir/report_parasitics/${report_source}_$corner
  read_spef $build_dir/report_parasitics/${report_source}_${corner}_$corner.spef
}
constraints_after_parasitics

set report [open $report_dir/${report_source}_$corner.rpt w]
proc say {text} {
  global report
  puts $text
  puts $report $text
}

# Report with scan_en and test_mode held at 0, as in the functional mode,
# then with them free, as the flow repairs.
foreach view {functional flow} {
  if {$view eq "functional"} {
    set_case_analysis 0 [get_ports {scan_en test_mode}]
  } else {
    unset_case_analysis [get_ports {scan_en test_mode}]
  }
  foreach {side label} {max setup min hold} {
    set ends [find_timing_paths -path_delay $side -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
    say [format "%-10s %-5s %-5s WNS %8.3f ns  TNS %10.3f ns  %5d failing endpoints" $view $corner $label \
      [sta::worst_slack -$side] [sta::total_negative_slack -$side] [llength $ends]]
    unset ends
    set paths ""
    tee -variable paths [list report_checks -path_delay $side -group_path_count 10 -endpoint_path_count 1 \
      -format end -slack_max 0]
    say [string trimright $paths]
  }
}
close $report
