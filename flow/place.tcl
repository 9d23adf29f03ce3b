# Placement

set place_step $::env(PLACE_STEP)
set stage_input [expr {$place_step eq "global" ? "$::env(BUILD_DIR)/3_pdn.odb" : "$::env(BUILD_DIR)/4_place_global.odb"}]
source flow/common.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# every supply pin must be on a supply net with a grid
proc check_supplies {} {
  set open_supplies 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne [$iterm getSigType] || [llength [$net getSWires]] == 0} {
        incr open_supplies
        if {$open_supplies <= 10} {
          puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
  }
  if {$open_supplies > 0} {
    utl::error FLW 46 "$open_supplies supply pins are not on the grid"
  }
}

if {$place_step eq "global"} {

  # Every macro must be fixed inside the core, on the manufacturing grid, in
  # an orientation its master allows, and clear of the other macros.
  set core [$block getCoreArea]
  set grid [expr {round(0.005 * $dbu)}]
  set macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
      utl::error FLW 41 "macro $name is not fixed ([$inst getPlacementStatus])"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      utl::error FLW 42 "macro $name leaves the core"
    }
    lassign [$inst getOrigin] origin_x origin_y
    if {$origin_x % $grid != 0 || $origin_y % $grid != 0} {
      utl::error FLW 43 "macro $name is off the manufacturing grid"
    }
    set master [$inst getMaster]
    set allowed {R0}
    if {[$master getSymmetryX]} {lappend allowed MX}
    if {[$master getSymmetryY]} {lappend allowed MY}
    if {[$master getSymmetryX] && [$master getSymmetryY]} {lappend allowed R180}
    if {[$inst getOrient] ni $allowed} {
      utl::error FLW 44 "macro $name is placed [$inst getOrient], its master allows $allowed"
    }
    foreach other $macros {
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        utl::error FLW 45 "macros $name and [$other getName] overlap"
      }
    }
    lappend macros $inst
  }
  puts "[llength $macros] macros fixed and legal"

  check_supplies

  # place cells around the fixed macros
  global_placement -density $place_density -pad_left 1 -pad_right 1 -timing_driven

  # stitch chains by location, then buffer the ports
  set scan_step stitch
  source flow/scan.tcl
  buffer_ports -inputs -outputs
  global_connect
  check_supplies
  estimate_parasitics -placement

  # fail on any unconstrained endpoint
  set setup_log ""
  tee -variable setup_log {check_setup -verbose -unconstrained_endpoints}
  if {[regexp {There (?:are|is) (\d+) unconstrained endpoint} $setup_log -> unconstrained] && $unconstrained > 0} {
    utl::error FLW 40 "$unconstrained unconstrained endpoints"
  }

  report_design_area
  write_db $build_dir/4_place_global.odb

} else {

  # repair slew, capacitance and fanout, then setup, then legalize
  estimate_parasitics -placement
  repair_design
  estimate_parasitics -placement
  repair_timing -setup -setup_margin $setup_margin
  global_connect
  detailed_placement
  optimize_mirroring
  check_placement -verbose
  estimate_parasitics -placement

  # check the grid now that every cell sits on a rail
  foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $report_dir/place_grid_$net.rpt
  }

  # report placed timing at the slow corner
  set report [open $report_dir/place_timing.rpt w]
  close $report
  tee -file $report_dir/place_timing.rpt -append {report_worst_slack -max -digits 3}
  tee -file $report_dir/place_timing.rpt -append {report_tns -digits 3}
  tee -file $report_dir/place_timing.rpt -append {report_worst_slack -min -digits 3}
  tee -file $report_dir/place_timing.rpt -append {report_design_area}
  tee -file $report_dir/place_timing.rpt -append {report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3}
  tee -file $report_dir/place_timing.rpt -append {report_check_types -max_slew -max_capacitance -max_fanout -violators}
  write_db $build_dir/4_place.odb
  write_def $build_dir/4_place.def
}
