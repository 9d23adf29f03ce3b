# Spare cell groups

# The placement stage sources this before global placement, so that the
# groups are fixed obstacles for it. Every spare carries the name prefix
# spare_ (see the integration notes): spare_<group>_<kind>_<n>, with the tie
# cells as spare_<group>_tie_lo_<n> and spare_<group>_tie_hi_<n> on nets
# spare_<group>_lo_<n> and spare_<group>_hi_<n>.
set spare_db [ord::get_db]
set spare_block [ord::get_db_block]
set spare_dbu [$spare_block getDbUnitsPerMicron]

# check that no design cell already uses the prefix
foreach inst [$spare_block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    utl::error FLW 90 "[$inst getName] already carries the spare prefix"
  }
}

# kind of a spare: the master's name without the library prefix and drive
proc spare_kind {master_name} {
  switch $master_name {
    sg13g2_tielo {return tie_lo}
    sg13g2_tiehi {return tie_hi}
  }
  regsub {^sg13g2_} $master_name {} kind
  regsub {_\d+$} $kind {} kind
  return $kind
}

# input pins of a master, supplies aside
proc spare_inputs {master} {
  set pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] eq "INPUT"} {
      lappend pins [$mterm getName]
    }
  }
  return $pins
}

# Lay out one group: each row of spare_rows gets its tie cells at its west
# end, ceil(inputs / tie_fanout) of each kind, then its cells. The pins in
# spare_high_pins (the flops' RESET_B) are tied high, as on every design
# flop, and all others low. Widths in dbu.
set tie_low [$spare_db findMaster sg13g2_tielo]
set tie_high [$spare_db findMaster sg13g2_tiehi]
set spare_layout {}
set group_width 0
foreach row_cells $spare_rows {
  set low_inputs 0
  set high_inputs 0
  set masters {}
  foreach name $row_cells {
    set master [$spare_db findMaster $name]
    if {$master eq "NULL"} {
      utl::error FLW 91 "spare cell $name is no master in the library"
    }
    foreach pin [spare_inputs $master] {
      if {$pin in $spare_high_pins} {
        incr high_inputs
      } else {
        incr low_inputs
      }
    }
    lappend masters $master
  }
  set row_masters [concat \
    [lrepeat [expr {($low_inputs + $tie_fanout - 1) / $tie_fanout}] $tie_low] \
    [lrepeat [expr {($high_inputs + $tie_fanout - 1) / $tie_fanout}] $tie_high] $masters]
  set width 0
  foreach master $row_masters {
    incr width [$master getWidth]
  }
  set group_width [expr {max($group_width, $width)}]
  lappend spare_layout $row_masters
}
set row_height [[lindex [$spare_block getRows] 0] getSite]
set row_height [$row_height getHeight]
set site_width [[[lindex [$spare_block getRows] 0] getSite] getWidth]
set group_height [expr {[llength $spare_layout] * $row_height}]

