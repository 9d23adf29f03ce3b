# Constraints read-back, one mode

set level $::env(VIEW_LEVEL)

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

# read every corner's cells and wires
set libraries $::env(VIEW_LIBERTY)
define_corners {*}[dict keys $libraries]
dict for {corner paths} $libraries {
  foreach path $paths {
    captured [list read_liberty -corner $corner $path]
  }
}
puts [captured [list read_verilog $::env(VIEW_NETLIST)]]
puts [captured [list link_design $level]]
dict for {corner path} $::env(VIEW_SPEF) {
  puts [captured [list read_spef -corner $corner $path]]
}

# The project's constraints pick their reference registers from the
# propagated clocks, which the written file names outright.
if {$::env(VIEW_SDC_KIND) eq "project"} {
  set ::clock_tree_built 1
}
set sdc_log [captured [list read_sdc $::env(VIEW_SDC)]]
foreach line [split $sdc_log "\n"] {
  if {[regexp {Warning|Error} $line] && ![regexp {No common period} $line]} {
    puts "ERROR constraints: $line"
  }
}

# list clocks, unconstrained ports and the worst slack
foreach clock [all_clocks] {
  puts "CLOCK [get_name $clock] [get_property $clock period] [get_property $clock is_propagated]"
}
foreach line [split [captured {check_setup -verbose -no_input_delay -unconstrained_endpoints}] "\n"] {
  if {[string trim $line] ne ""} {
    puts "SETUP_CHECK $line"
  }
}
foreach {side label} {max setup min hold} {
  puts [format "SLACK %s %.4f %.4f" $label [sta::worst_slack -$side] [sta::total_negative_slack -$side]]
}
puts "SESSION_DONE $level"
