# Clock tree balancing and scan order by the tree's leaves, sourced by the
# clock tree stage where the level's configuration sets clock_pad_window.
#
# The tree builder builds one tree under each clock gate and balances the
# gated trees against the rest with its own estimate. In release 1.0 the
# top's clk registers spread over 0.65 ns at slow: 0.02 ns inside a leaf at
# most, but from 1.97 to 2.62 ns between leaves. This step measures every
# register's arrival and delays each subtree whose registers come early, at
# the highest cell whose whole subtree is early enough, by a chain of small
# buffers ahead of that cell's clock input.

# Walk one clock's tree from its port. Returns a dict: cells (tree cell
# name -> parent cell name, "" under the port), children (cell -> cells),
# sinks (cell -> register clock pins that it drives), order (cells, parents
# first).
proc clock_tree_walk {port} {
  global block
  set cells [dict create]
  set children [dict create]
  set sinks [dict create]
  set order {}
  set pending [list [list [[$block findBTerm $port] getNet] ""]]
  while {[llength $pending] > 0} {
    lassign [lindex $pending 0] net parent
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[regexp {^sg13g2_buf_\d+$} $master] && $pin eq "A"} {
        set output [[$inst findITerm X] getNet]
      } elseif {[string match *lgcp* $master] && $pin eq "CLK"} {
        set output [[$inst findITerm GCLK] getNet]
      } elseif {[$inst findITerm SCD] ne "NULL" && $pin eq "CLK"} {
        dict lappend sinks $parent $iterm
        continue
      } else {
        continue
      }
      set name [$inst getName]
      dict set cells $name $parent
      dict lappend children $parent $name
      lappend order $name
      if {$output ne "NULL"} {
        lappend pending [list $output $name]
      }
    }
  }
  return [dict create cells $cells children $children sinks $sinks order $order]
}

# every register clock pin's arrival at the slow corner, in ns, by the
# database name inst/pin
proc register_arrivals {clock} {
  global slow
  lassign [::clock_arrival::measure $clock] name pins means
  set arrivals [dict create]
  dict for {pin times} $pins {
    dict set arrivals [string map {\\ {}} [get_full_name $pin]] [expr {[dict get $times $slow] * 1e9}]
  }
  return $arrivals
}

