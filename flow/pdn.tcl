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

  # Join the TopMetal2 straps over the partitions to those of the strip
  # with a pair of TopMetal1 straps down each channel. Without them the two
  # sets meet only through the partitions' own pins, which the grid check
  # does not follow.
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
  for {set index 1} {$index < [llength $edges]} {incr index} {
    set gap_start [lindex $edges [expr {$index - 1}] 1]
    set gap_end [lindex $edges $index 0]
    set pair_width [expr {2 * $strap_tm1_width + $channel_strap_spacing}]
    set offset [expr {($gap_start + $gap_end - $pair_width) / 2.0 - $core_x}]
    add_pdn_stripe -grid core -layer TopMetal1 -width $strap_tm1_width -spacing $channel_strap_spacing \
      -pitch [expr {2 * $pair_width}] -offset $offset -number_of_straps 1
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
