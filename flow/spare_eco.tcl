# Metal-only change on spare cells

set stage_input $::env(ECO_START)
set ::clock_tree_built 1
source flow/common.tcl
set block [ord::get_db_block]
set spare_prefix [expr {[info exists ::env(SPARE_PREFIX)] ? $::env(SPARE_PREFIX) : "spare_"}]
set report [open $report_dir/spare_eco.txt w]
proc say {text} {
  global report
  puts $text
  puts $report $text
}
proc refuse {line_number text} {
  utl::error FLW 120 "change list line $line_number: $text"
}

# A tie cell drives a signal pin and reads none.
proc is_tie_master {master} {
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$mterm getIoType] eq "INPUT"} {
      return 0
    }
    if {[$mterm getIoType] eq "OUTPUT"} {
      incr outputs
    }
  }
  return [expr {$outputs > 0}]
}
proc is_tie_net {net} {
  set driver [$net getFirstOutput]
  return [expr {$driver ne "NULL" && [is_tie_master [[$driver getInst] getMaster]]}]
}
proc is_spare {inst} {
  return [string match "$::spare_prefix*" [$inst getName]]
}

# note every cell and every open input
proc cell_state {inst} {
  return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}
set cells_before [dict create]
set open_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [cell_state $inst]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
      dict set open_before "[$inst getName]/[[$iterm getMTerm] getName]" 1
    }
  }
}
say "start: $stage_input, [dict size $cells_before] cells"

# start an incremental global route around the changes
global_route -start_incremental

# Apply the list. Each line is one of:
#   net NAME                  create a signal net
#   connect INSTANCE PIN NET  put a spare's pin on a net
#   disconnect INSTANCE PIN   take a spare's pin off its net
#   move INSTANCE PIN NET     move a load pin of any other cell to another net
proc find_pin {line_number inst_name pin_name} {
  set inst [$::block findInst $inst_name]
  if {$inst eq "NULL"} {
    refuse $line_number "no instance $inst_name"
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL" || [[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} {
    refuse $line_number "$inst_name has no signal pin $pin_name"
  }
  return $iterm
}
proc find_net {line_number net_name} {
  set net [$::block findNet $net_name]
  if {$net eq "NULL"} {
    refuse $line_number "no net $net_name"
  }
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    refuse $line_number "$net_name is a supply net"
  }
  return $net
}
set touched [dict create]
proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched [$net getName] $net
    release $net
  }
}

