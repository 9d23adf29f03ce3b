# Flow timing of a final database

# set up as the routed stages do, one corner a session
set stage_input $::env(CORRELATION_ODB)
set ::clock_tree_built 1
set ::parasitics_first 1
source flow/common.tcl
set corner [lindex $corners 0]

# read the corner's parasitics, then the constraints
read_spef $::env(CORRELATION_SPEF)
constraints_after_parasitics

# hold scan_en and test_mode at 0, as the functional mode does
set_case_analysis 0 [get_ports {scan_en test_mode}]

# write every endpoint's worst slack
set list [open $::env(CORRELATION_LIST) w]
puts $list "design\t[[ord::get_db_block] getName]"
foreach {side check} {max setup min hold} {
  set ends [find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1]
  foreach end $ends {
    puts $list [format "slack\t%s\t%.6f\t%s" $side [expr {[$end slack] * 1e9}] [get_full_name [$end pin]]]
  }
  puts "correlation: $level $corner $check, [llength $ends] paths written"
  unset ends
}
puts $list "end"
close $list
