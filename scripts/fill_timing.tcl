# Level timing from a fill extraction

set level $::env(FILL_LEVEL)
set mode $::env(FILL_MODE)
set corner $::env(FILL_CORNER)
set spef $::env(FILL_SPEF)
set report_path $::env(FILL_REPORT)
set path_count $::env(FILL_PATHS)
set errors 0

proc error_line {text} {
  puts "ERROR $text"
  incr ::errors
}

# Run a command and return its messages.
proc captured {command} {
  sta::redirect_string_begin
  set failed [catch {uplevel #0 $command} message]
  set text [sta::redirect_string_end]
  if {$failed} {
    error "$message\n$text"
  }
  return $text
}

proc read_parasitics {} {
  set log [captured [list read_spef $::spef]]
  foreach line [regexp -all -line -inline {^(?:\[?WARNING|\[?ERROR|Warning|Error).*$} $log] {
    error_line "SPEF: $line"
  }
}

if {[catch {
  # cells, memories and the partition's views
  foreach library $::env(FILL_LIBERTY) {
    puts "reading $library"
    read_liberty $library
  }
  puts "reading $::env(FILL_ODB)"
  read_db $::env(FILL_ODB)
  if {[current_design] ne $level} {
    error "the database holds [current_design], not $level"
  }
  set unmapped 0
  foreach instance [get_cells *] {
    if {[get_property $instance liberty_cell] eq ""} {
      incr unmapped
    }
  }
  if {$unmapped > 0} {
    error_line "$unmapped instances have no Liberty cell"
  }

  # parasitics before the constraints, so that the mean arrival sees the wires
  puts "reading $spef"
  read_parasitics

  # count loaded drivers left without parasitics
  set annotation [captured {report_parasitic_annotation -report_unannotated}]
  set missing 0
  set examples {}
  foreach line [split $annotation "\n"] {
    if {![regexp {^ (\S+)$} $line -> driver]} {
      continue
    }
    set pin [get_pins -quiet $driver]
    if {$pin eq ""} {
      set pin [get_ports -quiet $driver]
    }
    if {$pin ne ""} {
      set net [get_nets -quiet -of_objects $pin]
      if {$net in {"" NULL} || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0} {
        continue
      }
    }
    incr missing
    if {[llength $examples] < 5} {
      lappend examples $driver
    }
  }
  puts "parasitics: $missing loaded drivers without complete parasitics"
  if {$missing > 0} {
    error_line "$missing loaded drivers without complete parasitics, for example $examples"
  }

  # constraints as sign-off reads them, then the wires once more
  set ::clock_tree_built 1
  puts "reading $::env(FILL_SDC)"
  set sdc_log [captured [list source $::env(FILL_SDC)]]
  foreach line [regexp -all -line -inline {^.*(?:not found|matches no|no valid).*$} $sdc_log] {
    error_line "constraints: $line"
  }
  foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
      set_propagated_clock $clock
    }
  }
  sta::set_analysis_type_cmd on_chip_variation
  sta::set_recovery_removal_checks_enabled 1
  sta::set_gated_clk_checks_enabled 1
  write_sdc $::env(FILL_SDC_OUT)
  read_parasitics

  # slack, totals and the worst endpoints with their paths
  set report [open $report_path w]
  foreach {side label} {max setup min hold} {
    set ends [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1]
    set timed [dict create]
    set failing [dict create]
    foreach path_end $ends {
      set pin [get_full_name [$path_end pin]]
      dict set timed $pin 1
      if {[$path_end slack] < 0} {
        dict set failing $pin 1
      }
    }
    unset ends
    if {[dict size $timed] == 0} {
      error_line "no $label path is timed"
      continue
    }
    set line [format "RESULT %s %s %s %s %.3f %.3f %d %d" $level $mode $corner $label \
      [sta::worst_slack -$side] [sta::total_negative_slack -$side] [dict size $failing] [dict size $timed]]
    puts $line
    puts $report $line
    puts $report [captured [list report_checks -path_delay $side -group_path_count $path_count \
      -endpoint_path_count 1 -sort_by_slack -format end -digits 3]]
    puts $report [captured [list report_checks -path_delay $side -group_path_count 1 -endpoint_path_count 1 -sort_by_slack \
      -format full_clock_expanded -fields {input_pin slew cap fanout} -digits 3]]
  }
  close $report
} message]} {
  error_line "session stopped: $message"
}
if {$errors > 0} {
  puts "SESSION $level $mode $corner FAIL ($errors errors)"
  exit 1
}
puts "SESSION $level $mode $corner DONE"
