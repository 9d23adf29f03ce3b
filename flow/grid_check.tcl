# Supply grid check, run by the grid and placement stages
#
# Each supply net must pass OpenROAD's check_power_grid, and a trace of its
# shapes and vias (scripts/grid_trace.py) must find it in one piece, with
# every macro supply pin, and with cells placed every cell supply pin, on
# it. Pins of one net are not joined outside the die. Run route-3 first
# gated on a weaker trace, which counted every shape that reached any supply
# pin as joined; check_power_grid and sign-off's LVS then found the top's
# VSS in two pieces, the partitions' side and the strip, which met only at
# the package. The stage stops if either check fails.
proc check_supply_grid {label with_cells} {
  global build_dir report_dir
  set psm_misses {}
  foreach net {VDD VSS} {
    file delete -force $report_dir/${label}_$net.rpt
    set options [list -net $net -error_file $report_dir/${label}_$net.rpt]
    if {!$with_cells} {
      lappend options -floorplanning
    }
    if {[catch {check_power_grid {*}$options} message]} {
      lappend psm_misses $net
      puts "check_power_grid on $net: $message (see $report_dir/${label}_$net.rpt)"
    }
  }
  set candidate $build_dir/${label}_trace.odb
  write_db $candidate
  set command [list [info nameofexecutable] -python -no_splash scripts/grid_trace.py]
  if {$with_cells} {
    lappend command --cells
  }
  set status [catch {exec {*}$command $candidate $report_dir/${label}_trace.rpt VDD VSS 2>@1} trace_log]
  puts $trace_log
  file delete -force $candidate
  set report [open $report_dir/${label}_check.txt w]
  puts $report "check_power_grid misses: [expr {[llength $psm_misses] ? $psm_misses : {none}}]"
  puts $report "grid trace: [expr {$status ? {FAIL} : {PASS}}] (see ${label}_trace.rpt)"
  close $report
  if {$status || [llength $psm_misses] > 0} {
    utl::error FLW 73 "supply grid check failed: check_power_grid on {$psm_misses}, trace [expr {$status ? {FAIL} : {PASS}}]"
  }
}
