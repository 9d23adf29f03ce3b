# Timing report, one corner a session

# A session with one corner loaded keeps the fast corner's numbers clean of
# the slow one's, as sign-off reads them.
set report_source $::env(REPORT_SOURCE)
set stage_input $::env(BUILD_DIR)/$report_source.odb
regexp {^(\d+)_} $report_source -> stage_number
if {$stage_number >= 5} {
  set ::clock_tree_built 1
}
source flow/common.tcl
set corner [lindex $corners 0]
estimate_parasitics -placement
if {$stage_number >= 5} {
  read_constraints
}

# name of a pin's instance when it is a hardened partition, else empty
proc partition_of {pin} {
  set inst [$pin instance]
  if {$inst eq "NULL"} {
    return ""
  }
  set master [[ord::get_db] findMaster [get_property [$inst cell] name]]
  if {$master ne "NULL" && [$master isBlock] && ![string match RM_IHPSG13_* [$master getName]]} {
    return [get_full_name $inst]
  }
  return ""
}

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
    set totals [dict create own 0.0 partitions 0.0]
    set worst [dict create own 0.0 partitions 0.0]
    set counts [dict create own 0 partitions 0]
    set listed {}
    foreach path_end $ends {
      set slack [expr {[$path_end slack] * 1e9}]
      set end_pin [$path_end pin]
      set start_pin [[[$path_end path] start_path] pin]
      set kind [expr {[partition_of $end_pin] ne "" || [partition_of $start_pin] ne "" ? "partitions" : "own"}]
      dict set totals $kind [expr {[dict get $totals $kind] + $slack}]
      dict set worst $kind [expr {min([dict get $worst $kind], $slack)}]
      dict incr counts $kind
      lappend listed [list $slack [get_full_name $start_pin] [get_full_name $end_pin] $kind]
    }
    say [format "%-10s %-5s %-5s WNS %8.3f ns  TNS %10.3f ns  %5d failing endpoints" $view $corner $label \
      [sta::worst_slack -$side] [sta::total_negative_slack -$side] [llength $ends]]
    if {$level eq "olc_top"} {
      foreach kind {own partitions} {
        say [format "  %-31s WNS %8.3f ns  TNS %10.3f ns  %5d failing endpoints" \
          [expr {$kind eq "own" ? "top's own paths" : "paths to or from a partition"}] \
          [dict get $worst $kind] [dict get $totals $kind] [dict get $counts $kind]]
      }
    }
    foreach item [lrange [lsort -real -index 0 $listed] 0 9] {
      lassign $item slack start end kind
      say [format "  %8.3f  %s -> %s" $slack $start $end]
    }
  }
}
close $report
