# Clock tree by role

set stage_input $::env(CLOCK_MAP_DB)
set ::clock_tree_built 1
set ::parasitics_first 1
source flow/common.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc record {args} {
  puts "ROLES [join $args { }]"
}

foreach corner $corners spef $::env(CLOCK_MAP_SPEF) {
  read_spef -corner $corner $spef
  record parasitics $corner $spef
}
constraints_after_parasitics
set_case_analysis 0 [get_ports {scan_en test_mode}]
sta::worst_slack_cmd max

# Class a clock driver by the name that the builder or the tree step gave
# it; a builder buffer by what it drives
proc cell_role {inst} {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_slgcp* $master]} { return gate }
  if {[string match clkload* $name]} { return dummy_load }
  if {[string match clock_pad_buffer* $name]} { return balance_pad }
  if {[string match delaybuf* $name]} { return builder_delay }
  if {[string match macro_clock_buffer* $name] || [string match partition_clock_buffer* $name]} { return hang }
  if {[string match *clock_reach_buffer* $name]} { return reach_chain }
  if {[string match *clock_slew_buffer* $name]} { return slew_buffer }
  set output [$inst findITerm X]
  if {$output ne "NULL" && [$output getNet] ne "NULL"} {
    foreach iterm [[$output getNet] getITerms] {
      if {[$iterm isInputSignal] && ([$iterm getInst] ne $inst)} {
        set load [[$iterm getInst] getMaster]
        if {![$load isBlock] && [[$iterm getInst] findITerm SCD] ne "NULL" && [[$iterm getMTerm] getName] eq "CLK"} {
          return leaf
        }
      }
    }
  }
  if {[info exists ::gated_nets([[$inst findITerm A] getNet])]} { return gated_tree }
  return trunk
}

# nets behind a clock gate
array set gated_nets {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_slgcp* [[$inst getMaster] getName]]} { continue }
  set pending [list [[$inst findITerm GCLK] getNet]]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL" || [info exists gated_nets($net)]} { continue }
    set gated_nets($net) 1
    foreach iterm [$net getITerms] {
      set x [[$iterm getInst] findITerm X]
      if {[$iterm isInputSignal] && $x ne "NULL" && [regexp {^sg13g2_buf_} [[[$iterm getInst] getMaster] getName]]} {
        lappend pending [$x getNet]
      }
    }
  }
}

set scenes {}
foreach corner $corners {
  array set keys [list -corner $corner]
  lappend scenes $corner [sta::parse_scene keys]
}

# die and macros for the picture
set die [$block getDieArea]
record die [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
  [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    record macro [$inst getName] [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
      [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]
  }
}

# every cell that drives a clock net, with its output net's wire and pin
# capacitance at each corner
array set roles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { continue }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] ne "CLOCK"} { continue }
    set role [cell_role $inst]
    set roles([$inst getName]) $role
    set sta_net [sta::find_net [$net getName]]
    set caps {}
    foreach {corner scene} $scenes {
      if {$sta_net eq "NULL" || $sta_net eq ""} {
        lappend caps $corner - -
      } else {
        lappend caps $corner [format %.6g [$sta_net wire_capacitance $scene max]] \
          [format %.6g [$sta_net pin_capacitance $scene max]]
      }
    }
    set box [$inst getBBox]
    record cell [$inst getName] [[$inst getMaster] getName] $role \
      [format %.1f [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]] \
      [format %.1f [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]] [$net getName] {*}$caps
    break
  }
}

# rising arrival of a pin at each corner in ns, cached
array set arrivals {}
proc arrival {pin_name clock} {
  global arrivals corners
  if {![info exists arrivals($pin_name)]} {
    set pin [get_pins $pin_name]
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    set values {}
    foreach corner $corners {
      if {![dict exists $times $clock $corner]} {
        error "no $clock arrival at $pin_name at $corner"
      }
      lappend values [expr {[dict get $times $clock $corner] * 1e9}]
    }
    set arrivals($pin_name) $values
  }
  return $arrivals($pin_name)
}

# A register's path up the tree: each cell's input and output pin, from the
# port down. Each cell's delay goes to its role, each net's to wire.
proc register_split {iterm clock} {
  global corners roles
  set hops {}
  set net [$iterm getNet]
  for {set step 0} {$step < 64} {incr step} {
    if {[llength [$net getBTerms]] > 0} { break }
    set driver [$net getFirstOutput]
    set inst [$driver getInst]
    set input NULL
    foreach candidate {A CLK} {
      set term [$inst findITerm $candidate]
      if {$term ne "NULL" && [$term getNet] ne "NULL"} { set input $term; break }
    }
    if {$input eq "NULL"} { error "no clock input on [$inst getName]" }
    set hops [linsert $hops 0 [list [$inst getName] [[$input getMTerm] getName] [[$driver getMTerm] getName]]]
    set net [$input getNet]
  }
  set sink "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set previous [lrepeat [llength $corners] 0.0]
  set split [dict create]
  foreach hop $hops {
    lassign $hop name in out
    set at_in [arrival $name/$in $clock]
    set at_out [arrival $name/$out $clock]
    set role $roles($name)
    foreach c [lrange {0 1 2} 0 [expr {[llength $corners] - 1}]] {
      dict set split wire $c [expr {([dict exists $split wire $c] ? [dict get $split wire $c] : 0.0) + [lindex $at_in $c] - [lindex $previous $c]}]
      dict set split $role $c [expr {([dict exists $split $role $c] ? [dict get $split $role $c] : 0.0) + [lindex $at_out $c] - [lindex $at_in $c]}]
    }
    set previous $at_out
  }
  set at_sink [arrival $sink $clock]
  set parts {}
  foreach c [lrange {0 1 2} 0 [expr {[llength $corners] - 1}]] {
    dict set split wire $c [expr {[dict get $split wire $c] + [lindex $at_sink $c] - [lindex $previous $c]}]
  }
  dict for {role values} $split {
    lappend parts "$role=[join [lmap c [dict keys $values] {format %.4f [dict get $values $c]}] ,]"
  }
  return [list [join [lmap v $at_sink {format %.4f $v}] ,] [llength $hops] [join $parts " "]]
}

foreach clock {clk ring_clk} {
  lassign [::clock_arrival::measure $clock] name pins means
  dict for {pin_name times} $pins {
    set iterm [lindex [sta::sta_to_db_pin $pin_name] 0]
    lassign [register_split $iterm $clock] total cells parts
    record register $clock [[$iterm getInst] getName] $total $cells $parts
  }
}
record corners {*}$corners
record done
