# Worst setup path through four candidate drivers on the top (run spare-eco-3)

set stage_input $::env(ECO_START)
set ::clock_tree_built 1
set ::parasitics_first 1
source flow/common.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# time the start with its own extracted wires, functional view
foreach corner $corners {
  read_spef -corner $corner $::env(SPEF_BASE)_$corner.spef
}
constraints_after_parasitics
set_case_analysis 0 [get_ports {scan_en test_mode}]

# centre of each spare group
foreach pin {_11502_/Y _19191_/Y place15738/X _12271_/X} {
  puts "=== $pin"
  report_checks -through [get_pins $pin] -path_delay max -format end -group_path_count 1
  report_checks -through [get_pins $pin] -path_delay min -format end -group_path_count 1
  report_checks -through [get_pins $pin] -path_delay max -fields {} -digits 3 
}
