# Clock tree

set stage_input $::env(BUILD_DIR)/4_place.odb
source flow/common.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set slow [lindex $corners 0]

# Take the memories' clock pins off the tree. The tree builder would give
# them the registers' latency, and they must lead it by memory_clock_lead.
# A partition's clock pins stay on the tree, which allows for the latency in
# its timing view (min and max clock tree path).
set hung_pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || ![string match RM_IHPSG13_* [$master getName]]} {
    continue
  }
  foreach pin_name $memory_clock_pins {
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    lappend hung_pins [list $iterm [$iterm getNet] clk $memory_clock_lead "[$inst getName]/$pin_name" \
      $memory_clock_tolerance $memory_clock_buffer]
    $iterm disconnect
  }
}
puts "took [llength $hung_pins] memory clock pins off the tree"

# Take the partitions' clock pins off the tree too. Left on it in run
# route-4, the builder allowed for the views' latency against its own
# estimate of the top's, and the partitions' registers came 0.15 to 0.33 ns
# ahead of the top's at slow, which the repair then paid for in hold
# buffers. Each pin is hung back below so that its registers meet the top's
# mean arrival.
set partition_pins {}
if {[info exists partition_clock_buffer]} {
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [string match RM_IHPSG13_* [$master getName]]} {
      continue
    }
    set latency_file [open $::env(PARTITION_DIR)/[$master getName]_$slow.latency]
    set latencies [string trim [read $latency_file]]
    close $latency_file
    foreach pin_name {clk ring_clk} {
      set iterm [$inst findITerm $pin_name]
      set net [$iterm getNet]
      if {$net eq "NULL" || ![dict exists $latencies $pin_name]} {
        utl::error FLW 71 "partition pin [$inst getName]/$pin_name has no clock net or no latency in its view"
      }
      set fast_latency ""
      if {[info exists partition_hang_fast] && $partition_hang_fast} {
        set fast_file [open $::env(PARTITION_DIR)/[$master getName]_[lindex $corners end].latency]
        set fast_latency [dict get [string trim [read $fast_file]] $pin_name]
        close $fast_file
      }
      lappend partition_pins [list $iterm $net $pin_name [dict get $latencies $pin_name] $fast_latency]
      $iterm disconnect
    }
  }
  puts "took [llength $partition_pins] partition clock pins off the tree"
}

# build the trees of clk and ring_clk; a level may name the buffer of the
# sink clusters, which is the root buffer otherwise
set cts_extra {}
if {[info exists cts_sink_buffer]} {
  lappend cts_extra -sink_clustering_buffer $cts_sink_buffer
}
if {[info exists cts_gate_cluster_diameter]} {
  lappend cts_extra -macro_clustering_max_diameter $cts_gate_cluster_diameter -macro_clustering_size $cts_gate_cluster_size
}
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
  -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
  -distance_between_buffers $cts_buffer_distance -repair_clock_nets {*}$cts_extra
set_propagated_clock [all_clocks]

detailed_placement
estimate_parasitics -placement

# seconds to ns
proc ns {seconds} {
  return [expr {$seconds * 1e9}]
}

# mean latency of a pin's rising clock at one corner, in ns
proc pin_latency {pin_name clock corner} {
  sta::worst_slack_cmd max
  set vertex [lindex [[lindex [get_pins $pin_name] 0] vertices] 0]
  set times [::clock_arrival::at_vertex $vertex rise]
  if {![dict exists $times $clock $corner]} {
    return ""
  }
  return [ns [dict get $times $clock $corner]]
}

# mean register latency of a clock at one corner, in ns
proc register_latency {clock corner} {
  lassign [::clock_arrival::measure $clock] name pins means
  return [ns [dict get $means $corner]]
}