# The spares and their tie nets are dont_touch, which stops every edit of
# their connections, so the flag is cleared for the edit and set again
# before the database is written.
set released {}
proc release {object} {
  if {[$object isDoNotTouch]} {
    $object setDoNotTouch 0
    lappend ::released $object
  }
}
set list_file [open $::env(ECO_CHANGES)]
set line_number 0
set changes 0
foreach line [split [read $list_file] "\n"] {
  incr line_number
  set words [regexp -all -inline {\S+} [regsub {#.*$} $line ""]]
  if {[llength $words] == 0} {
    continue
  }
  set verb [lindex $words 0]
  set arity [dict create net 2 connect 4 disconnect 3 move 4]
  if {![dict exists $arity $verb]} {
    refuse $line_number "unknown command $verb"
  }
  if {[llength $words] != [dict get $arity $verb]} {
    refuse $line_number "$verb takes [expr {[dict get $arity $verb] - 1}] names"
  }
  switch $verb {
    net {
      set name [lindex $words 1]
      if {[$block findNet $name] ne "NULL"} {
        refuse $line_number "net $name exists"
      }
      touch [odb::dbNet_create $block $name]
    }
    connect {
      lassign $words - inst_name pin_name net_name
      set iterm [find_pin $line_number $inst_name $pin_name]
      set inst [$iterm getInst]
      set net [find_net $line_number $net_name]
      if {![is_spare $inst]} {
        refuse $line_number "$inst_name is not a spare cell ($spare_prefix*)"
      }
      if {[is_tie_master [$inst getMaster]]} {
        refuse $line_number "$inst_name is a tie cell"
      }
      set old [$iterm getNet]
      if {[$iterm isOutputSignal] && $old ne "NULL"} {
        refuse $line_number "$inst_name/$pin_name drives [$old getName]; disconnect it first"
      }
      if {[$iterm isInputSignal] && $old ne "NULL" && ![is_tie_net $old]} {
        refuse $line_number "$inst_name/$pin_name is on [$old getName], not on a tie net"
      }
      release $inst
      touch $old
      touch $net
      $iterm disconnect
      $iterm connect $net
    }
    disconnect {
      lassign $words - inst_name pin_name
      set iterm [find_pin $line_number $inst_name $pin_name]
      if {![is_spare [$iterm getInst]]} {
        refuse $line_number "$inst_name is not a spare cell ($spare_prefix*)"
      }
      if {[$iterm getNet] eq "NULL"} {
        refuse $line_number "$inst_name/$pin_name is open"
      }
      release [$iterm getInst]
      touch [$iterm getNet]
      $iterm disconnect
    }
    move {
      lassign $words - inst_name pin_name net_name
      set iterm [find_pin $line_number $inst_name $pin_name]
      set net [find_net $line_number $net_name]
      if {[is_spare [$iterm getInst]]} {
        refuse $line_number "$inst_name is a spare cell: use connect"
      }
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        refuse $line_number "$inst_name/$pin_name is not a connected input"
      }
      release [$iterm getInst]
      touch [$iterm getNet]
      touch $net
      $iterm disconnect
      $iterm connect $net
    }
  }
  say "applied line $line_number: [join $words { }]"
  incr changes
}
close $list_file
if {$changes == 0} {
  utl::error FLW 121 "$::env(ECO_CHANGES) holds no change"
}

# Every changed net needs one driver and, unless it is a tie net, a load.
# An input that was connected must still be connected.
dict for {name net} $touched {
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    } elseif {[$iterm isInputSignal]} {
      incr loads
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      incr drivers
    } else {
      incr loads
    }
  }
  if {$drivers != 1} {
    utl::error FLW 122 "net $name ends with $drivers drivers"
  }
  if {$loads == 0 && ![is_tie_net $net]} {
    utl::error FLW 123 "net $name ends with no load"
  }
}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set pin "[$inst getName]/[[$iterm getMTerm] getName]"
    if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL" && ![dict exists $open_before $pin]} {
      utl::error FLW 124 "input $pin is left open"
    }
  }
}

# Keep the start's wires, the list's nets and the clock nets, to hold the
# result against. A clock net is one that the timer traces a clock through
# or one marked as a clock.
write_def $build_dir/start.def
set list_nets_file [open $build_dir/list_nets.txt w]
puts $list_nets_file [join [lsort [dict keys $touched]] "\n"]
close $list_nets_file
set clock_nets [dict create]
foreach net [sta::find_all_clk_nets] {
  dict set clock_nets [$net getName] 1
}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    dict set clock_nets [$net getName] 1
  }
}
set clock_nets_file [open $build_dir/clock_nets.txt w]
puts $clock_nets_file [join [lsort [dict keys $clock_nets]] "\n"]
close $clock_nets_file
say "clock nets [dict size $clock_nets]"

# Park a copy of every clock net's wire outside the list, to put back once
# the router has kept their shapes. The router writes every net again, and
# with the rules' spacing held down it drops the TAPER tags of the clock
# segments that the tree's route gave the default rule.
set parked {}
dict for {name -} $clock_nets {
  set net [$block findNet $name]
  if {$net ne "NULL" && ![dict exists $touched $name] && [$net getWire] ne "NULL"} {
    set copy [odb::dbWire_create $block]
    $copy append [$net getWire]
    lappend parked $net $copy
  }
}

# take the wires off every changed net and route them again
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
say "nets changed by the list: [dict size $touched] ([join [lsort [dict keys $touched]] {, }])"
global_route -end_incremental

# Hold the tree's non-default rules to the layers' own spacing while
# routing, and restore them before anything is written. Read back from the
# routed database, their double spacing gives the router spacing markers at
# the clock buffers' pins on an unchanged layout, and its repair iterations
# then reroute every net near them, clock nets among them (run spare-eco-2).
set tech [ord::get_db_tech]
set rule_spacings {}
foreach rule [$block getNonDefaultRules] {
  foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} {
      continue
    }
    set layer_rule [$rule getLayerRule $layer]
    if {$layer_rule ne "NULL" && [$layer_rule getSpacing] > [$layer getSpacing]} {
      lappend rule_spacings $layer_rule [$layer_rule getSpacing]
      $layer_rule setSpacing [$layer getSpacing]
    }
  }
}
say "non-default layer rules held to the layers' spacing while routing: [expr {[llength $rule_spacings] / 2}]"
dict for {name net} $touched {
  if {[$net getNonDefaultRule] ne "NULL"} {
    say "note: $name is routed at the layers' spacing, not its rule's"
  }
}