# earliest and latest register under each cell of a walked tree
proc subtree_bounds {tree arrivals} {
  set bounds [dict create]
  foreach name [lreverse [dict get $tree order]] {
    set low ""
    set high ""
    if {[dict exists $tree sinks $name]} {
      foreach iterm [dict get $tree sinks $name] {
        set key [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        if {![dict exists $arrivals $key]} {
          continue
        }
        set value [dict get $arrivals $key]
        if {$low eq "" || $value < $low} { set low $value }
        if {$high eq "" || $value > $high} { set high $value }
      }
    }
    if {[dict exists $tree children $name]} {
      foreach child [dict get $tree children $name] {
        if {![dict exists $bounds $child]} {
          continue
        }
        lassign [dict get $bounds $child] child_low child_high
        if {$low eq "" || $child_low < $low} { set low $child_low }
        if {$high eq "" || $child_high > $high} { set high $child_high }
      }
    }
    if {$low ne ""} {
      dict set bounds $name [list $low $high]
    }
  }
  return $bounds
}

# put a chain of count buffers ahead of a tree cell's clock input
set clock_pad_index 0
proc pad_cell {name count} {
  global block
  set inst [$block findInst $name]
  set input [$inst findITerm A]
  if {$input eq "NULL" || [$input getNet] eq "NULL"} {
    set input [$inst findITerm CLK]
  }
  pad_pins [list $input] $count
}

# put a chain of count buffers ahead of clock input pins on one net, the
# chain beside the first of them
proc pad_pins {inputs count {buffer_name ""}} {
  global block clock_pad_buffer clock_pad_index
  set input [lindex $inputs 0]
  set inst [$input getInst]
  set master [[ord::get_db] findMaster [expr {$buffer_name eq "" ? $clock_pad_buffer : $buffer_name}]]
  set location [$inst getLocation]
  set net [$input getNet]
  foreach pin $inputs {
    $pin disconnect
  }
  for {set step 0} {$step < $count} {incr step} {
    set buffer [odb::dbInst_create $block $master clock_pad_buffer_$clock_pad_index]
    set output [odb::dbNet_create $block clock_pad_$clock_pad_index]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    $buffer setLocation [lindex $location 0] [lindex $location 1]
    $buffer setPlacementStatus PLACED
    set net $output
    incr clock_pad_index
  }
  foreach pin $inputs {
    $pin connect $net
  }
}


# Delay the early subtrees of each clock, in rounds, each round timed again.
# A cell whose earliest register is inside the window below the target is
# left alone; else, where its latest register is at least one step early,
# its subtree gains that many steps; else its children are looked at, and
# its own early registers move behind one buffer together.
proc balance_clock {clock} {
  global clock_pad_window clock_pad_step clock_pad_rounds clock_pad_max
  set added 0
  set target ""
  for {set round 1} {$round <= $clock_pad_rounds} {incr round} {
    estimate_parasitics -placement
    set tree [clock_tree_walk $clock]
    set arrivals [register_arrivals $clock]
    set values [dict values $arrivals]
    set latest [tcl::mathfunc::max {*}$values]
    set earliest [tcl::mathfunc::min {*}$values]
    # The target is the latest register before any delay is added, so that
    # a chain that overshoots does not move the window up.
    if {$target eq ""} {
      set target $latest
    }
    set floor [expr {$target - $clock_pad_window}]
    puts [format "balance %s round %d: registers %.3f to %.3f ns (spread %.3f), window %.3f to %.3f ns" \
      $clock $round $earliest $latest [expr {$latest - $earliest}] $floor $target]
    set bounds [subtree_bounds $tree $arrivals]
    if {$earliest >= $floor} {
      break
    }
    set latest $target
    set padded 0
    set pending [dict get $tree children ""]
    while {[llength $pending] > 0} {
      set name [lindex $pending 0]
      set pending [lrange $pending 1 end]
      if {![dict exists $bounds $name]} {
        continue
      }
      lassign [dict get $bounds $name] low high
      if {$low >= $floor} {
        continue
      }
      set steps [expr {min($clock_pad_max, int(($latest - $high) / $clock_pad_step))}]
      if {$steps >= 1} {
        pad_cell $name $steps
        incr padded $steps
        continue
      }
      if {[dict exists $tree children $name]} {
        set pending [concat $pending [dict get $tree children $name]]
        # A cell that drives registers beside its child cells can't delay
        # them alone: its early registers move together behind one buffer
        # of the group size, and later rounds delay that buffer as a cell.
        if {[dict exists $tree sinks $name]} {
          set early {}
          set early_high ""
          foreach iterm [dict get $tree sinks $name] {
            set key [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            if {![dict exists $arrivals $key] || [dict get $arrivals $key] >= $floor} {
              continue
            }
            lappend early $iterm
            if {$early_high eq "" || [dict get $arrivals $key] > $early_high} {
              set early_high [dict get $arrivals $key]
            }
          }
          if {[llength $early] > 0} {
            set steps [expr {min(1, int(($latest - $early_high) / $clock_pad_step))}]
            if {$steps >= 1} {
              pad_pins $early $steps $::clock_pad_group_buffer
              incr padded $steps
            }
          }
        }
      }
    }
    puts "balance $clock round $round: $padded buffers"
    incr added $padded
    if {$padded == 0} {
      break
    }
  }
  return $added
}

# Order the flops of one clock's chains so that each chain runs out from
# its ports and back. Every column of scan_column_width is dealt out from
# the north in shares of the chains' lengths, so that each chain holds a
# band of every column. A chain runs west from its ports along the upper
# half of its band, east along the lower half to the far end and west along
# the upper half again, back to its ports. In release 1.3 the chains ran
# from the west edge to the east edge, and the links to the ports in the
# middle of the north edge reached 2,389 um. Bands across the whole strip
# would leave the northern chain only the gaps between the history
# memories, in links of up to 860 um.
proc scan_order {clock indices lengths members} {
  global scan_leaf_spread scan_column_width block dbu
  set tree [clock_tree_walk $clock]
  set arrivals [register_arrivals $clock]
  set spread [expr {$scan_leaf_spread * $dbu}]
  set width [expr {$scan_column_width * $dbu}]

  # gather each leaf's chain registers with place and arrival
  set columns [dict create]
  set total 0
  dict for {leaf iterms} [dict get $tree sinks] {
    set registers {}
    set sum_x 0.0
    foreach iterm $iterms {
      set inst [$iterm getInst]
      if {![dict exists $members [$inst getName]]} {
        continue
      }
      set key [string map {\\ {}} "[$inst getName]/[[$iterm getMTerm] getName]"]
      set arrival [expr {[dict exists $arrivals $key] ? [dict get $arrivals $key] : 0.0}]
      lassign [$inst getLocation] x y
      lappend registers [list $inst $x $y $arrival]
      set sum_x [expr {$sum_x + $x}]
    }
    if {[llength $registers] == 0} {
      continue
    }
    incr total [llength $registers]

    # A leaf's registers count in the column of their mean place, but one
    # over scan_leaf_spread from it counts in its own column.
    set mean_x [expr {$sum_x / [llength $registers]}]
    set leaf_columns [dict create]
    foreach register $registers {
      set x [lindex $register 1]
      if {abs($x - $mean_x) <= $spread} {
        set x $mean_x
      }
      dict lappend leaf_columns [expr {int(floor($x / $width))}] [list $x $register]
    }

    # take the leaf's registers in one column as one unit
    dict for {column entries} $leaf_columns {
      set sum_x 0.0
      set sum_y 0.0
      set unit {}
      foreach entry $entries {
        lassign $entry x register
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + [lindex $register 2]}]
        lappend unit $register
      }
      dict lappend columns $column \
        [list $leaf [expr {$sum_x / [llength $unit]}] [expr {$sum_y / [llength $unit]}] $unit]
    }
  }

  # Deal each column's units from the north to the chains' bands, whole, a
  # unit to the band that holds its middle register. Every band keeps its
  # share over the columns dealt so far and ends within about half a unit
  # of its chain's length, so the cut by length in order_scan_chains moves
  # only a few registers beside the ports from one chain to the next.
  set bounds {}
  set sum 0
  foreach length $lengths {
    incr sum $length
    lappend bounds $sum
  }
  set dealt [lrepeat [llength $lengths] 0]
  set seen 0
  set bands [dict create]
  foreach column [lsort -integer [dict keys $columns]] {
    set column_units [lsort -real -decreasing -index 2 [dict get $columns $column]]
    set count 0
    foreach unit $column_units {
      incr count [llength [lindex $unit 3]]
    }
    set before $dealt
    set rank 0
    foreach unit $column_units {
      set size [llength [lindex $unit 3]]
      set middle [expr {$rank + $size / 2.0}]
      set above 0
      for {set band 0} {$band < [llength $lengths] - 1} {incr band} {
        incr above [lindex $before $band]
        if {$above + $middle <= double([lindex $bounds $band]) * ($seen + $count) / $total} {
          break
        }
      }
      dict lappend bands $band [list $column $unit]
      lset dealt $band [expr {[lindex $dealt $band] + $size}]
      incr rank $size
    }
    incr seen $count
  }

  # run each chain out from its ports and back
  set order {}
  foreach index $indices band [lsort -integer [dict keys $bands]] {
    if {$band eq ""} {
      break
    }
    lassign [box_centre [[$block findBTerm "scan_in\[$index\]"] getBBox]] in_x in_y
    lassign [box_centre [[$block findBTerm "scan_out\[$index\]"] getBBox]] out_x
    set middle [expr {($in_x + $out_x) / 2.0}]

    # split the band at its median register in every column
    set band_columns [dict create]
    foreach entry [dict get $bands $band] {
      dict lappend band_columns {*}$entry
    }
    set upper_west {}
    set upper_east {}
    set lower {}
    dict for {column column_units} $band_columns {
      set count 0
      foreach unit $column_units {
        incr count [llength [lindex $unit 3]]
      }
      set rank 0
      foreach unit [lsort -real -decreasing -index 2 $column_units] {
        if {2 * $rank >= $count} {
          lappend lower $unit
        } elseif {[lindex $unit 1] < $middle} {
          lappend upper_west $unit
        } else {
          lappend upper_east $unit
        }
        incr rank [llength [lindex $unit 3]]
      }
    }
    set place [list $in_x $in_y ""]
    foreach {stretch direction} [list $upper_west west $lower east $upper_east west] {
      set walk [scan_walk $stretch $direction $place]
      lappend order {*}[lindex $walk 0]
      set place [lrange $walk 1 3]
    }
  }
  return $order
}

