# Hold ECO on the routed database

# The first round starts from the routed database, a second one from the
# first round's (ECO_SOURCE, ECO_OUTPUT).
set eco_source [expr {[info exists ::env(ECO_SOURCE)] ? $::env(ECO_SOURCE) : "7_route"}]
set eco_output [expr {[info exists ::env(ECO_OUTPUT)] ? $::env(ECO_OUTPUT) : "7_eco"}]
set stage_input $::env(BUILD_DIR)/$eco_source.odb
# cells and nets that a later round adds carry its name first
set ::eco_prefix [expr {$eco_output eq "7_eco" ? "" : "[string map {7_ {}} $eco_output]_"}]
set ::clock_tree_built 1
set ::parasitics_first 1
source flow/common.tcl
set block [ord::get_db_block]

# Read the routed wires' parasitics from their own extraction, since
# extraction here would drop the router's patches, then the constraints.
foreach corner $corners {
  read_spef -corner $corner $build_dir/${eco_source}_$corner.spef
}
constraints_after_parasitics

# slack of every corner, functional view
proc slack_line {label} {
  global corners
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  set fields {}
  foreach corner $corners {
    foreach {side name} {max setup min hold} {
      lappend fields [format "%s %s %.3f/%.3f" $corner $name \
        [sta::worst_slack -corner $corner -$side] [sta::total_negative_slack -corner $corner -$side]]
    }
  }
  unset_case_analysis [get_ports {scan_en test_mode}]
  return "$label: [join $fields {, }]"
}
set report [open $report_dir/$eco_output.txt w]
set line [slack_line "before ECO (WNS/TNS ns)"]
puts $line
puts $report $line

# note every instance and where it stands
set placed [dict create]
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# start an incremental global route around the changes
global_route -start_incremental

# Upsize each driver over its load limit at any corner. A full repair_design
# against the extracted wires buffered thousands of nets here.
# A driver that has no stronger size (a memory output, the largest gate)
# gets a buffer beside it that takes over all of its loads. In run route-3
# a memory output drove 66 fF against its 64 fF and a sg13g2_nor2_2 352 fF.
set overload_index 0
#
# A driver whose net has a pin over its slew limit counts as overloaded too:
# in run route-4 a sg13g2_nor2b_1 (_14591_) drove a net within its load
# limit at a 2.68 ns edge at slow, against the Liberty's 2.51 ns.
#
# A driver counts as overloaded once its load passes (100 - load_margin)%
# of its limit, so that the final layout keeps that margin.
proc overloaded_drivers {} {
  set check_text ""
  tee -variable check_text {report_check_types -max_capacitance -max_count 10000000 -no_line_splits -digits 6}
  set drivers {}
  set share [expr {1.0 - $::load_margin / 100.0}]
  foreach line [split $check_text "\n"] {
    if {[regexp {^(\S+)/(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+[-0-9.]+\s+\((MET|VIOLATED)\)} $line -> \
      inst_name pin_name limit load] && $load > $share * $limit} {
      lappend drivers [list $inst_name $pin_name]
    }
  }
  set check_text ""
  tee -variable check_text {report_check_types -max_slew -violators}
  foreach line [split $check_text "\n"] {
    if {![regexp {^(\S+)\s.*VIOLATED} $line -> pin_path]} {
      continue
    }
    # Escape the brackets of generate names. A macro's bus pin (a memory's
    # A_DIN[10]) is found only as written.
    set pin [get_pins -quiet [string map {"[" "\\[" "]" "\\]"} $pin_path]]
    if {$pin eq ""} {
      set pin [get_pins -quiet $pin_path]
    }
    if {$pin eq ""} {
      utl::error FLW 81 "report_check_types named $pin_path, which get_pins does not find"
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      continue
    }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      set driver_path [get_full_name $driver]
      if {[regexp {^(.*)/([^/]+)$} $driver_path -> inst_name pin_name]} {
        lappend drivers [list $inst_name $pin_name]
      }
    }
  }
  # Where the level sets memory_input_slew (the top), a memory input pin over
  # it at any corner loaded counts too: in release 1.0 a history memory's
  # A_DIN[8] read 0.589 ns against the memory's 0.595 ns limit at slow.
  if {[info exists ::memory_input_slew]} {
    set memory_pins {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {[string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
        set memory_pins [concat $memory_pins [get_pins -quiet "[$inst getName]/*"]]
      }
    }
    foreach pin $memory_pins {
      if {[get_property $pin direction] ne "input"} {
        continue
      }
      if {[get_property $pin slew_max] <= $::memory_input_slew} {
        continue
      }
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq ""} {
        continue
      }
      foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        if {[regexp {^(.*)/([^/]+)$} [get_full_name $driver] -> inst_name pin_name]} {
          puts "[get_full_name $pin] at [format %.3f [get_property $pin slew_max]] ns, over $::memory_input_slew"
          lappend drivers [list $inst_name $pin_name]
        }
      }
    }
  }
  return $drivers
}
proc upsize_overloaded {} {
  global block overload_buffer overload_index
  set upsized [dict create]
  foreach driver [overloaded_drivers] {
    lassign $driver inst_name pin_name
    if {[dict exists $upsized $inst_name]} {
      continue
    }
    dict set upsized $inst_name 1
    # STA names a generate register's brackets bare, the database escapes
    # them. Unfound, u_history2.residual[10]_reg was passed over in close-1
    # and its memory input stayed over the slew limit.
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {"[" "\\[" "]" "\\]"} $inst_name]]
    }
    if {$inst eq "NULL"} {
      utl::error FLW 82 "no instance $inst_name in the database to repair"
    }
    # spares stay as placed
    if {[$inst isDoNotTouch]} {
      continue
    }
    set done 0
    if {[regexp {^(.*)_(\d+)$} [[$inst getMaster] getName] -> base drive]} {
      foreach stronger {2 4 8 16} {
        if {$stronger > $drive && [get_lib_cells -quiet */${base}_$stronger] ne ""} {
          puts "upsizing $inst_name to ${base}_$stronger"
          replace_cell [$inst getName] ${base}_$stronger
          set done 1
          break
        }
      }
    }
    if {$done} {
      continue
    }
    set iterm [$inst findITerm $pin_name]
    set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
    if {$net eq "NULL"} {
      continue
    }
    set master [[ord::get_db] findMaster $overload_buffer]
    set buffer [odb::dbInst_create $block $master ${::eco_prefix}overload_buffer_$overload_index]
    set load_net [odb::dbNet_create $block ${::eco_prefix}overload_net_$overload_index]
    foreach load [$net getITerms] {
      if {$load ne $iterm && [$load isInputSignal]} {
        $load disconnect
        $load connect $load_net
      }
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $load_net
    set box [$iterm getBBox]
    $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    $buffer setPlacementStatus PLACED
    puts "buffering the loads of $inst_name/$pin_name with [$buffer getName]"
    incr overload_index
  }
}
upsize_overloaded

