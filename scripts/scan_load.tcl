# Scan links and loads of one level

set stage_input $::env(SCAN_LOAD_DB)
set ::clock_tree_built 1
set ::parasitics_first 1
source flow/common.tcl
set corner [lindex $corners 0]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# facts for the driver, one a line
proc record {args} {
  puts "SCAN [join $args { }]"
}
record level $level [$block getName]

# read the extracted wires when given, else estimate them from placement
set spef $::env(SCAN_LOAD_SPEF)
if {$spef ne ""} {
  read_spef -corner $corner $spef
  record parasitics extracted $spef
} else {
  estimate_parasitics -placement
  record parasitics placement
}
constraints_after_parasitics

# centre of a box in um
proc centre {box} {
  global dbu
  return [list [format %.2f [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]] \
    [format %.2f [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]]
}

# Trace each of the level's own chains back from scan_out through buffers to
# scan_in, and record every link between neighbours with both ends' places.
foreach chain $scan_chains {
  lassign $chain index clock
  set out_port [$block findBTerm "scan_out\[$index\]"]
  if {$out_port eq "NULL"} {
    record broken $index "no port scan_out\[$index\]"
    continue
  }
  set links {}
  set to "port:scan_out\[$index\]"
  set to_place [centre [$out_port getBBox]]
  set buffers 0
  set net [$out_port getNet]
  set flops 0
  set reached 0
  for {set step 0} {$step < 100000 && $net ne "NULL"} {incr step} {
    if {[lsearch -exact [lmap bterm [$net getBTerms] {$bterm getName}] "scan_in\[$index\]"] >= 0} {
      set port [$block findBTerm "scan_in\[$index\]"]
      lappend links [list "port:scan_in\[$index\]" {*}[centre [$port getBBox]] $to {*}$to_place $buffers]
      set reached 1
      break
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {[$inst findITerm SCD] ne "NULL"} {
      set place [centre [$inst getBBox]]
      lappend links [list [$inst getName] {*}$place $to {*}$to_place $buffers]
      set to [$inst getName]
      set to_place $place
      set buffers 0
      incr flops
      set net [[$inst findITerm SCD] getNet]
    } elseif {[regexp {^sg13g2_buf_\d+$} [[$inst getMaster] getName]]} {
      incr buffers
      set net [[$inst findITerm A] getNet]
    } else {
      record broken $index "passes [$inst getName] ([[$inst getMaster] getName])"
      break
    }
  }
  if {!$reached} {
    record broken $index "does not reach scan_in\[$index\]"
    continue
  }
  record chain $index $clock $flops
  foreach link [lreverse $links] {
    record link $index {*}$link
  }
}

# Every driver pin's load against its limit at the corner, Liberty's or the
# constraints', whichever binds, as the timer checks it. Spare cells are
# listed apart.
set_cmd_units -capacitance fF
set check_text ""
tee -variable check_text {report_check_types -max_capacitance -max_count 10000000 -no_line_splits -digits 4}
set loads 0
foreach line [split $check_text "\n"] {
  if {![regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+\((MET|VIOLATED)\)} $line -> pin_name limit load]} {
    continue
  }
  incr loads
  if {[string match spare_* $pin_name]} {
    record spare $pin_name $load $limit
    continue
  }
  set pin [get_pins -quiet [string map {"[" "\\[" "]" "\\]"} $pin_name]]
  if {$pin eq ""} {
    set pin [get_pins -quiet $pin_name]
  }
  set master -
  set fanout -
  set wire -
  if {$pin ne ""} {
    set master [get_property [get_cells -of_objects $pin] ref_name]
  }
  # describe the nets within 20% of their limit
  if {$pin ne "" && $limit > 0 && $load > 0.8 * $limit} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne ""} {
      set fanout [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
      set wire [format %.2f [expr {[sta::Net_wire_capacitance $net [sta::cmd_scene] max] * 1e15}]]
    }
  }
  record load $pin_name $master $load $limit $fanout $wire
}
record loads $loads
record worst_slack [format %.4f [sta::max_capacitance_check_slack]] [format %.4f [sta::max_capacitance_check_limit]]
record done