# centre of a box in database units
proc box_centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Walk units in columns of scan_column_width, west or east from a place. A
# column takes its registers by leaf, the leaf's registers along a short
# path, and the leaves from the latest clocked down: of the leaves within
# scan_arrival_window of the latest one left, the nearest comes next. The
# last register's leaf goes on first where it has registers in the next
# column, so that the link between the columns stays inside one leaf.
# Returns the registers in order and the last one's place and leaf.
proc scan_walk {units direction place} {
  global scan_column_width scan_arrival_window dbu
  lassign $place last_x last_y last_leaf
  set columns [dict create]
  foreach unit $units {
    lassign $unit leaf x y registers
    dict lappend columns [expr {int(floor($x / ($scan_column_width * $dbu)))}] [list $leaf $registers]
  }
  set keys [lsort -integer [dict keys $columns]]
  if {$direction eq "west"} {
    set keys [lreverse $keys]
  }
  set order {}
  foreach column $keys {
    set groups [dict create]
    foreach entry [dict get $columns $column] {
      dict lappend groups [lindex $entry 0] {*}[lindex $entry 1]
    }
    set means [dict create]
    dict for {leaf members} $groups {
      set sum 0.0
      foreach member $members {
        set sum [expr {$sum + [lindex $member 3]}]
      }
      dict set means $leaf [expr {$sum / [llength $members]}]
    }
    while {[dict size $groups] > 0} {
      # the last register's leaf, else the nearest leaf among the latest ones left
      set best $last_leaf
      if {![dict exists $groups $best]} {
        set latest [tcl::mathfunc::max {*}[dict values $means]]
        set best_distance ""
        dict for {leaf members} $groups {
          if {[dict get $means $leaf] < $latest - $scan_arrival_window} {
            continue
          }
          foreach member $members {
            lassign $member inst x y
            set distance [expr {abs($x - $last_x) + abs($y - $last_y)}]
            if {$best_distance eq "" || $distance < $best_distance} {
              set best $leaf
              set best_distance $distance
            }
          }
        }
      }
      set members [dict get $groups $best]
      dict unset groups $best
      dict unset means $best
      set last_leaf $best

      # the leaf's registers along a short path
      while {[llength $members] > 0} {
        set index 0
        set nearest 0
        set nearest_distance ""
        foreach member $members {
          lassign $member inst x y
          set distance [expr {abs($x - $last_x) + abs($y - $last_y)}]
          if {$nearest_distance eq "" || $distance < $nearest_distance} {
            set nearest $index
            set nearest_distance $distance
          }
          incr index
        }
        lassign [lindex $members $nearest] inst last_x last_y
        set members [lreplace $members $nearest $nearest]
        lappend order $inst
      }
    }
  }
  return [list $order $last_x $last_y $last_leaf]
}