proc route_details {} {
  global report_dir route_end_iteration
  detailed_route -output_drc $report_dir/spare_eco_drc.rpt -droute_end_iter $route_end_iteration -verbose 1
}
route_details

# Repair antennas with jumpers only, since a diode is a new cell.
for {set round 1} {$round <= 2} {incr round} {
  set violations [check_antennas]
  puts "antenna round $round: $violations nets over the ratio"
  if {$violations == 0} {
    break
  }
  repair_antennas $antenna_cell -jumper_only -iterations $antenna_iterations -ratio_margin $antenna_ratio_margin
  route_details
}
foreach {layer_rule spacing} $rule_spacings {
  $layer_rule setSpacing $spacing
}

# Hold the base layers to the start: no cell added, removed, moved or resized.
set added 0
set removed 0
set moved 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    puts "added: $name"
    incr added
    continue
  }
  lassign [dict get $cells_before $name] master location orient status
  if {$master ne [[$inst getMaster] getName]} {
    puts "resized: $name"
    incr resized
  }
  if {[list $location $orient $status] ne [lrange [cell_state $inst] 1 end]} {
    puts "moved: $name"
    incr moved
  }
}
set removed [expr {[dict size $cells_before] - ([llength [$block getInsts]] - $added)}]
say "cells added $added, removed $removed, moved $moved, resized $resized"
if {$added + $removed + $moved + $resized > 0} {
  utl::error FLW 125 "the change would alter the base layers"
}

# count the router's markers, found with the rules' spacing held down
set markers [drt::detailed_route_num_drvs]
set antenna_nets [check_antennas]
say "router markers $markers"
say "antenna nets $antenna_nets"
if {$markers > 0 || $antenna_nets > 0} {
  utl::error FLW 126 "$markers router markers and $antenna_nets antenna nets after routing"
}

# set dont_touch again where the edit cleared it
foreach object $released {
  $object setDoNotTouch 1
}

# Compare the router's wires with the start's, and stop if it gave a clock
# net outside the list other shapes.
proc compare_wires {def_file report_file args} {
  global build_dir report_dir
  set failed [catch {exec python3 scripts/def_wires.py --list $build_dir/list_nets.txt \
    --clock-nets $build_dir/clock_nets.txt {*}$args $build_dir/start.def $def_file} result]
  set handle [open $report_dir/$report_file w]
  puts $handle $result
  close $handle
  if {![regexp -line {^def_wires: rerouted (\d+) of the list, (\d+) other signal, (\d+) clock$} $result \
      -> list_count signal_count clock_count]
      || ![regexp -line {^def_wires: clock nets outside the list with other shapes (\d+),} $result -> clock_shapes]} {
    puts $result
    utl::error FLW 128 "the wire comparison of $def_file gave no count"
  }
  return [list $failed $list_count $signal_count $clock_count $clock_shapes $result]
}
write_def $build_dir/routed.def
lassign [compare_wires $build_dir/routed.def rewired_routed.txt] - list_count signal_count clock_count clock_shapes result
say "nets rerouted by the router: $list_count of the list, $signal_count other signal, $clock_count clock,\
  $clock_shapes clock nets with other shapes (reports/rewired_routed.txt)"
if {$clock_shapes > 0} {
  puts [join [regexp -all -line -inline {^rewired clock shapes .*$} $result] "\n"]
  utl::error FLW 127 "the router gave $clock_shapes clock nets outside the list other shapes"
}

# put back the clock wires and hold every one to the start's
foreach {net copy} $parked {
  $copy attach $net
}
write_def $build_dir/9_final.def
lassign [compare_wires $build_dir/9_final.def rewired_nets.txt --hold-clocks] failed list_count signal_count clock_count
say "nets rerouted: $list_count of the list, $signal_count other signal, $clock_count clock (reports/rewired_nets.txt)"
if {$clock_count > 0} {
  utl::error FLW 127 "$clock_count clock nets outside the list have other wires"
}
if {$failed} {
  utl::error FLW 128 "the wire comparison of 9_final.def failed"
}
close $report
file delete $build_dir/start.def $build_dir/routed.def

write_db $build_dir/9_final.odb
write_verilog -remove_cells $fill_cells $build_dir/9_final.v
