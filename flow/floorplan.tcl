# Floorplan

set stage_input $::env(NETLIST)
source flow/common.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width 0.48
set row_height 3.78

# round a length up to a whole number of sites or rows
proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

# find instances of one master, sorted by name
proc instances_of {master_name} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend names [$inst getName]
    }
  }
  set found {}
  foreach name [lsort -dictionary $names] {
    lappend found [[ord::get_db_block] findInst $name]
  }
  return $found
}

set derivation {}
proc note {text} {
  lappend ::derivation $text
  puts $text
}

# Take the outline that both levels share. The outline step derived it from
# both synthesized netlists.
set outline_dir $::env(OUTLINE_DIR)
source $outline_dir/outline.tcl
set handle [open $outline_dir/outline.txt]
foreach line [split [string trimright [read $handle]] "\n"] {
  note $line
}
close $handle

if {$level eq "olc_chan"} {

  set w $outline_width
  set h $outline_height
  set die_width $w
  set die_height $h
  initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $w $h] \
    -core_area [list $core_margin_x $core_margin_y [expr {$w - $core_margin_x}] [expr {$h - $core_margin_y}]]

} else {

  # The partition's abstract must match the outline, or it is stale.
  set partition [$db findMaster olc_chan]
  set w [expr {[$partition getWidth] / double($dbu)}]
  set h [expr {[$partition getHeight] / double($dbu)}]
  if {abs($w - $outline_width) > 0.01 || abs($h - $outline_height) > 0.01} {
    utl::error FLW 15 [format "partition abstract is %.2f x %.2f um, the outline %.2f x %.2f um" $w $h $outline_width $outline_height]
  }
  set top_width [expr {4 * $w + 3 * $top_channel + 2 * $top_margin}]
  set top_height [expr {$top_width / 2.0}]
  set strip [expr {$top_height - $h - 2 * $top_margin}]
  if {$strip < $outline_strip_needed - 0.01} {
    utl::error FLW 16 [format "strip of %.2f um is under the %.2f um its logic needs" $strip $outline_strip_needed]
  }
  note [format "%-38s %7.2f x %7.2f um, strip %.2f um" "top floorplan" $top_width $top_height $strip]
  set die_width $top_width
  set die_height $top_height
  # Round the core outwards to the site and row grid, so that the partitions
  # and memories at the 10 um margin stay inside it.
  set core_x [expr {floor($top_margin / $site_width) * $site_width}]
  set core_y [expr {floor($top_margin / $row_height) * $row_height}]
  initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $top_width $top_height] \
    -core_area [list $core_x $core_y [expr {$top_width - $core_x}] [expr {$top_height - $core_y}]]
}

# set tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $site_width -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_routing_layers -signal $min_routing_layer-$max_routing_layer

set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]

# place one macro exactly and fix it
proc put_macro {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  puts [format "placed %-40s %-4s at %8.2f %8.2f" [$inst getName] $orient $x $y]
}

if {$level eq "olc_chan"} {

  # Memory B sits flush with the south edge, pins up; memory A sits one RMW
  # channel above it, pins down, so both pin rows face the channel.
  set memories [instances_of $lag_memory]
  if {[llength $memories] != 2} {
    utl::error FLW 10 "expected two $lag_memory instances, found [llength $memories]"
  }
  lassign $memories memory_a memory_b
  set memory [$db findMaster $lag_memory]
  set memory_width [expr {[$memory getWidth] / double($dbu)}]
  set memory_height [expr {[$memory getHeight] / double($dbu)}]
  set memory_x [expr {$core_lx + [snap_up [expr {($core_ux - $core_lx - $memory_width) / 2.0}] $site_width]}]
  set channel_bottom [expr {$core_ly + [snap_up [expr {$memory_height + $macro_halo}] $row_height]}]
  set channel_top [expr {$channel_bottom + [snap_up $rmw_channel_min $row_height]}]
  set memory_a_y [expr {$channel_top + $macro_halo}]
  put_macro $memory_b $memory_x $core_ly MX
  put_macro $memory_a $memory_x $memory_a_y R0
  note [format "memory A %s R0 at y %.2f, memory B %s MX at y %.2f" [$memory_a getName] $memory_a_y [$memory_b getName] $core_ly]
  note [format "RMW channel                 %7.2f um of rows, corridors %.1f um" [expr {$channel_top - $channel_bottom}] [expr {$memory_x - $macro_halo - $core_lx}]]

} else {

  # partitions in a row at the bottom, one history memory above each
  set partitions [instances_of olc_chan]
  set histories [instances_of $history_memory]
  if {[llength $partitions] != 4 || [llength $histories] != 4} {
    utl::error FLW 11 "expected four partitions and four history memories"
  }
  set history [$db findMaster $history_memory]
  set history_width [expr {[$history getWidth] / double($dbu)}]
  set history_height [expr {[$history getHeight] / double($dbu)}]
  for {set index 0} {$index < 4} {incr index} {
    set x [expr {$top_margin + $index * ($w + $top_channel)}]
    put_macro [lindex $partitions $index] $x $top_margin R0
    set history_x [expr {$x + [snap_up [expr {($w - $history_width) / 2.0}] $site_width]}]
    put_macro [lindex $histories $index] $history_x [expr {$core_uy - $history_height}] R0
  }
}

