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

# centre of a box in database units
proc box_centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Split points {x y object} into a number of groups by cutting across the
# longer side, with the points shared in proportion to the groups on each
# side. No group then holds more than the points divided by the groups,
# rounded up.
proc split_by_location {points groups} {
  if {$groups <= 1} {
    return [list $points]
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -integer -index $axis $points]
  set first [expr {$groups / 2}]
  set count [expr {round([llength $points] * double($first) / $groups)}]
  return [concat [split_by_location [lrange $sorted 0 [expr {$count - 1}]] $first] \
    [split_by_location [lrange $sorted $count end] [expr {$groups - $first}]]]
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

  # fix the spare groups before the cells move
  source flow/spares.tcl
  check_supplies

  # place cells around the fixed macros
  global_placement -density $place_density -pad_left 1 -pad_right 1 -timing_driven

  # stitch chains by location
  set scan_step stitch
  source flow/scan.tcl

  # Share tie cells. The floorplan gave every tied pin its own tie cell, so
  # that global placement saw no net of thousands of pins. Each kind's pins
  # are now split by location into groups of at most tie_fanout, and every
  # group gets one tie cell at its centre, which legalization then moves onto
  # a site. The spare groups keep their own tie cells.
  set ties_report [open $report_dir/ties.txt w]
  foreach {tie_master tie_pin prefix} {sg13g2_tiehi L_HI tie_hi sg13g2_tielo L_LO tie_lo} {
    set old_ties {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq $tie_master && ![string match spare_* [$inst getName]]} {
        lappend old_ties $inst
      }
    }
    set points {}
    foreach inst $old_ties {
      set net [[$inst findITerm $tie_pin] getNet]
      if {$net eq "NULL"} {
        continue
      }
      foreach iterm [$net getITerms] {
        if {[$iterm getInst] ne $inst} {
          lappend points [concat [box_centre [$iterm getBBox]] [list $iterm]]
        }
      }
      foreach bterm [$net getBTerms] {
        lappend points [concat [box_centre [$bterm getBBox]] [list $bterm]]
      }
    }
    foreach point $points {
      [lindex $point 2] disconnect
    }
    foreach inst $old_ties {
      set net [[$inst findITerm $tie_pin] getNet]
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
    }

    set master [[ord::get_db] findMaster $tie_master]
    set half_width [expr {[$master getWidth] / 2}]
    set half_height [expr {[$master getHeight] / 2}]
    set group_count [expr {([llength $points] + $tie_fanout - 1) / $tie_fanout}]
    set index 0
    foreach group [split_by_location $points $group_count] {
      set x 0
      set y 0
      foreach point $group {
        incr x [lindex $point 0]
        incr y [lindex $point 1]
      }
      set tie [odb::dbInst_create $block $master ${prefix}_$index]
      set net [odb::dbNet_create $block ${prefix}_${index}_net]
      $tie setLocation [expr {$x / [llength $group] - $half_width}] [expr {$y / [llength $group] - $half_height}]
      $tie setPlacementStatus PLACED
      [$tie findITerm $tie_pin] connect $net
      foreach point $group {
        [lindex $point 2] connect $net
      }
      incr index
    }
    set line [format "%-13s %5d tied pins: %5d tie cells before, %4d after" \
      $tie_master [llength $points] [llength $old_ties] $index]
    puts $line
    puts $ties_report $line
  }
  close $ties_report

  # buffer the ports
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
  repair_design -cap_margin $load_margin
  estimate_parasitics -placement
  repair_timing -setup -setup_margin $setup_margin
  global_connect
  detailed_placement
  optimize_mirroring
  check_placement -verbose
  estimate_parasitics -placement

  # check the grid now that every cell sits on a rail
  source flow/grid_check.tcl
  check_supply_grid place_grid 1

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