# location of an instance terminal's pins, in database units
proc pin_location {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Find the tree's leaf net nearest a point, ahead of any clock gate, and
# return it with its ancestors up to the root, leaf first.
proc tree_path {port x y} {
  global block
  set best ""
  set pending [list [[$block findBTerm $port] getNet]]
  set parent [dict create]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[regexp {^sg13g2_buf_\d+$} [[$inst getMaster] getName]]} {
        set output [[$inst findITerm X] getNet]
        if {$output ne "NULL"} {
          dict set parent [$output getName] $net
          lappend pending $output
        }
      } elseif {[$inst findITerm SCD] ne "NULL"} {
        lassign [pin_location $iterm] sink_x sink_y
        set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance $net]
        }
      }
    }
  }
  set path {}
  set net [lindex $best 1]
  while {1} {
    lappend path $net
    if {![dict exists $parent [$net getName]]} {
      break
    }
    set net [dict get $parent [$net getName]]
  }
  return $path
}

# Every net of the tree ahead of any clock gate whose driver lies within a
# distance (um) of a point: where the level sets hang_max_distance, a memory
# clock pin may hang from any of them, not only from the path to its nearest
# leaf, since on that path the nodes near the pin come too late and the
# early ones lie far away.
proc tree_nets_near {port x y limit} {
  global block dbu
  set found {}
  set pending [list [[$block findBTerm $port] getNet]]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      lassign [pin_location $driver] driver_x driver_y
      if {(abs($driver_x - $x) + abs($driver_y - $y)) / double($dbu) <= $limit} {
        lappend found $net
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^sg13g2_buf_\d+$} [[$inst getMaster] getName]]} {
        set output [[$inst findITerm X] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      }
    }
  }
  return $found
}

# Split any tree net over the fanout limit. The builder left the root of a
# gated branch with 16 loads. Every load moves behind one of the new buffers,
# grouped by place, so that all of them gain the same stage.
set split_index 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [$net getFirstOutput]
  set loads [lsearch -all -inline -not -exact [$net getITerms] $driver]
  if {$driver eq "NULL" || [llength $loads] <= $max_clock_fanout} {
    continue
  }
  set driver_master [[$driver getInst] getMaster]
  if {![regexp {^sg13g2_buf_\d+$} [$driver_master getName]]} {
    set driver_master [[ord::get_db] findMaster [lindex $cts_buffers end]]
  }
  set ordered [lsort -integer -index 1 [lmap iterm $loads {list $iterm {*}[pin_location $iterm]}]]
  set groups [expr {int(ceil([llength $ordered] / double($max_clock_fanout)))}]
  set size [expr {int(ceil([llength $ordered] / double($groups)))}]
  puts "splitting [$net getName]: [llength $loads] loads into $groups groups"
  for {set start 0} {$start < [llength $ordered]} {incr start $size} {
    set group [lrange $ordered $start [expr {$start + $size - 1}]]
    set buffer [odb::dbInst_create $block $driver_master clock_split_buffer_$split_index]
    set split_net [odb::dbNet_create $block clock_split_$split_index]
    $split_net setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $split_net
    set sum_x 0
    set sum_y 0
    foreach entry $group {
      lassign $entry iterm x y
      $iterm disconnect
      $iterm connect $split_net
      incr sum_x $x
      incr sum_y $y
    }
    set count [llength $group]
    $buffer setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    $buffer setPlacementStatus PLACED
    incr split_index
  }
}

# Rebuild the builder's delay chains from small buffers where the level asks
set delay_report {}
if {[info exists clock_delay_rebuild] && $clock_delay_rebuild} {
  source flow/clock_delay.tcl
  set delay_report [rebuild_delay_chains $clock_reach_per_drive $clock_delay_tolerance]
  if {[info exists clock_delay_behind_gates] && $clock_delay_behind_gates} {
    lappend delay_report [move_delay_behind_gates $clock_reach_per_drive]
  }
  detailed_placement
  estimate_parasitics -placement
}

# Size the tree's buffers for their wires where the level sets a reach,
# twice, since a chain's last buffer may itself drive a wide group.
set tree_slew_report {}
if {[info exists clock_reach_per_drive]} {
  source flow/clock_slew.tcl
  foreach pass {1 2} {
    lappend tree_slew_report "reach, pass $pass: [size_clock_drivers $clock_reach_per_drive tree_${pass}_]"
  }
  detailed_placement
  estimate_parasitics -placement
}

