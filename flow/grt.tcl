# Global route

set stage_input $::env(BUILD_DIR)/5_cts.odb
set ::clock_tree_built 1
set ::parasitics_first 1
source flow/common.tcl

# Guard the nets across each partition's edge and into each memory input
# with diodes. The partition's abstract carries no antenna values, so the
# router's antenna check sees neither the gates inside a partition that a
# top wire charges nor the partition's drivers of the top's gates. A diode
# goes just outside the halo beside each partition input pin, and beside
# each top gate that a partition output drives.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set diode_master [[ord::get_db] findMaster $antenna_cell]
set diode_pin ""
foreach mterm [$diode_master getMTerms] {
  if {[$mterm getSigType] eq "SIGNAL"} {
    set diode_pin [$mterm getName]
  }
}
set diode_count 0
proc place_diode {prefix net x y} {
  global block diode_master diode_pin diode_count
  set diode [odb::dbInst_create $block $diode_master ${prefix}_diode_$diode_count]
  [$diode findITerm $diode_pin] connect $net
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  incr diode_count
}

# place a diode outside the block edge nearest to a pin
proc place_pin_diode {prefix box iterm} {
  global dbu macro_halo diode_master
  set step [expr {int(($macro_halo + 2.0) * $dbu)}]
  set pin_box [$iterm getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set edges [list \
    [list [expr {[$box yMax] - $pin_y}] $pin_x [expr {[$box yMax] + $step}]] \
    [list [expr {$pin_y - [$box yMin]}] $pin_x [expr {[$box yMin] - $step - [$diode_master getHeight]}]] \
    [list [expr {[$box xMax] - $pin_x}] [expr {[$box xMax] + $step}] $pin_y] \
    [list [expr {$pin_x - [$box xMin]}] [expr {[$box xMin] - $step - [$diode_master getWidth]}] $pin_y]]
  lassign [lindex [lsort -integer -index 0 $edges] 0] gap x y
  place_diode $prefix [$iterm getNet] $x $y
}

# signal and clock pins of one block instance
proc block_pins {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set type [[$iterm getMTerm] getSigType]
    if {$net ne "NULL" && ![$net isSpecial] && ($type eq "SIGNAL" || $type eq "CLOCK")} {
      lappend pins $iterm
    }
  }
  return $pins
}

# guard partition pins
if {[info exists partition_edge_diodes] && $partition_edge_diodes} {
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [string match RM_IHPSG13_* [$master getName]]} {
      continue
    }
    set box [$inst getBBox]
    foreach iterm [block_pins $inst] {
      if {[$iterm isInputSignal]} {
        place_pin_diode partition_edge $box $iterm
        continue
      }
      foreach load [[$iterm getNet] getITerms] {
        set load_inst [$load getInst]
        if {![$load isInputSignal] || [[$load_inst getMaster] isBlock]} {
          continue
        }
        lassign [$load_inst getLocation] x y
        place_diode partition_edge [$iterm getNet] [expr {$x + [[$load_inst getMaster] getWidth]}] $y
      }
    }
  }
  detailed_placement
  check_placement -verbose
  global_connect
  puts "placed $diode_count diodes at the partitions' edges"
}

# set layer capacities
foreach {layer adjustment} $routing_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_level_routing_layers

# route and keep the overflow table
puts "global route"
set route_log ""
tee -variable route_log [list global_route -congestion_iterations $congestion_iterations \
  -congestion_report_file $report_dir/6_grt_congestion.rpt -verbose]
set overflow_file [open $report_dir/6_grt_overflow.rpt w]
puts $overflow_file $route_log
close $overflow_file
estimate_parasitics -global_routing
constraints_after_parasitics

# Repair against the routed wires with scan_en and test_mode free, as at the
# clock tree, so that shift paths keep their hold repair.
puts "repair design and timing on global route parasitics"
repair_design -cap_margin $load_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
global_route -start_incremental

# Guard each memory input with a diode. The memories' LEFs give the ratio
# that each input's own wiring reaches (ANTENNAMAXAREACAR, up to 82 on the
# history memory's address pins), and the router's check leaves it out. The
# flow's LEF copies fold it into the gate area, which holds only while the
# memory's gates are alone on their net, so a net that also drives cells
# needs the diode. A buffer put in front of a memory pin takes the pin onto a
# net of its own and leaves the diode behind, so the diodes go in after this
# stage's repairs. The pins that the ECO buffers later are then usually alone
# on their nets, where the LEF copies hold.
set partition_diodes $diode_count
foreach inst [$block getInsts] {
  if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [block_pins $inst] {
    if {[$iterm isInputSignal]} {
      place_pin_diode memory_pin [$inst getBBox] $iterm
    }
  }
}
puts "placed [expr {$diode_count - $partition_diodes}] diodes at memory inputs"
detailed_placement
global_connect
global_route -end_incremental -congestion_report_file $report_dir/6_grt_congestion_repair.rpt
estimate_parasitics -global_routing

# repair antennas with diodes
puts "repair antennas"
repair_antennas $antenna_cell -iterations $antenna_iterations -ratio_margin $antenna_ratio_margin
check_placement -verbose
check_antennas -report_file $report_dir/6_grt_antennas.rpt
estimate_parasitics -global_routing

# report timing at both corners
set report [open $report_dir/6_grt.txt w]
foreach view {functional flow} {
  if {$view eq "functional"} {
    set_case_analysis 0 [get_ports {scan_en test_mode}]
  } else {
    unset_case_analysis [get_ports {scan_en test_mode}]
  }
  foreach corner $corners {
    foreach {side label} {max setup min hold} {
      set line [format "%-10s %-5s %-5s WNS %8.3f ns  TNS %9.3f ns" $view $corner $label \
        [sta::worst_slack -corner $corner -$side] [sta::total_negative_slack -corner $corner -$side]]
      puts $line
      puts $report $line
    }
  }
}
close $report
report_design_area

write_db $build_dir/6_grt.odb