# the clock port that reaches a flop, through buffers and clock gates
proc flop_clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set cell [$driver getInst]
    set next [$cell findITerm CLK]
    if {$next eq "NULL"} {
      set next [$cell findITerm A]
    }
    if {$next eq "NULL"} {
      return ""
    }
    set net [$next getNet]
  }
  return ""
}

# a synchronizer's first stage, by name or by a flop of another clock at D
proc sync_first_stage {inst clock} {
  global sync_first_stage_pattern
  if {[string match $sync_first_stage_pattern [$inst getName]]} {
    return 1
  }
  set q_net [[$inst findITerm Q] getNet]
  if {$q_net ne "NULL" && [string match $sync_first_stage_pattern [$q_net getName]]} {
    return 1
  }
  set d_net [[$inst findITerm D] getNet]
  if {$d_net eq "NULL" || [$d_net getFirstOutput] eq "NULL"} {
    return 0
  }
  set source [[$d_net getFirstOutput] getInst]
  if {[$source findITerm SCD] eq "NULL"} {
    return 0
  }
  set port [flop_clock_port $source]
  return [expr {$port ne "" && $port ne $clock}]
}

# the cells of a scan chain from its scan_in port to its scan_out port,
# through buffers on the way
proc chain_cells {index} {
  global block
  set port [$block findBTerm "scan_out\[$index\]"]
  set net [$port getNet]
  set cells {}
  for {set step 0} {$step < 100000} {incr step} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {[$inst findITerm SCD] ne "NULL"} {
      lappend cells $inst
      set net [[$inst findITerm SCD] getNet]
    } elseif {[regexp {^sg13g2_buf_\d+$} [[$inst getMaster] getName]]} {
      set net [[$inst findITerm A] getNet]
    } else {
      utl::error FLW 130 "scan chain $index passes [$inst getName], neither a scan flop nor a buffer"
    }
  }
  if {[lsearch -exact [lmap bterm [$net getBTerms] {$bterm getName}] "scan_in\[$index\]"] < 0} {
    utl::error FLW 131 "scan chain $index does not reach scan_in\[$index\]"
  }
  return [lreverse $cells]
}