# Sign-off holds register clock pins to 150 ps at the typical corner, which
# this flow does not load. In run route-3 a register pin read 0.214 ns at
# the slow corner in the flow and 174 ps at typical in sign-off (0.81 of
# it), behind a buf_16 that could grow no more. So the ECO holds register
# clock pins to clock_sink_slew_limit at the slow corner
# (flow/clock_slew.tcl).
source flow/clock_slew.tcl
set line "clock slew: [repair_clock_slew $clock_sink_slew_limit $::eco_prefix]"
puts $line
puts $report $line
# The top balances its clock once more on the routed wires (see there),
# after the slew repair, whose upsizing moves arrivals: in run release-2 the
# first round upsized 48 clock buffers. A taken-out pad adds its loads to
# the net above it, so the slews are repaired once more.
if {[info exists clock_rebalance] && $clock_rebalance} {
  source flow/clock_rebalance.tcl
  set line "clock slew after balancing: [repair_clock_slew $clock_sink_slew_limit $::eco_prefix]"
  puts $line
  puts $report $line
}

# Repair setup by sizing alone, in the functional view. Detailed routing
# took the top's receive FIFO read path from +0.252 ns at global route to
# -0.424 ns (run route-3): a sg13g2_and3_1 came to drive 156 fF. Sizing keeps
# every net, so only the resized cells' nets are routed again.
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -setup_margin $eco_setup_margin -skip_buffering -skip_gate_cloning \
  -skip_pin_swap -skip_buffer_removal
unset_case_analysis [get_ports {scan_en test_mode}]
set line [slack_line "after setup sizing (WNS/TNS ns)"]
puts $line
puts $report $line

# Repair hold with buffers against the extracted wires, with scan_en and
# test_mode free as in the earlier stages.
repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $setup_margin

# Check the loads again, since hold buffers join nets that passed before.
upsize_overloaded
detailed_placement
check_placement -verbose

# Take the wires off every net that touches a new or moved cell. Their old
# wires end at the old pin positions, which the router cannot mend.
set touched [dict create]
set added 0
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $placed $name]} {
    incr added
  } elseif {[dict get $placed $name] ne [list [$inst getLocation] [[$inst getMaster] getName]]} {
    incr moved
  } else {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
# and the nets that the clock step joined when it took a pad out
if {[info exists ::eco_extra_nets]} {
  foreach name $::eco_extra_nets {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      dict set touched $name $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set line "ECO: $added cells added, $moved moved, [dict size $touched] nets rerouted"
puts $line
puts $report $line
global_route -end_incremental

# route the open nets and repair antennas as in the route stage
proc route_details {} {
  global report_dir route_end_iteration eco_output
  detailed_route -output_drc $report_dir/${eco_output}_drc.rpt -droute_end_iter $route_end_iteration -verbose 1
}
route_details
for {set round 1} {$round <= 2} {incr round} {
  set violations [check_antennas]
  puts "antenna round $round: $violations nets over the ratio"
  if {$violations == 0} {
    break
  }
  repair_antennas $antenna_cell -iterations $antenna_iterations -ratio_margin $antenna_ratio_margin
  route_details
}

# count what the router left
set markers [drt::detailed_route_num_drvs]
puts $report "router markers $markers"
puts $report "antenna nets   [check_antennas]"
close $report
puts "router markers: $markers"

write_db $build_dir/$eco_output.odb
