# Supply grid check, run by the grid and placement stages
#
# At the top's frozen outline OpenROAD's check_power_grid reported the
# strip's VSS rails and the history memories' VSS! pins unconnected
# (PSM-0069), where a trace of the same shapes and vias joins every one of
# them to the supply pins, and the same check passed on the trial outline.
# So each stage runs both and logs both, and stops on the trace
# (scripts/grid_trace.py, seen to fail on a grid without its TopMetal1 to
# TopMetal2 vias). With cells placed, the trace follows every cell's supply
# pins too.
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
  if {$status} {
    utl::error FLW 73 "supply grid trace failed, see $report_dir/${label}_trace.rpt"
  }
}
