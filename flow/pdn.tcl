# Power grid

set stage_input $::env(BUILD_DIR)/2_scan.odb
source flow/common.tcl
set row_height 3.78

# connect supply pins of cells, memories and partitions
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Metal5 straps start 1.44 um above a row's lower rail. Straps centred on a
# rail or on a row left whole sets of rails without vias (PDN-0179), because
# pdngen dropped the rail-to-TopMetal1 stacks that met them.
set strap5_offset [expr {2 * $row_height + 1.44}]
set strap5_spacing [expr {$strap5_pitch / 2.0 - $strap5_width}]
set strap_tm1_spacing [expr {$strap_tm1_pitch / 2.0 - $strap_tm1_width}]

# cell grid: rails, Metal5 straps, TopMetal1 straps
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer Metal5 -width $strap5_width -pitch $strap5_pitch \
  -offset $strap5_offset -spacing $strap5_spacing
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_tm1_width -pitch $strap_tm1_pitch \
  -offset [expr {$strap_tm1_pitch / 4.0}] -spacing $strap_tm1_spacing
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# top: TopMetal2 straps over the whole die, joined to each partition's
# TopMetal1 straps from above
if {$level eq "olc_top"} {
  add_pdn_stripe -grid core -layer TopMetal2 -width $strap_tm2_width -pitch $strap_tm2_pitch \
    -offset [expr {$strap_tm2_pitch / 4.0}] -spacing [expr {$strap_tm2_pitch / 2.0 - $strap_tm2_width}] \
    -extend_to_boundary
  add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

  # Join the TopMetal2 straps over the partitions to those of the strip with
  # a TopMetal1 strap of each supply down each channel, so that each supply
  # is one piece on the die and not only at the package. The core grid's own
  # straps stand VSS first, centred at the offset, then VDD; where one of
  # them falls in a channel it serves. The other is added 2 um clear of it.
  # pdngen takes a strap's offset modulo its pitch, so each added strap gets
  # a pitch wider than the die. At the frozen outline the core VDD strap fell
  # in each channel and the pair that the flow asked was laid nowhere: the
  # top's VSS came out in two pieces (run route-3).
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core_x [expr {[[$block getCoreArea] xMin] / double($dbu)}]
  set edges {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "olc_chan"} {
      lappend edges [list [expr {[[$inst getBBox] xMin] / double($dbu)}] [expr {[[$inst getBBox] xMax] / double($dbu)}]]
    }
  }
  set edges [lsort -real -index 0 $edges]
  set die_width [expr {[[$block getDieArea] dx] / double($dbu)}]
  set tm1_offset [expr {$strap_tm1_pitch / 4.0}]
  set core_lefts [list VSS [expr {$core_x + $tm1_offset - $strap_tm1_width / 2.0}] \
    VDD [expr {$core_x + $tm1_offset + $strap_tm1_width / 2.0 + $strap_tm1_spacing}]]
  set clearance 2.0
  for {set index 1} {$index < [llength $edges]} {incr index} {
    set gap_start [lindex $edges [expr {$index - 1}] 1]
    set gap_end [lindex $edges $index 0]
    # the core straps that reach into this channel
    set taken {}
    set present {}
    foreach {net left} $core_lefts {
      set k [expr {int(floor(($gap_start - $left) / $strap_tm1_pitch))}]
      for {set j $k} {$j <= $k + 1} {incr j} {
        set x [expr {$left + $j * $strap_tm1_pitch}]
        if {$x + $strap_tm1_width > $gap_start && $x < $gap_end} {
          lappend taken [list $x [expr {$x + $strap_tm1_width}]]
          lappend present $net
        }
      }
    }
    foreach net {VSS VDD} {
      if {$net in $present} {
        puts [format "channel %d: the core grid's %s strap serves" $index $net]
        continue
      }
      # the place in the channel farthest from its edges and the straps there
      set best ""
      for {set x [expr {$gap_start + 1.0}]} {$x + $strap_tm1_width <= $gap_end - 1.0} {set x [expr {$x + 0.5}]} {
        set room [expr {min($x - $gap_start, $gap_end - $x - $strap_tm1_width)}]
        foreach span $taken {
          lassign $span left right
          set room [expr {min($room, max($left - ($x + $strap_tm1_width), $x - $right))}]
        }
        if {$best eq "" || $room > [lindex $best 1]} {
          set best [list $x $room]
        }
      }
      lassign $best x room
      if {$best eq "" || $room < $clearance} {
        utl::error FLW 72 [format "no room for a %s strap in channel %d (%.2f to %.2f um)" $net $index $gap_start $gap_end]
      }
      add_pdn_stripe -grid core -layer TopMetal1 -nets $net -width $strap_tm1_width \
        -pitch [expr {2 * $die_width}] -offset [expr {$x + $strap_tm1_width / 2.0 - $core_x}] -number_of_straps 1
      lappend taken [list $x [expr {$x + $strap_tm1_width}]]
      puts [format "channel %d: %s strap at %.2f um, %.2f um clear" $index $net $x $room]
    }
  }

  define_pdn_grid -name partition -macro -cells olc_chan -grid_over_boundary
  add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}
}

# memory grid: Metal5 straps across the memories' Metal4 supply pins
foreach master $macro_masters {
  if {![string match RM_IHPSG13_* $master]} {
    continue
  }
  define_pdn_grid -name memory_$master -macro -cells $master -grid_over_boundary
  add_pdn_stripe -grid memory_$master -layer Metal5 -width $macro_strap5_width \
    -pitch $macro_strap5_pitch -offset [expr {$macro_strap5_pitch / 4.0}] \
    -spacing [expr {$macro_strap5_pitch / 2.0 - $macro_strap5_width}]
  add_pdn_connect -grid memory_$master -layers {Metal4 Metal5}
  add_pdn_connect -grid memory_$master -layers {Metal5 TopMetal1}
}

pdngen -failed_via_report $report_dir/pdn_failed_vias.rpt

# check that both supplies form one grid that reaches every macro
source flow/grid_check.tcl
check_supply_grid pdn 0
write_db $build_dir/3_pdn.odb
