# Clock sink map: every clock sink of the top with its place, its arrival
# at one corner and its path up the tree, for scripts/clock_map.py.

set stage_input $::env(CLOCK_MAP_DB)
set ::clock_tree_built 1
set ::parasitics_first 1
source flow/common.tcl
set corner [lindex $corners 0]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# facts for the driver, one a line
proc record {args} {
  puts "MAP [join $args { }]"
}

# Read the extracted wires when given, else estimate them from placement.
set spef $::env(CLOCK_MAP_SPEF)
if {$spef ne ""} {
  read_spef $spef
  record parasitics extracted $spef
} else {
  if {[info exists ::env(CLOCK_MAP_WIRE_RC)] && $::env(CLOCK_MAP_WIRE_RC) ne ""} {
    lassign $::env(CLOCK_MAP_WIRE_RC) h_resistance h_capacitance v_resistance v_capacitance
    set_wire_rc -clock -h_resistance $h_resistance -h_capacitance $h_capacitance \
      -v_resistance $v_resistance -v_capacitance $v_capacitance
    record parasitics placement with clock wires $::env(CLOCK_MAP_WIRE_RC)
  } else {
    record parasitics placement
  }
  estimate_parasitics -placement
}
constraints_after_parasitics
set_case_analysis 0 [get_ports {scan_en test_mode}]
sta::worst_slack_cmd max

# arrival of a pin's rising clock in ns, or "-" where it has none
proc pin_arrival {pin clock} {
  global corner
  set vertex [lindex [$pin vertices] 0]
  set times [::clock_arrival::at_vertex $vertex rise]
  if {![dict exists $times $clock $corner]} {
    return -
  }
  return [format %.4f [expr {[dict get $times $clock $corner] * 1e9}]]
}

# centre of an instance, in um
proc inst_centre {inst} {
  global dbu
  set box [$inst getBBox]
  return [list [format %.2f [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]] \
    [format %.2f [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]]
}

# Path of a clock sink up the tree: each driving cell as name:master:x:y,
# from the sink's own driver to the one the port drives. A cell with a
# second input on the path (a clock gate) is followed through its clock pin.
proc tree_up {iterm} {
  set path {}
  set net [$iterm getNet]
  for {set step 0} {$step < 64} {incr step} {
    if {$net eq "NULL"} {
      return [list broken $path]
    }
    if {[llength [$net getBTerms]] > 0} {
      return [list port:[[lindex [$net getBTerms] 0] getName] $path]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [list broken $path]
    }
    set inst [$driver getInst]
    lassign [inst_centre $inst] x y
    lappend path "[$inst getName]:[[$inst getMaster] getName]:$x:$y"
    set input NULL
    foreach candidate {A CLK GATE_CLK CK} {
      set term [$inst findITerm $candidate]
      if {$term ne "NULL" && [$term getNet] ne "NULL"} {
        set input $term
        break
      }
    }
    if {$input eq "NULL"} {
      return [list broken $path]
    }
    set net [$input getNet]
  }
  return [list loop $path]
}

# die, macros and partitions for the picture
set die [$block getDieArea]
record die [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
  [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    record macro [$inst getName] [[$inst getMaster] getName] [expr {[$box xMin] / double($dbu)}] \
      [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]
  }
}

# every sink: the top's registers, then the macros' clock pins
foreach clock {clk ring_clk} {
  lassign [::clock_arrival::measure $clock] name pins means
  record mean $clock [format %.4f [expr {[dict get $means $corner] * 1e9}]]
  dict for {pin_name times} $pins {
    set iterm [lindex [sta::sta_to_db_pin $pin_name] 0]
    if {$iterm eq "NULL" || $iterm eq ""} {
      utl::error FLW 120 "no database pin for the clock sink $pin_name"
    }
    set inst [$iterm getInst]
    lassign [inst_centre $inst] x y
    lassign [tree_up $iterm] root path
    set scan_in -
    set scd [$inst findITerm SCD]
    if {$scd ne "NULL" && [$scd getNet] ne "NULL"} {
      set scan_in [[$scd getNet] getName]
    }
    set q [$inst findITerm Q]
    set q_net -
    if {$q ne "NULL" && [$q getNet] ne "NULL"} {
      set q_net [[$q getNet] getName]
    }
    record sink $clock register [$inst getName] $x $y [format %.4f [expr {[dict get $times $corner] * 1e9}]] \
      $root [join $path ,] $scan_in $q_net
  }
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || ![$iterm isInputSignal]} {
      continue
    }
    set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    lassign [tree_up $iterm] root path
    set clock [string map {port: {}} $root]
    lassign [inst_centre $inst] x y
    record sink $clock macro "[$inst getName]/[[$iterm getMTerm] getName]" $x $y [pin_arrival $pin $clock] \
      $root [join $path ,] - -
  }
}

# scan paths: each scan flop's scan input traced back through buffers to
# the cell or port that starts it, with the buffers passed
foreach inst [$block getInsts] {
  set scd [$inst findITerm SCD]
  if {$scd eq "NULL" || [$scd getNet] eq "NULL" || [string match spare_* [$inst getName]]} {
    continue
  }
  set net [$scd getNet]
  set buffers 0
  set source port
  for {set step 0} {$step < 200} {incr step} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set driver_inst [$driver getInst]
    if {[regexp {^sg13g2_(buf|dlygate)} [[$driver_inst getMaster] getName]]} {
      incr buffers
      set net [[$driver_inst findITerm A] getNet]
      continue
    }
    set source [$driver_inst getName]/[[$driver getMTerm] getName]
    break
  }
  record scan [$inst getName] $source $buffers
}
record done