# Find the slots where a group fits: runs of as many vertically adjacent row
# segments as the group has rows, over their shared x range. Rows are cut
# around the macros and their halos, so a slot clears every macro and, at the
# top, every partition.
set rows_by_y [dict create]
foreach row [$spare_block getRows] {
  set box [$row getBBox]
  dict lappend rows_by_y [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set slots {}
foreach y [lsort -integer [dict keys $rows_by_y]] {
  set spans {}
  foreach segment [dict get $rows_by_y $y] {
    lappend spans [list [lindex $segment 0] [lindex $segment 1] [list [lindex $segment 2]]]
  }
  for {set above 1} {$above < [llength $spare_layout]} {incr above} {
    set upper_y [expr {$y + $above * $row_height}]
    if {![dict exists $rows_by_y $upper_y]} {
      set spans {}
      break
    }
    set joined {}
    foreach span $spans {
      lassign $span low high orients
      foreach segment [dict get $rows_by_y $upper_y] {
        set shared_low [expr {max($low, [lindex $segment 0])}]
        set shared_high [expr {min($high, [lindex $segment 1])}]
        if {$shared_high - $shared_low >= $group_width} {
          lappend joined [list $shared_low $shared_high [concat $orients [list [lindex $segment 2]]]]
        }
      }
    }
    set spans $joined
  }
  foreach span $spans {
    lassign $span low high orients
    if {$high - $low >= $group_width} {
      lappend slots [list $low $high $y $orients]
    }
  }
}
if {[llength $slots] == 0} {
  utl::error FLW 92 "no rows can take a spare group of [expr {$group_width / double($spare_dbu)}] um"
}

# Place a group as near a point as the slots and the other groups allow.
# Returns {distance x y orients} of the lower left corner, or "".
set spare_boxes {}
set spare_gap [expr {round(5.0 * $spare_dbu)}]
proc spare_site {x y} {
  global slots spare_boxes spare_gap group_width group_height site_width row_height
  set best ""
  foreach slot $slots {
    lassign $slot low high slot_y orients
    set left [expr {$x - $group_width / 2}]
    set left [expr {max($low, min($high - $group_width, $left))}]
    set left [expr {$low + (($left - $low) / $site_width) * $site_width}]
    set distance [expr {abs($left + $group_width / 2 - $x) + abs($slot_y + $group_height / 2 - $y)}]
    if {$best ne "" && $distance >= [lindex $best 0]} {
      continue
    }
    set clear 1
    foreach box $spare_boxes {
      lassign $box box_left box_bottom box_right box_top
      if {$left < $box_right + $spare_gap && $box_left < $left + $group_width + $spare_gap &&
          $slot_y < $box_top + $spare_gap && $box_bottom < $slot_y + $group_height + $spare_gap} {
        set clear 0
        break
      }
    }
    if {$clear} {
      set best [list $distance $left $slot_y $orients]
    }
  }
  return $best
}

# Build one group at a site, fixed, with every input on a tie cell.
set spare_groups {}
proc spare_group {site} {
  global spare_block spare_layout spare_boxes spare_groups spare_high_pins tie_fanout group_width group_height \
    row_height
  lassign $site distance left bottom orients
  set group [llength $spare_groups]
  set counts [dict create]
  set y $bottom
  foreach row_masters $spare_layout orient $orients {
    set x $left
    set ties [dict create lo {} hi {}]
    set inputs [dict create lo {} hi {}]
    foreach master $row_masters {
      set kind [spare_kind [$master getName]]
      set index [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
      dict set counts $kind [expr {$index + 1}]
      set inst [odb::dbInst_create $spare_block $master spare_${group}_${kind}_$index]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      incr x [$master getWidth]
      if {$kind in {tie_lo tie_hi}} {
        set value [string range $kind 4 end]
        set net [odb::dbNet_create $spare_block spare_${group}_${value}_$index]
        [$inst findITerm [expr {$value eq "lo" ? "L_LO" : "L_HI"}]] connect $net
        dict lappend ties $value $net
      } else {
        foreach pin [spare_inputs $master] {
          dict lappend inputs [expr {$pin in $spare_high_pins ? "hi" : "lo"}] [$inst findITerm $pin]
        }
      }
    }
    foreach value {lo hi} {
      set index 0
      foreach iterm [dict get $inputs $value] {
        $iterm connect [lindex [dict get $ties $value] [expr {$index / $tie_fanout}]]
        incr index
      }
    }
    incr y $row_height
  }
  lappend spare_boxes [list $left $bottom [expr {$left + $group_width}] [expr {$bottom + $group_height}]]
  lappend spare_groups [list [expr {$left + $group_width / 2}] [expr {$bottom + $group_height / 2}]]
}

# Seed the groups on a diamond lattice: points spare_step apart in x and y
# where the column and row indices add up to an even number, whose diamonds
# of Manhattan radius spare_step tile the core. A point whose nearest slot is
# over half a step away (over a macro or a partition) is dropped, and the
# coverage pass below fills any gap it leaves.
set core [$spare_block getCoreArea]
set step [expr {round($spare_step * $spare_dbu)}]
for {set row_index 0} {[$core yMin] + $row_index * $step - $step / 2 < [$core yMax]} {incr row_index} {
  for {set column 0} {[$core xMin] + $column * $step - $step / 2 < [$core xMax]} {incr column} {
    if {($row_index + $column) % 2 != 0} {
      continue
    }
    set x [expr {[$core xMin] + $step / 2 + $column * $step}]
    set y [expr {[$core yMin] + $step / 2 + $row_index * $step}]
    set site [spare_site $x $y]
    if {$site ne "" && [lindex $site 0] <= $step / 2} {
      spare_group $site
    }
  }
}
set seeded [llength $spare_groups]

# Cover every row: any point on a row's centre line, taken every 10 um,
# that lies farther than spare_reach less a 10 um margin from every group
# gets a group of its own. The margin covers the sampling step and the
# register's own width, since any register sits on a row.
set reach [expr {round(($spare_reach - 10.0) * $spare_dbu)}]
set sample_step [expr {round(10.0 * $spare_dbu)}]
foreach y [lsort -integer [dict keys $rows_by_y]] {
  set centre_y [expr {$y + $row_height / 2}]
  foreach segment [dict get $rows_by_y $y] {
    lassign $segment low high
    for {set x $low} {$x <= $high} {incr x $sample_step} {
      set covered 0
      foreach group $spare_groups {
        if {abs([lindex $group 0] - $x) + abs([lindex $group 1] - $centre_y) <= $reach} {
          set covered 1
          break
        }
      }
      if {!$covered} {
        set site [spare_site $x $centre_y]
        if {$site eq ""} {
          utl::error FLW 93 "no room for a spare group near [expr {$x / double($spare_dbu)}] [expr {$centre_y / double($spare_dbu)}] um"
        }
        spare_group $site
      }
    }
  }
}

# Join the supply pins, then keep repair, sizing and buffering off the
# spares. The flags go on last, because the database refuses to connect a
# pin of a dont_touch cell.
global_connect
set spare_area 0.0
set spare_count 0
foreach inst [$spare_block getInsts] {
  if {![string match spare_* [$inst getName]]} {
    continue
  }
  $inst setDoNotTouch 1
  set master [$inst getMaster]
  set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight] / double($spare_dbu * $spare_dbu)}]
  incr spare_count
}
foreach net [$spare_block getNets] {
  if {[string match spare_* [$net getName]]} {
    $net setDoNotTouch 1
  }
}

# report the groups
set spare_report [open $report_dir/spares.txt w]
set line [format "spares: %d groups (%d on the lattice, %d to cover rows), %d cells, %.0f um2, group %.2f x %.2f um" \
  [llength $spare_groups] $seeded [expr {[llength $spare_groups] - $seeded}] $spare_count $spare_area \
  [expr {$group_width / double($spare_dbu)}] [expr {$group_height / double($spare_dbu)}]]
puts $line
puts $spare_report $line
set group 0
foreach centre $spare_groups {
  puts $spare_report [format "spare_%d  centre %9.2f %9.2f um" $group [expr {[lindex $centre 0] / double($spare_dbu)}] \
    [expr {[lindex $centre 1] / double($spare_dbu)}]]
  incr group
}
close $spare_report