# Meet the ECO's clock slew rule before balancing, where the level sets a
# limit for the tree, so that the balancing sees the final sizes.
if {[info exists clock_tree_slew_limit]} {
  source flow/clock_slew.tcl
  foreach pass {1 2 3} {
    lappend tree_slew_report "before balancing, pass $pass: [repair_clock_slew $clock_tree_slew_limit tree_ 0]"
  }
  lappend tree_slew_report "before balancing: [repair_clock_slew $clock_tree_slew_limit tree_]"
  detailed_placement
  estimate_parasitics -placement
}

# Balance the tree where the level asks (the top): delay each subtree whose
# registers come early, before any macro pin is hung on it, so that the
# hangs follow the balanced mean (flow/clock_balance.tcl).
set balance_report {}
if {[info exists clock_pad_window]} {
  source flow/clock_balance.tcl
  foreach clock {clk ring_clk} {
    lappend balance_report [list $clock [balance_clock $clock]]
  }
  detailed_placement
  estimate_parasitics -placement

  # Upsize the pads that broke the slew rule, then balance once more, since
  # an upsized pad speeds its registers. Buffers beside registers after the
  # balancing made the latest registers of a trial 0.08 ns late.
  if {[info exists clock_tree_slew_limit]} {
    foreach pass {1 2} {
      lappend tree_slew_report "after the pads, pass $pass: [repair_clock_slew $clock_tree_slew_limit tree_pads_ 0]"
    }
    foreach clock {clk ring_clk} {
      lappend balance_report [list $clock [balance_clock $clock]]
    }
    detailed_placement
    estimate_parasitics -placement
  }
}

# Drive each partition clock pin from a buffer of its own beside the pin,
# which is hung on the tree below. A pin on a slow leaf edge (0.13 ns at the
# fast corner in run route-2) made the partitions' first clock buffers
# slower than their timing view, which is taken at one sharp input slew, so
# flat timing then missed hold into a partition. The buffer sits just
# outside the partition's halo, on the side of the pin.
if {[llength $partition_pins] > 0} {
  set redrive_master [[ord::get_db] findMaster $partition_clock_buffer]
  set index 0
  foreach entry $partition_pins {
    lassign $entry iterm net clock latency fast_latency
    set inst [$iterm getInst]
    set box [$inst getBBox]
    lassign [pin_location $iterm] pin_x pin_y
    set step [expr {int(($macro_halo + 2.0) * $dbu)}]
    set edges [list \
      [list [expr {[$box yMax] - $pin_y}] $pin_x [expr {[$box yMax] + $step}]] \
      [list [expr {$pin_y - [$box yMin]}] $pin_x [expr {[$box yMin] - $step - [$redrive_master getHeight]}]] \
      [list [expr {[$box xMax] - $pin_x}] [expr {[$box xMax] + $step}] $pin_y] \
      [list [expr {$pin_x - [$box xMin]}] [expr {[$box xMin] - $step - [$redrive_master getWidth]}] $pin_y]]
    lassign [lindex [lsort -integer -index 0 $edges] 0] gap x y
    set buffer [odb::dbInst_create $block $redrive_master partition_clock_buffer_$index]
    set pin_net [odb::dbNet_create $block partition_clock_$index]
    $pin_net setSigType CLOCK
    [$buffer findITerm X] connect $pin_net
    $iterm connect $pin_net
    $buffer setLocation [expr {$x - [$redrive_master getWidth] / 2}] $y
    $buffer setPlacementStatus PLACED
    lappend hung_pins [list [$buffer findITerm A] $net $clock $latency "[$inst getName]/[[$iterm getMTerm] getName]" \
      $partition_clock_tolerance $partition_hang_buffer $fast_latency]
    incr index
  }
  puts "drove [llength $partition_pins] partition clock pins from buffers of their own"
}

