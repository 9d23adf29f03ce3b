# Flat timing session

set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set out_dir $::env(FLAT_OUT)
set partitions $::env(FLAT_PARTITIONS)
set path_count $::env(FLAT_PATHS)
set errors 0
file mkdir $out_dir

proc error_line {text} {
  puts "ERROR $text"
  incr ::errors
}

# Run a command with its messages captured, print them unless told not to,
# and return them.
proc captured {command {show 1}} {
  sta::redirect_string_begin
  set failed [catch {uplevel #0 $command} message]
  set text [sta::redirect_string_end]
  if {$show && $text ne ""} {
    puts [string trimright $text]
  }
  if {$failed} {
    error "$message\n$text"
  }
  return $text
}

proc finish {} {
  if {$::errors > 0} {
    puts "SESSION $::mode $::corner FAIL ($::errors errors)"
    exit 1
  }
  puts "SESSION $::mode $::corner DONE"
  exit 0
}

if {[catch {
  # read the corner's cells and memories
  foreach library $::env(FLAT_LIBERTY) {
    puts "reading $library"
    read_liberty $library
  }

  # link the top with the partition under each instance
  puts "reading $::env(FLAT_CHAN_NETLIST)"
  read_verilog $::env(FLAT_CHAN_NETLIST)
  puts "reading $::env(FLAT_TOP_NETLIST)"
  read_verilog $::env(FLAT_TOP_NETLIST)
  set link_log [captured {link_design olc_top}]
  foreach line [regexp -all -line -inline {^.*(?:not found|black box|unknown|undefined).*$} $link_log] {
    error_line "link: $line"
  }
  foreach instance $partitions {
    set cell [get_cells -quiet $instance]
    if {[llength $cell] != 1} {
      error_line "instance $instance is missing from the top"
      continue
    }
    set master [get_property $cell ref_name]
    set children [llength [get_cells -quiet $instance/*]]
    if {$master ne "olc_chan" || ![get_property $cell is_hierarchical] || $children == 0} {
      error_line "instance $instance ($master) is not linked to the partition netlist"
      continue
    }
    puts "linked $instance to $master, $children cells"
  }
  set leaves 0
  set unmapped 0
  foreach instance [sta::network_leaf_instances] {
    incr leaves
    if {[get_property $instance liberty_cell] eq ""} {
      incr unmapped
    }
  }
  if {$unmapped > 0} {
    error_line "$unmapped leaf instances have no Liberty cell"
  }
  puts "flat design: $leaves leaf instances"

  # read each level's parasitics
  if {$::env(FLAT_TOP_SPEF) ne ""} {
    puts "reading $::env(FLAT_TOP_SPEF)"
    set spef_log [captured [list read_spef $::env(FLAT_TOP_SPEF)]]
    foreach line [regexp -all -line -inline {^(?:Warning|Error).*$} $spef_log] {
      error_line "top SPEF: $line"
    }
  } else {
    puts "NOTE no top SPEF read: the top's nets are timed without wires"
  }
  foreach instance $partitions {
    puts "reading $::env(FLAT_CHAN_SPEF) under $instance"
    set spef_log [captured [list read_spef -path $instance $::env(FLAT_CHAN_SPEF)]]
    foreach line [regexp -all -line -inline {^(?:Warning|Error).*$} $spef_log] {
      error_line "partition SPEF under $instance: $line"
    }
  }

  # count drivers left without parasitics, by level
  set annotation [captured {report_parasitic_annotation -report_unannotated} 0]
  set missing [dict create partition,none 0 partition,part 0 top,none 0 top,part 0]
  set examples {}
  set listing ""
  foreach line [split $annotation "\n"] {
    if {[regexp {^Found \d+ unannotated} $line]} {
      set listing none
    } elseif {[regexp {^Found \d+ partially} $line]} {
      set listing part
    } elseif {$listing ne "" && [regexp {^ (\S+)$} $line -> driver]} {
      # skip outputs that drive nothing, such as the tree's dummy loads
      set pin [get_pins -quiet $driver]
      if {$pin ne ""} {
        set net [get_nets -quiet -of_objects $pin]
        if {$net in {"" NULL} || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0} {
          continue
        }
      }
      set parts [split $driver /]
      set level [expr {[llength $parts] > 2 && [lindex $parts 0] in $partitions ? "partition" : "top"}]
      dict incr missing $level,$listing
      if {[llength $examples] < 5 && ($level eq "partition" || $::env(FLAT_TOP_SPEF) ne "")} {
        lappend examples $driver
      }
    }
  }
  puts [format "parasitics: drivers without any, partitions %d, top %d; partly annotated, partitions %d, top %d" \
    [dict get $missing partition,none] [dict get $missing top,none] \
    [dict get $missing partition,part] [dict get $missing top,part]]
  if {[dict get $missing partition,none] > 0} {
    error_line "[dict get $missing partition,none] partition drivers have no parasitics, for example $examples"
  }
  if {$::env(FLAT_TOP_SPEF) ne "" && [dict get $missing top,none] + [dict get $missing top,part] + [dict get $missing partition,part] > 0} {
    error_line "nets without complete parasitics with the top's SPEF read, for example $examples"
  }

  # read the mode's constraints as the flow does once the tree is built
  set ::clock_tree_built 1
  puts "reading $::env(FLAT_SDC)"
  set sdc_log [captured [list read_sdc $::env(FLAT_SDC)]]
  foreach line [regexp -all -line -inline {^.*(?:not found|matches no|no valid).*$} $sdc_log] {
    error_line "constraints: $line"
  }
  set_propagated_clock [all_clocks]
  write_sdc $out_dir/${mode}_${corner}.sdc

  # slack, totals and failing endpoints
  set report [open $out_dir/${mode}_${corner}.rpt w]
  foreach {side label} {max setup min hold} {
    # An endpoint can end a path in more than one group, so count pins once.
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
    set line [format "RESULT %s %s %s %.3f %.3f %d %d" $mode $corner $label \
      [sta::worst_slack -$side] [sta::total_negative_slack -$side] [dict size $failing] [dict size $timed]]
    puts $line
    puts $report $line

    # worst endpoints here, their full paths in the report
    set table [captured [list report_checks -path_delay $side -group_path_count $path_count \
      -endpoint_path_count 1 -format end -digits 3]]
    puts $report $table
    sta::redirect_string_begin
    report_checks -path_delay $side -group_path_count 3 -endpoint_path_count 1 -format full_clock_expanded \
      -fields {slew cap fanout} -digits 3
    puts $report [sta::redirect_string_end]
  }
  close $report
} message]} {
  error_line "session stopped: $message"
}
finish
