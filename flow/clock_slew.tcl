# Clock slew repair

# Hold every clock net's loads to a slew limit at the slow corner in two
# passes: first upsize the clock buffer of each net with a load over the
# limit, then drive each register clock pin still over it from a buffer of
# its own beside the register.
proc clock_load_slews {net} {
  set driver [$net getFirstOutput]
  set slews {}
  foreach iterm [$net getITerms] {
    if {$iterm eq $driver || ![$iterm isInputSignal]} {
      continue
    }
    set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {$pin ne ""} {
      lappend slews [list $iterm [get_property $pin slew_max]]
    }
  }
  return $slews
}
proc repair_clock_slew {limit prefix {redrive 1}} {
  global block clock_slew_buffer
  set upsized 0
  set redriven 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} {
      continue
    }
    set worst 0.0
    foreach entry [clock_load_slews $net] {
      set worst [expr {max($worst, [lindex $entry 1])}]
    }
    if {$worst <= $limit} {
      continue
    }
    set inst [[$net getFirstOutput] getInst]
    set inst_name [$inst getName]
    if {![regexp {^(sg13g2_buf)_(\d+)$} [[$inst getMaster] getName] -> base drive]} {
      continue
    }
    foreach stronger {2 4 8 16} {
      if {$stronger > $drive && [get_lib_cells -quiet */${base}_$stronger] ne ""} {
        puts [format "clock net %s: %.3f ns at its loads, upsizing %s to %s_%d" [$net getName] $worst $inst_name $base $stronger]
        replace_cell $inst_name ${base}_$stronger
        incr upsized
        break
      }
    }
  }
  if {!$redrive} {
    return "$upsized clock buffers upsized"
  }
  set master [[ord::get_db] findMaster $clock_slew_buffer]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} {
      continue
    }
    foreach entry [clock_load_slews $net] {
      lassign $entry iterm slew
      set load [$iterm getInst]
      if {$slew <= $limit || [[$load getMaster] isBlock] || [$load findITerm SCD] eq "NULL"} {
        continue
      }
      set buffer [odb::dbInst_create $block $master ${prefix}clock_slew_buffer_$redriven]
      set pin_net [odb::dbNet_create $block ${prefix}clock_slew_$redriven]
      $pin_net setSigType CLOCK
      $iterm disconnect
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $pin_net
      $iterm connect $pin_net
      lassign [$load getLocation] x y
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      puts [format "clock pin %s/%s: %.3f ns, driven from %s beside it" [$load getName] [[$iterm getMTerm] getName] $slew [$buffer getName]]
      incr redriven
    }
  }
  return "$upsized clock buffers upsized, $redriven register clock pins given a buffer"
}

# Size each tree buffer for the span of its net, so that no stage drives a
# wire whose delay the placement estimate cannot predict: a buffer of drive
# N reaches N times reach_per_drive (um, driver to farthest load). Loads
# beyond the strongest buffer's reach move behind a chain of such buffers,
# one for each reach of distance, toward their centre.
proc size_clock_drivers {reach_per_drive prefix} {
  global block
  set dbu [$block getDbUnitsPerMicron]
  set strongest 16
  set reach [expr {$strongest * $reach_per_drive}]
  set upsized 0
  set chained 0
  set index 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    if {![regexp {^(sg13g2_buf)_(\d+)$} [[$inst getMaster] getName] -> base drive]} {
      continue
    }
    set driver_box [$driver getBBox]
    set driver_x [expr {([$driver_box xMin] + [$driver_box xMax]) / 2}]
    set driver_y [expr {([$driver_box yMin] + [$driver_box yMax]) / 2}]
    set far 0.0
    set beyond {}
    foreach iterm [$net getITerms] {
      if {$iterm eq $driver || ![$iterm isInputSignal]} {
        continue
      }
      set box [$iterm getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set distance [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / double($dbu)}]
      set far [expr {max($far, $distance)}]
      if {$distance > $reach} {
        lappend beyond [list $iterm $x $y]
      }
    }

    # chain the loads beyond reach
    if {[llength $beyond] > 0} {
      set sum_x 0
      set sum_y 0
      foreach entry $beyond {
        incr sum_x [lindex $entry 1]
        incr sum_y [lindex $entry 2]
      }
      set centre_x [expr {$sum_x / [llength $beyond]}]
      set centre_y [expr {$sum_y / [llength $beyond]}]
      set distance [expr {(abs($centre_x - $driver_x) + abs($centre_y - $driver_y)) / double($dbu)}]
      set count [expr {max(1, int(ceil($distance / $reach)))}]
      set master [[ord::get_db] findMaster ${base}_$strongest]
      set input $net
      for {set stage 1} {$stage <= $count} {incr stage} {
        set buffer [odb::dbInst_create $block $master ${prefix}clock_reach_buffer_$index]
        set output [odb::dbNet_create $block ${prefix}clock_reach_$index]
        $output setSigType CLOCK
        [$buffer findITerm A] connect $input
        [$buffer findITerm X] connect $output
        set x [expr {$driver_x + ($centre_x - $driver_x) * $stage / $count - [$master getWidth] / 2}]
        set y [expr {$driver_y + ($centre_y - $driver_y) * $stage / $count - [$master getHeight] / 2}]
        $buffer setLocation [expr {int($x)}] [expr {int($y)}]
        $buffer setPlacementStatus PLACED
        set input $output
        incr index
      }
      foreach entry $beyond {
        set iterm [lindex $entry 0]
        $iterm disconnect
        $iterm connect $input
      }
      puts [format "clock net %s: %d loads beyond %.0f um, behind %d buffers" [$net getName] [llength $beyond] $reach $count]
      incr chained
      set far [expr {min($far, $reach)}]
    }

    # size the driver for the rest
    set size $strongest
    foreach candidate {2 4 8 16} {
      if {$candidate * $reach_per_drive >= $far} {
        set size $candidate
        break
      }
    }
    if {$size > $drive} {
      puts [format "clock net %s: loads up to %.0f um away, upsizing %s to %s_%d" [$net getName] $far \
        [$inst getName] $base $size]
      replace_cell [$inst getName] ${base}_$size
      incr upsized
    }
  }
  return "$upsized clock buffers upsized for their reach, $chained nets chained"
}

# Clock nets whose farthest load lies beyond their driver's reach, each as
# {net driver master distance}, for the tree step's report
proc clock_reach_misses {reach_per_drive} {
  global block
  set dbu [$block getDbUnitsPerMicron]
  set misses {}
  foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {[$net getSigType] ne "CLOCK" || $driver eq "NULL"} {
      continue
    }
    set master [[$driver getInst] getMaster]
    if {![regexp {^sg13g2_buf_(\d+)$} [$master getName] -> drive]} {
      continue
    }
    set driver_box [$driver getBBox]
    set far 0.0
    foreach iterm [$net getITerms] {
      if {$iterm eq $driver || ![$iterm isInputSignal]} {
        continue
      }
      set box [$iterm getBBox]
      set distance [expr {(abs([$box xMin] + [$box xMax] - [$driver_box xMin] - [$driver_box xMax])
        + abs([$box yMin] + [$box yMax] - [$driver_box yMin] - [$driver_box yMax])) / 2.0 / $dbu}]
      set far [expr {max($far, $distance)}]
    }
    if {$far > $drive * $reach_per_drive} {
      lappend misses [list [$net getName] [[$driver getInst] getName] [$master getName] $far]
    }
  }
  return $misses
}