# Build a chain of buffers from a tree node to a pin, one buffer at the node
# and one more for each hang_span of distance, evenly spaced on the straight
# line, after taking out the chain of an earlier try. Long hangs cross the
# strip, and one buffer alone left a 3 mm wire.
proc hang_chain {old_chain iterm net x y pin_x pin_y master prefix} {
  global block dbu hang_span
  foreach inst $old_chain {
    set output [[$inst findITerm X] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
  }
  set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
  set count [expr {max(1, int(ceil($distance / $hang_span)))}]
  set chain {}
  set input $net

  # Tap a node driven by a small buffer (a rebuilt delay chain's member)
  # with a small buffer beside it where the level names one: the chain's own
  # sg13g2_buf_16 would load the node and slow every register below it.
  set node_master [[[$net getFirstOutput] getInst] getMaster]
  if {[info exists ::hang_tap_buffer] && [regexp {^sg13g2_buf_([24])$} [$node_master getName]]} {
    set tap_master [[ord::get_db] findMaster $::hang_tap_buffer]
    set buffer [odb::dbInst_create $block $tap_master [string map {macro_clock macro_clock_buffer} ${prefix}_tap]]
    set output [odb::dbNet_create $block ${prefix}_tap]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm X] connect $output
    $buffer setLocation [expr {int($x - [$tap_master getWidth] / 2)}] [expr {int($y - [$tap_master getHeight] / 2)}]
    $buffer setPlacementStatus PLACED
    lappend chain $buffer
    set input $output
  }
  for {set stage 0} {$stage < $count} {incr stage} {
    set name [expr {$stage == 0 ? $prefix : "${prefix}_$stage"}]
    set buffer [odb::dbInst_create $block $master [string map {macro_clock macro_clock_buffer} $name]]
    set output [odb::dbNet_create $block $name]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm X] connect $output
    set buffer_x [expr {$x + ($pin_x - $x) * $stage / $count - [$master getWidth] / 2}]
    set buffer_y [expr {$y + ($pin_y - $y) * $stage / $count - [$master getHeight] / 2}]
    $buffer setLocation [expr {int($buffer_x)}] [expr {int($buffer_y)}]
    $buffer setPlacementStatus PLACED
    lappend chain $buffer
    set input $output
  }
  $iterm disconnect
  $iterm connect $input
  return $chain
}

# Hang each macro clock pin on the register tree through a buffer of its
# own, so that it leads the mean register clock by its lead at the slow
# corner. A memory leads by memory_clock_lead. A partition's pin leads by
# its view's register latency, so that its registers meet the top's. The
# buffer sits at a node on the path from the root to the leaf nearest the
# pin, and nodes are tried in the order of their predicted lead until one
# lands within the tolerance, or else the best of hang_tries is kept.
# A hang's error, with a late pin counted hang_late_weight times over where
# the level sets it
proc hang_error {miss} {
  set weight [expr {[info exists ::hang_late_weight] ? $::hang_late_weight : 1.0}]
  return [expr {$miss > 0 ? $weight * $miss : -$miss}]
}

