# Stand-in spare group on a final partition

set stage_input $::env(STANDIN_START)
set ::clock_tree_built 1
source flow/common.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# group g0, about the partition's centre
set group g0
set centre_x [expr {round(620.0 * $dbu)}]
set centre_y [expr {round(790.0 * $dbu)}]
set window_half_width [expr {round(75.0 * $dbu)}]
set window_half_height [expr {round(20.0 * $dbu)}]
set members {
  inv0 sg13g2_inv_2 inv1 sg13g2_inv_2 inv2 sg13g2_inv_2 inv3 sg13g2_inv_2
  buf0 sg13g2_buf_2 buf1 sg13g2_buf_2
  nand0 sg13g2_nand2_2 nand1 sg13g2_nand2_2
  nor0 sg13g2_nor2_2 nor1 sg13g2_nor2_2
  mux0 sg13g2_mux2_2
  flop0 sg13g2_sdfrbpq_1 flop1 sg13g2_sdfrbpq_1
}
set high_pins {RESET_B}
set tie_fanout_limit 8

# note every instance and where it stands
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}

# clear the fill cells inside the window
set cleared [dict create]
foreach inst [$block getInsts] {
  if {[lsearch -exact $fill_cells [[$inst getMaster] getName]] < 0} {
    continue
  }
  set box [$inst getBBox]
  if {abs([$box xMin] - $centre_x) <= $window_half_width && abs([$box xMax] - $centre_x) <= $window_half_width
      && abs([$box yMin] - $centre_y) <= $window_half_height && abs([$box yMax] - $centre_y) <= $window_half_height} {
    dict set cleared [$inst getName] 1
    odb::dbInst_destroy $inst
  }
}
puts "cleared [dict size $cleared] fill cells"

# start an incremental global route around the changes
global_route -start_incremental

# hold every other cell in place while the group is legalized
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}

# create the group's cells at the window's centre
set spares {}
foreach {kind master_name} $members {
  set master [[ord::get_db] findMaster $master_name]
  set inst [odb::dbInst_create $block $master spare_${group}_$kind]
  $inst setLocation $centre_x $centre_y
  $inst setPlacementStatus PLACED
  lappend spares $inst
}

# tie every input, at most tie_fanout_limit pins on a tie cell
set low_pins {}
set high_pin_list {}
foreach inst $spares {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[lsearch -exact $high_pins [[$iterm getMTerm] getName]] >= 0} {
      lappend high_pin_list $iterm
    } else {
      lappend low_pins $iterm
    }
  }
}
set ties {}
foreach {level_name master_name output pins} [list low sg13g2_tielo L_LO $low_pins high sg13g2_tiehi L_HI $high_pin_list] {
  set master [[ord::get_db] findMaster $master_name]
  set index 0
  for {set first 0} {$first < [llength $pins]} {incr first $tie_fanout_limit} {
    set tie [odb::dbInst_create $block $master spare_${group}_tie${level_name}$index]
    $tie setLocation $centre_x $centre_y
    $tie setPlacementStatus PLACED
    lappend spares $tie
    set net [odb::dbNet_create $block spare_${group}_${level_name}$index]
    [$tie findITerm $output] connect $net
    foreach iterm [lrange $pins $first [expr {$first + $tie_fanout_limit - 1}]] {
      $iterm connect $net
    }
    incr index
  }
}
puts "group $group: [llength $spares] cells, [llength $low_pins] inputs low, [llength $high_pin_list] high"

# legalize the group alone, then release the others
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
foreach inst $spares {
  lassign [$inst getLocation] x y
  puts [format "%-22s %-18s at %8.2f %8.2f" [$inst getName] [[$inst getMaster] getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# refill the window and connect supplies
filler_placement $fill_cells
global_connect
check_placement -verbose

# check that only fill cells in the window changed
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cleared $name]} {
    continue
  }
  if {[dict exists $before $name] && [dict get $before $name] ne [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]} {
    puts "moved: $name"
    incr moved
  }
}
if {$moved > 0} {
  utl::error FLW 110 "$moved cells outside the group moved"
}

# route the tie nets
global_route -end_incremental
proc route_details {} {
  global report_dir route_end_iteration
  detailed_route -output_drc $report_dir/standin_drc.rpt -droute_end_iter $route_end_iteration -verbose 1
}
route_details

# Repair antennas with jumpers, since every free site holds fill.
for {set round 1} {$round <= 2} {incr round} {
  set violations [check_antennas -report_violating_nets]
  puts "antenna round $round: $violations nets over the ratio"
  if {$violations == 0} {
    break
  }
  repair_antennas $antenna_cell -jumper_only -iterations $antenna_iterations -ratio_margin $antenna_ratio_margin
  route_details
}
set markers [drt::detailed_route_num_drvs]
set antenna_nets [check_antennas -report_violating_nets]
puts "router markers $markers, antenna nets $antenna_nets"
if {$markers > 0 || $antenna_nets > 0} {
  write_db $build_dir/standin_failed.odb
  utl::error FLW 111 "the stand-in group routed with $markers markers and $antenna_nets antenna nets"
}

write_db $build_dir/9_final.odb
write_def $build_dir/9_final.def
write_verilog -remove_cells $fill_cells $build_dir/9_final.v