# cut rows under the macros and their halos
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width 20

# list the bits of a port, lowest index first
proc port_bits {base} {
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {$name eq $base} {
      lappend bits [list -1 $name]
    } elseif {[string first "$base\[" $name] == 0 && [regexp {\[(\d+)\]$} $name -> index]} {
      lappend bits [list $index $name]
    }
  }
  if {[llength $bits] == 0} {
    utl::error FLW 12 "pin plan names $base, which is no port"
  }
  set names {}
  foreach bit [lsort -integer -index 0 $bits] {
    lappend names [lindex $bit 1]
  }
  return $names
}

# Spread each group of pins over its share of the edge. West and east pins of
# the top stay within the strip's height.
set horizontal_edges {north south}
foreach group $pin_plan {
  lassign $group side start end ports
  set names {}
  foreach port $ports {
    lappend names {*}[port_bits $port]
  }
  if {$side in $horizontal_edges} {
    set span_lo 0.0
    set span_hi $die_width
    set track $site_width
    set layer $pin_layer
    set size {0.24 1.0}
  } else {
    set span_lo [expr {$level eq "olc_chan" ? 0.0 : $top_margin + $h + $macro_halo}]
    set span_hi [expr {$level eq "olc_chan" ? $die_height : $die_height - $top_margin}]
    set track 0.42
    set layer $pin_layer_horizontal
    set size {1.0 0.24}
  }
  set lo [expr {$span_lo + $start * ($span_hi - $span_lo)}]
  set hi [expr {$span_lo + $end * ($span_hi - $span_lo)}]
  set pitch [expr {($hi - $lo) / [llength $names]}]
  if {$pitch < 2 * $track} {
    utl::error FLW 13 "[llength $names] pins do not fit between $lo and $hi um on the $side edge"
  }
  set position [expr {$lo + $pitch / 2.0}]
  foreach name $names {
    set along [expr {round($position / $track) * $track}]
    switch $side {
      north {set location [list $along [expr {$die_height - 0.5}]]}
      south {set location [list $along 0.5]}
      west {set location [list 0.5 $along]}
      east {set location [list [expr {$die_width - 0.5}] $along]}
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    set position [expr {$position + $pitch}]
  }
  note [format "%-5s pins %5.1f to %6.1f um, pitch %.2f um: %s" $side $lo $hi $pitch $ports]
}

# every port must have a place
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  utl::error FLW 14 "ports left out of the pin plan: $unplaced"
}

# Give every tied pin its own tie cell for global placement, which then
# places each one beside its pin. Placement shares them out afterwards.
foreach tie {sg13g2_tielo/L_LO sg13g2_tiehi/L_HI} {
  set lib_cell [lindex [get_lib_cells [file dirname $tie]] 0]
  set library [get_name [get_property $lib_cell library]]
  repair_tie_fanout -separation 0 $library/$tie
}

# record the derivation and write the floorplan
set report [open $report_dir/floorplan.txt w]
puts $report [join $derivation "\n"]
close $report
report_design_area
write_db $build_dir/2_floorplan.odb