set hang_report {}
set index 0
foreach entry $hung_pins {
  lassign $entry iterm old_net clock lead pin_name tolerance hang_buffer fast_lead
  set hang_master [[ord::get_db] findMaster $hang_buffer]
  set register_mean [register_latency $clock $slow]
  set aim [expr {[info exists hang_aim] ? $hang_aim : 0.0}]
  set target [expr {$register_mean - $lead - $aim}]
  set fast [lindex $corners end]
  if {$fast_lead ne ""} {
    set fast_target [expr {[register_latency $clock $fast] - $fast_lead - $aim}]
  }
  puts [format "%s: %s registers at %.3f ns (%s), lead %.3f, target %.3f ns" $pin_name $clock $register_mean \
    $slow $lead $target]
  lassign [pin_location $iterm] pin_x pin_y

  # Rank the nodes on the path by predicted lead. The buffer and its wire
  # start at a guess of 0.15 ns, and each try measures them again.
  set hang_delay 0.15
  set nodes {}
  if {[info exists hang_max_distance] && [string match RM_IHPSG13_* [[[$iterm getInst] getMaster] getName]]} {
    set candidates [tree_nets_near $clock $pin_x $pin_y $hang_max_distance]
  } else {
    set candidates [tree_path $clock $pin_x $pin_y]
  }
  foreach net $candidates {
    set driver [$net getFirstOutput]
    set loads [expr {[llength [$net getITerms]] - 1}]
    if {$driver eq "NULL" || $loads >= $max_clock_fanout} {
      continue
    }
    # The balancing's small delay buffers are no hang points: in a trial a
    # partition hung from one slowed its registers by 0.35 ns.
    if {[string match clock_pad_buffer* [[$driver getInst] getName]]} {
      continue
    }
    # Nor is another pin's hang, so that each pin keeps buffers of its own.
    if {[string match macro_clock_buffer* [[$driver getInst] getName]]
        || [string match partition_clock_buffer* [[$driver getInst] getName]]} {
      continue
    }
    set driver_name "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
    lappend nodes [concat [list $net $driver_name [pin_latency $driver_name $clock $slow]] [pin_location $driver]]
  }
  if {[llength $nodes] == 0} {
    utl::error FLW 70 "no tree node of $clock can take $pin_name"
  }

  set chain {}
  set best ""
  set tried {}
  set tries [expr {min([llength $nodes], $hang_tries)}]
  for {set try 0} {$try <= $tries} {incr try} {
    if {$try < $tries} {
      set ranked {}
      foreach node $nodes {
        if {[lindex $node 1] ni $tried} {
          lappend ranked [concat [list [expr {abs([lindex $node 2] + $hang_delay - $target)}]] $node]
        }
      }
      lassign [lindex [lsort -real -index 0 $ranked] 0] miss net driver arrival x y
      lappend tried $driver
    } else {
      lassign $best error net driver x y distance arrival
    }
    set chain [hang_chain $chain $iterm $net $x $y $pin_x $pin_y $hang_master macro_clock_$index]
    estimate_parasitics -placement
    set latency [pin_latency $pin_name $clock $slow]
    set error [hang_error [expr {$latency - $target}]]
    # A partition's registers must meet the top's at fast too, and a hang
    # that fits at slow came 0.11 ns off at fast in release 1.2.
    if {$fast_lead ne ""} {
      set error [expr {max($error, [hang_error [expr {[pin_latency $pin_name $clock $fast] - $fast_target}]])}]
    }
    set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
    if {$try == $tries} {
      break
    }
    puts [format "  from %s at %.3f ns, %.0f um away, %d buffers: %.3f ns, %.3f ns off" $driver $arrival $distance \
      [llength $chain] $latency $error]
    if {$best eq "" || $error < [lindex $best 0]} {
      set best [list $error $net $driver $x $y $distance $arrival]
    }
    set hang_delay [expr {$latency - $arrival}]
    if {$error <= $tolerance} {
      break
    }
  }
  if {[llength [$old_net getITerms]] == 0 && [llength [$old_net getBTerms]] == 0} {
    odb::dbNet_destroy $old_net
  }
  lappend hang_report [list $pin_name $clock $lead $driver $distance]
  incr index
}
detailed_placement
estimate_parasitics -placement

# Upsize what the hangs left over the slew rule, and report it.
if {[info exists clock_tree_slew_limit]} {
  lappend tree_slew_report "after the hangs: [repair_clock_slew $clock_tree_slew_limit tree_after_ 0]"
  detailed_placement
  estimate_parasitics -placement
}

# Stitch the scan chains again in the tree's order where the level asks
# (the top), so that a chain's neighbours share a leaf, then repair the
# fanout that the new scan loads add.
if {[info exists scan_order_by_tree] && $scan_order_by_tree} {
  set scan_report [open $report_dir/scan_chains.txt w]
  foreach clock {clk ring_clk} {
    set indices {}
    foreach chain $scan_chains {
      if {[lindex $chain 1] eq $clock} {
        lappend indices [lindex $chain 0]
      }
    }
    order_scan_chains $clock $indices $scan_report
  }
  close $scan_report
  estimate_parasitics -placement
  repair_design -cap_margin $load_margin
  detailed_placement
  estimate_parasitics -placement
}