# Stitch a clock's chains again in the tree's order, with the same chains,
# lengths and ports. Each chain keeps its scan_in net (with any buffer from
# the port) and its path to scan_out is moved to the new last cell.
proc order_scan_chains {clock indices report} {
  global block dbu sync_first_stage_pattern
  set members {}
  set heads [dict create]
  set tails [dict create]
  set lengths [dict create]
  foreach index $indices {
    set cells [chain_cells $index]
    dict set lengths $index [llength $cells]
    dict set heads $index [[[lindex $cells 0] findITerm SCD] getNet]
    # what the old last cell's Q drives on the way to scan_out
    set tail_net [[[lindex $cells end] findITerm Q] getNet]
    set port [$block findBTerm "scan_out\[$index\]"]
    set tail ""
    foreach bterm [$tail_net getBTerms] {
      if {[$bterm getName] eq "scan_out\[$index\]"} {
        set tail $bterm
      }
    }
    if {$tail eq ""} {
      set net [$port getNet]
      while {$tail eq ""} {
        set buffer [[$net getFirstOutput] getInst]
        set input [$buffer findITerm A]
        if {[$input getNet] eq $tail_net} {
          set tail $input
        }
        set net [$input getNet]
      }
    }
    dict set tails $index $tail
    set members [concat $members $cells]
  }
  set member_names [dict create]
  foreach inst $members {
    dict set member_names [$inst getName] 1
  }
  set order [scan_order $clock $indices [lmap index $indices {dict get $lengths $index}] $member_names]
  if {[llength $order] != [llength $members]} {
    utl::error FLW 132 "the $clock tree reaches [llength $order] of the [llength $members] flops on chains $indices"
  }
  set old_nets {}
  foreach inst $members {
    lappend old_nets [[[$inst findITerm SCD] getNet] getName]
    [$inst findITerm SCD] disconnect
  }
  set start 0
  set links 0
  set shared 0
  foreach index $indices {
    set count [dict get $lengths $index]
    set cells [lrange $order $start [expr {$start + $count - 1}]]
    incr start $count
    # keep a synchronizer's first stage off the end of the chain
    set end [expr {[llength $cells] - 1}]
    while {$end > 0 && [sync_first_stage [lindex $cells $end] $clock]} {
      incr end -1
    }
    if {$end < [llength $cells] - 1} {
      set cells [concat [lrange $cells 0 [expr {$end - 1}]] [lrange $cells [expr {$end + 1}] end] \
        [list [lindex $cells $end]]]
    }
    set previous [dict get $heads $index]
    set previous_leaf ""
    set longest 0
    set longest_pair {- -}
    foreach inst $cells {
      [$inst findITerm SCD] connect $previous
      set leaf [[[$inst findITerm CLK] getNet] getFirstOutput]
      lassign [$inst getLocation] x y
      if {$previous_leaf ne ""} {
        incr links
        if {$leaf eq $previous_leaf} {
          incr shared
        }
        set length [expr {abs($x - $previous_x) + abs($y - $previous_y)}]
        if {$length > $longest} {
          set longest $length
          set longest_pair [list [$previous_inst getName] [$inst getName]]
        }
      }
      set previous_leaf $leaf
      set previous_inst $inst
      set previous_x $x
      set previous_y $y
      set q_iterm [$inst findITerm Q]
      set previous [$q_iterm getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block [$inst getName]_scan]
        $q_iterm connect $previous
      }
    }
    set tail [dict get $tails $index]
    set old_net [$tail getNet]
    $tail disconnect
    $tail connect $previous
    if {[$old_net getName] eq "scan_out\[$index\]"} {
      $old_net rename scan_out_${index}_old
    }
    set line [format "chain %d  %-9s %5d flops  first %s  last %s" $index $clock [llength $cells] \
      [[lindex $cells 0] getName] [[lindex $cells end] getName]]
    puts $line
    puts $report $line
    puts [format "chain %d: longest link %.0f um, %s to %s" $index [expr {$longest / double($dbu)}] {*}$longest_pair]

    # report the links from the ports to the chain's ends
    set ends {}
    foreach port [list "scan_in\[$index\]" "scan_out\[$index\]"] inst [list [lindex $cells 0] [lindex $cells end]] {
      lassign [box_centre [[$block findBTerm $port] getBBox]] port_x port_y
      lassign [box_centre [$inst getBBox]] x y
      lappend ends $port [expr {(abs($x - $port_x) + abs($y - $port_y)) / double($dbu)}] [$inst getName]
    }
    puts [format "chain %d: %s link %.0f um to %s, %s link %.0f um from %s" $index {*}$ends]
  }
  # take out buffers that fed only old scan inputs
  set removed 0
  foreach net_name [lsort -unique $old_nets] {
    set net [$block findNet $net_name]
    while {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![regexp {^sg13g2_buf_\d+$} [[[$driver getInst] getMaster] getName]]} {
        break
      }
      set inst [$driver getInst]
      set next [[$inst findITerm A] getNet]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
      set net $next
    }
  }
  puts "removed $removed buffers left without a load"
  puts [format "%s chains %s: %d links, %d of them inside one leaf (%.1f%%)" $clock $indices $links $shared \
    [expr {100.0 * $shared / $links}]]
}
