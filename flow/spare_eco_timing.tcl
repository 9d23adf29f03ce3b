# Timing of a metal-only change, slow and fast

set stage_input $::env(TIMING_SOURCE)
set label $::env(TIMING_LABEL)
set ::clock_tree_built 1
set ::parasitics_first 1
source flow/common.tcl
set block [ord::get_db_block]

# Extract, then time from the written SPEF with each corner's scaling, as
# the ECO and the route reports do.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
set spef_base [expr {$label eq "eco" ? "$build_dir/9_final" : "$build_dir/${label}_parasitics/9_final"}]
file mkdir [file dirname $spef_base]
write_corner_spefs $spef_base
foreach corner $corners {
  read_spef -corner $corner ${spef_base}_$corner.spef
}
constraints_after_parasitics

set report [open $report_dir/timing_$label.txt w]
proc say {text} {
  global report
  puts $text
  puts $report $text
}
say "timing of $stage_input"

# WNS and TNS in the functional view, then with scan_en and test_mode free
set worst [dict create]
foreach view {functional flow} {
  if {$view eq "functional"} {
    set_case_analysis 0 [get_ports {scan_en test_mode}]
  } else {
    unset_case_analysis [get_ports {scan_en test_mode}]
  }
  foreach corner $corners {
    foreach {side label_side} {max setup min hold} {
      set wns [sta::worst_slack -corner $corner -$side]
      dict set worst "$view $corner $label_side" $wns
      say [format "%-10s %-5s %-5s WNS %8.3f ns  TNS %10.3f ns" $view $corner $label_side \
        $wns [sta::total_negative_slack -corner $corner -$side]]
    }
  }
}

# Slack through the driver of each net that the change list names, in the
# functional view.
set_case_analysis 0 [get_ports {scan_en test_mode}]
set names {}
set list_file [open $::env(ECO_CHANGES)]
foreach line [split [read $list_file] "\n"] {
  set words [regexp -all -inline {\S+} [regsub {#.*$} $line ""]]
  switch [lindex $words 0] {
    net {
      lappend names [lindex $words 1]
    }
    connect -
    move {
      lappend names [lindex $words 3]
    }
  }
}
close $list_file
foreach name [lsort -unique $names] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    say "net $name: not in this database"
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    say "net $name: no driving cell"
    continue
  }
  set pin_name "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
  set pin [get_pins -quiet [string map {\\ {}} $pin_name]]
  if {$pin eq ""} {
    set pin [get_pins -quiet $pin_name]
  }
  if {$pin eq ""} {
    utl::error FLW 130 "the timer does not find $pin_name"
  }
  set fields {}
  foreach corner $corners {
    foreach {side label_side} {max setup min hold} {
      set paths [find_timing_paths -through $pin -path_delay $side -corner $corner]
      set slack [expr {[llength $paths] ? [format %.3f [get_property [lindex $paths 0] slack]] : "none"}]
      lappend fields "$corner $label_side $slack"
    }
  }
  say "net $name from $pin_name: [join $fields {, }]"
}
close $report

# Stop where the change made a slack negative, or a negative one worse.
if {$label eq "eco"} {
  set start_file [open $report_dir/timing_start.txt]
  set failed 0
  set compared 0
  foreach line [split [read $start_file] "\n"] {
    if {![regexp {^(\S+)\s+(\S+)\s+(\S+)\s+WNS\s+(\S+) ns} $line -> view corner side start_wns]} {
      continue
    }
    set wns [dict get $worst "$view $corner $side"]
    incr compared
    if {$wns < 0 && $wns < $start_wns - 0.0005} {
      puts [format "%s %s %s: WNS %.3f ns against %.3f ns at the start" $view $corner $side $wns $start_wns]
      incr failed
    }
  }
  close $start_file
  if {$compared != [dict size $worst]} {
    utl::error FLW 132 "timing_start.txt gives $compared of [dict size $worst] worst slacks"
  }
  if {$failed > 0} {
    utl::error FLW 131 "the change made $failed worst slacks negative or worse"
  }
}