# Read the constraints again, so that the port budgets follow the mean
# register arrival of the built tree.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# repair setup, then hold with buffers, since no delay cell is approved
repair_timing -setup -setup_margin $setup_margin
set before_hold {}
foreach inst [$block getInsts] {
  dict set before_hold [$inst getName] 1
}
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
set hold_count 0
set hold_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  set cell_area [expr {$cell_area + $area}]
  if {![dict exists $before_hold [$inst getName]]} {
    incr hold_count
    set hold_area [expr {$hold_area + $area}]
  }
}

# legalize and check
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# report timing at both corners, the hold buffers and the clock tree
set report [open $report_dir/cts.txt w]
foreach corner $corners {
  foreach {side label} {max setup min hold} {
    set line [format "%-5s %-5s WNS %8.3f ns  TNS %9.3f ns" $corner $label \
      [sta::worst_slack -corner $corner -$side] [sta::total_negative_slack -corner $corner -$side]]
    puts $line
    puts $report $line
  }
}
set line [format "hold buffers  %d cells, %.0f um2, %.2f%% of %.0f um2 of cell area" \
  $hold_count $hold_area [expr {100 * $hold_area / $cell_area}] $cell_area]
puts $line
puts $report $line
foreach clock [list clk ring_clk] {
  lassign [::clock_arrival::measure $clock] name pins means
  foreach corner $corners {
    set values {}
    dict for {pin times} $pins {
      lappend values [ns [dict get $times $corner]]
    }
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set line [format "%-8s %-5s %5d registers, latency %.3f to %.3f ns, mean %.3f, spread %.3f ns" \
      $clock $corner [llength $values] $low $high [ns [dict get $means $corner]] [expr {$high - $low}]]
    puts $line
    puts $report $line
  }
}
foreach line $delay_report {
  puts $report $line
}
foreach entry $tree_slew_report {
  set line "clock slew $entry"
  puts $line
  puts $report $line
}
if {[info exists clock_reach_per_drive]} {
  set misses [clock_reach_misses $clock_reach_per_drive]
  set line "clock nets beyond their driver's reach: [llength $misses]"
  puts $line
  puts $report $line
  foreach miss [lrange [lsort -real -decreasing -index 3 $misses] 0 9] {
    set line [format "  %s from %s (%s), a load %.0f um away" {*}$miss]
    puts $line
    puts $report $line
  }
}
foreach entry $balance_report {
  set line [format "balance %-8s %d delay buffers ahead of early subtrees" {*}$entry]
  puts $line
  puts $report $line
}
foreach entry $hang_report {
  lassign $entry pin_name clock lead driver distance
  foreach corner $corners {
    set latency [pin_latency $pin_name $clock $corner]
    set line [format "%-40s %-5s %.3f ns, %.3f ns ahead of the registers, %.3f planned (from %s, %.0f um)" \
      $pin_name $corner $latency [expr {[register_latency $clock $corner] - $latency}] $lead $driver $distance]
    puts $line
    puts $report $line
  }
}

# Compare each partition's registers with the top's: its clock pin's arrival
# plus the register latency that its abstract records for the corner.
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [string match RM_IHPSG13_* [$master getName]]} {
    continue
  }
  foreach corner $corners {
    set latency_file [open $::env(PARTITION_DIR)/[$master getName]_${corner}.latency]
    set latencies [string trim [read $latency_file]]
    close $latency_file
    foreach {clock latency} $latencies {
      set pin_name "[$inst getName]/$clock"
      set arrival [pin_latency $pin_name $clock $corner]
      set line [format "%-16s %-5s pin %.3f ns, partition registers %.3f ns, %+.3f ns against the top's" \
        $pin_name $corner $arrival [expr {$arrival + $latency}] [expr {$arrival + $latency - [register_latency $clock $corner]}]]
      puts $line
      puts $report $line
    }
  }
}
close $report
report_design_area

write_db $build_dir/5_cts.odb
write_def $build_dir/5_cts.def
