# Timing view read-back, one corner

set level $::env(VIEW_LEVEL)
set corner $::env(VIEW_CORNER)

# Run a command with its messages captured and return them.
proc captured {command} {
  sta::redirect_string_begin
  set failed [catch {uplevel #0 $command} message]
  set text [sta::redirect_string_end]
  if {$failed} {
    puts "ERROR $command: $message"
    puts $text
    exit 1
  }
  return $text
}

# read the view alone and list its pins
captured [list read_liberty $::env(VIEW_MODEL)]
set model [get_lib_cells -quiet ${level}_$corner/$level]
if {[llength $model] != 1} {
  puts "ERROR the view holds no cell $level in a library ${level}_$corner"
  exit 1
}
foreach pin [get_lib_pins ${level}_$corner/$level/*] {
  puts "MODEL_PIN [get_name $pin] [get_property $pin direction]"
}

# read cells, memories and partition views, then the netlist
foreach path $::env(VIEW_LIBERTY) {
  captured [list read_liberty $path]
}
puts [captured [list read_verilog $::env(VIEW_NETLIST)]]
puts [captured [list link_design $level]]
foreach port [get_ports *] {
  puts "NETLIST_PORT [get_full_name $port] [get_property $port direction]"
}

# List the drivers that the SPEF leaves out and that drive a load. Dummy
# clock loads and unused memory outputs drive no net, so they have no wires.
puts [captured [list read_spef $::env(VIEW_SPEF)]]
set section ""
foreach line [split [captured {report_parasitic_annotation -report_unannotated}] "\n"] {
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers} $line -> count kind]} {
    set section $kind
    puts "ANNOTATION $kind $count"
    continue
  }
  if {![regexp {^\s+(\S+)$} $line -> name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {[llength $pin] > 0} {
    set net [get_nets -quiet -of_objects $pin]
  } else {
    set net [get_nets -quiet $name]
  }
  if {[llength $net] == 0 || $net eq "NULL"} {
    continue
  }
  set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
    [get_ports -quiet -of_objects $net -filter "direction == output"]]
  if {[llength $loads] > 0} {
    puts "UNANNOTATED $section $name [llength $loads]"
  }
}

# Time the ports as the view was written: constraints without driving
# cells, clocks propagated with no source latency, scan_en and test_mode
# free as the flow reads them, and the clock ports at the view's slew.
# write_timing_model leaves the OCV derates out of every arc, so time
# without them too.
set ::clock_tree_built 1
set ::timing_view 1
set sdc_log [captured [list read_sdc $::env(VIEW_SDC)]]
foreach line [split $sdc_log "\n"] {
  if {[regexp {Warning|Error} $line] && ![regexp {No common period} $line]} {
    puts "ERROR constraints: $line"
  }
}
set_propagated_clock [all_clocks]
set test_ports [get_ports -quiet {scan_en test_mode}]
if {[llength $test_ports] > 0} {
  unset_case_analysis $test_ports
}
set_clock_latency -source 0 [all_clocks]
if {$::env(VIEW_CLOCK_TRANSITION) ne ""} {
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set_input_transition $::env(VIEW_CLOCK_TRANSITION) [get_ports [get_full_name $source]]
    }
  }
}
unset_timing_derate

# Load each probed output with the view's first load alone, whatever the
# constraints put on it. Set the loads before anything is timed, because
# sta keeps a net's reduced parasitics, and the load in them, once timed.
foreach probe $::env(VIEW_PROBES) {
  lassign [split $probe ","] port kind clock first_load
  if {$kind eq "output"} {
    set_load -pin_load $first_load [get_ports $port]
  }
}

# read each probed port's worst path, both edges
foreach probe $::env(VIEW_PROBES) {
  lassign [split $probe ","] port kind clock first_load
  set sides [expr {$kind eq "input" ? {max min} : {max}}]
  foreach rf {rise fall} {
    foreach side $sides {
      if {$kind eq "input"} {
        set command [list report_checks -${rf}_from [get_ports $port] -to [get_clocks $clock] -path_delay $side -format json]
      } else {
        set command [list report_checks -from [get_clocks $clock] -${rf}_to [get_ports $port] -path_delay $side -format json]
      }
      puts "PROBE $kind $port $clock $rf $side"
      puts [captured $command]
      puts "END_PROBE"
    }
  }
}
puts "SESSION_DONE $level $corner"
