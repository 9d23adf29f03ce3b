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

# Name the partition instance that a pin or instance lies in, or nothing at the top level.
proc partition_of {name} {
  foreach instance $::partitions {
    if {[string match $instance/* $name]} {
      return $instance
    }
  }
  return ""
}

# Keep the top's own registers in the helper's register list, without the
# memories. The helper ranks every register that it sees, which in the flat
# design includes the partitions', while the top's sign-off sees the
# partitions and memories as macros.
proc top_level_latencies {{skip {}}} {
  set found {}
  dict for {clock pins} [::clock_arrival::every_latency [concat $skip $::memories]] {
    dict for {pin corners} $pins {
      if {[partition_of [sta::get_full_name $pin]] eq ""} {
        dict set found $clock $pin $corners
      }
    }
  }
  return $found
}

# Put the filter in place again whenever a source defines the helper afresh.
proc restrict_to_top {args} {
  if {[info procs ::clock_arrival::latencies] eq ""} {
    return
  }
  catch {rename ::clock_arrival::every_latency ""}
  rename ::clock_arrival::latencies ::clock_arrival::every_latency
  interp alias {} ::clock_arrival::latencies {} ::top_level_latencies
}

# Return a clock's rising arrival at a register, midway between early and late, in ns.
proc rising_arrival {pin clock} {
  set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $rising $clock]} {
    return ""
  }
  return [sta::time_sta_ui [lindex [dict values [dict get $rising $clock]] 0]]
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

  # load the mean-arrival helper with the top-level filter
  set memories $::env(FLAT_MEMORIES)
  puts "reading $::env(FLAT_ARRIVAL_HELPER)"
  source $::env(FLAT_ARRIVAL_HELPER)
  restrict_to_top
  if {[interp alias {} ::clock_arrival::latencies] eq "" || [info procs ::clock_arrival::at_vertex] eq ""} {
    error "$::env(FLAT_ARRIVAL_HELPER) has no ::clock_arrival::latencies or ::clock_arrival::at_vertex to restrict"
  }

  # read the mode's constraints as the flow does once the tree is built
  set ::clock_tree_built 1
  puts "reading $::env(FLAT_SDC)"

  # The SDC sources the helper again, which drops the filter, so the filter
  # is put back after every source that the SDC runs.
  trace add execution source leave restrict_to_top
  set sdc_log [captured [list read_sdc $::env(FLAT_SDC)]]
  trace remove execution source leave restrict_to_top
  foreach line [regexp -all -line -inline {^.*(?:not found|matches no|no valid).*$} $sdc_log] {
    error_line "constraints: $line"
  }
  set_propagated_clock [all_clocks]
  write_sdc $out_dir/${mode}_${corner}.sdc

  # group the port budgets by clock and reference pin
  set budgets [dict create]
  set handle [open $out_dir/${mode}_${corner}.sdc]
  set written [read $handle]
  close $handle
  set object {\[get_%s (?:\{([^\}]*)\}|([^\s\]]+))\]}
  foreach line [split $written "\n"] {
    if {![regexp {^set_(?:input|output)_delay } $line]} {
      continue
    }
    if {![regexp "[format $object ports]\$" $line -> braced bare]} {
      error_line "unparsed port budget: $line"
      continue
    }
    set port "$braced$bare"
    set clock ""
    if {[regexp -- "-clock [format $object clocks]" $line -> braced bare]} {
      set clock "$braced$bare"
    }
    set reference ""
    if {[regexp -- "-reference_pin [format $object pins]" $line -> braced bare]} {
      set reference "$braced$bare"
    }
    dict lappend budgets [list $clock $reference] $port
  }
  if {[dict size $budgets] == 0} {
    error_line "no port budget in the constraints, so their reference can't be judged"
  }

  # mean arrival at the top's own registers, and at every register
  set every [::clock_arrival::every_latency $memories]
  set references {}
  dict for {key ports} $budgets {
    lassign $key clock reference
    set ports [lsort -unique $ports]
    set example "[llength $ports] ports, for example [lindex $ports 0]"
    if {$clock eq ""} {
      error_line "budgets on no clock: $example"
      continue
    }
    if {![dict exists $every $clock]} {
      error_line "$clock reaches no register, so its budgets have no mean to count from: $example"
      continue
    }
    set top_sum 0.0
    set top_count 0
    set every_sum 0.0
    dict for {pin corners} [dict get $every $clock] {
      set time [sta::time_sta_ui [lindex [dict values $corners] 0]]
      set every_sum [expr {$every_sum + $time}]
      if {[partition_of [sta::get_full_name $pin]] eq ""} {
        set top_sum [expr {$top_sum + $time}]
        incr top_count
      }
    }
    set every_mean [expr {$every_sum / [dict size [dict get $every $clock]]}]
    if {$top_count == 0} {
      error_line "$clock reaches no top-level register, so its budgets have no mean to count from: $example"
      continue
    }
    set top_mean [expr {$top_sum / $top_count}]

    # nearest top-level register to that mean
    set nearest ""
    set nearest_offset ""
    dict for {pin corners} [dict get $every $clock] {
      set name [sta::get_full_name $pin]
      if {[partition_of $name] ne ""} {
        continue
      }
      set time [rising_arrival $pin $clock]
      if {$time eq ""} {
        continue
      }
      set offset [expr {abs($time - $top_mean)}]
      if {$nearest eq "" || $offset < $nearest_offset} {
        set nearest $name
        set nearest_offset $offset
      }
    }
    if {$nearest eq ""} {
      error_line "$clock reaches no top-level register upright, so its budgets have no reference: $example"
      continue
    }

    # judge the reference that the constraints use
    set arrival ""
    set pin {}
    if {$reference ne ""} {
      set pin [get_pins -quiet $reference]
    }
    if {[llength $pin] == 1} {
      set arrival [rising_arrival $pin $clock]
    }
    set partition [partition_of $reference]
    if {$reference eq ""} {
      error_line "$clock budgets count from the ideal clock edge, not from the top's mean arrival: $example"
    } elseif {[llength $pin] != 1} {
      error_line "$clock reference pin $reference is not found: $example"
    } elseif {$arrival eq "" || ![dict exists $every $clock $pin]} {
      error_line "$clock reference pin $reference is no register clock pin that $clock reaches upright: $example"
    } elseif {$partition ne ""} {
      error_line [format "%s budgets count from %s, a register of partition %s, at %.3f ns, %.3f ns from the top's mean %.3f ns: %s" \
        $clock $reference $partition $arrival [expr {$arrival - $top_mean}] $top_mean $example]
    } elseif {abs($arrival - $top_mean) > $nearest_offset + 0.001} {
      error_line [format "%s budgets count from %s at %.3f ns, %.3f ns from the top's mean %.3f ns, where %s is %.3f ns from it: %s" \
        $clock $reference $arrival [expr {$arrival - $top_mean}] $top_mean $nearest $nearest_offset $example]
    }
    if {$reference eq ""} {
      set reference -
    }
    if {$arrival ne ""} {
      set arrival [format %.3f $arrival]
    } else {
      set arrival -
    }
    set line [format "REFERENCE %s %s %s %s %s %.3f %d %.3f %s %d" $mode $corner $clock $reference $arrival \
      $top_mean $top_count $every_mean $nearest [llength $ports]]
    puts $line
    lappend references $line
  }

  # slack, totals and failing endpoints
  set report [open $out_dir/${mode}_${corner}.rpt w]
  foreach line $references {
    puts $report $line
  }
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
