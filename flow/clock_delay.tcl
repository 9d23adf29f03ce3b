# Builder delay chains

# The builder's delay buffers (delaybuf_*) as chains: each chain runs from a
# delay buffer whose driver is no delay buffer, through delay buffers that
# each drive one load, to the first one that drives several or none of them.
proc delay_chains {} {
  global block
  set chains {}
  foreach inst [$block getInsts] {
    if {![string match delaybuf_* [$inst getName]]} {
      continue
    }
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match delaybuf_* [[$driver getInst] getName]]} {
      set loads [lsearch -all -inline -not -exact [[[[$driver getInst] findITerm X] getNet] getITerms] $driver]
      if {[llength $loads] == 1} {
        continue
      }
    }
    set chain [list $inst]
    while {1} {
      set output [[lindex $chain end] findITerm X]
      set loads [lsearch -all -inline -not -exact [[$output getNet] getITerms] $output]
      if {[llength $loads] != 1} {
        break
      }
      set next [[lindex $loads 0] getInst]
      if {![string match delaybuf_* [$next getName]]} {
        break
      }
      lappend chain $next
    }
    lappend chains $chain
  }
  return $chains
}

# distance in um from a buffer's output pin to its farthest load
proc farthest_load {inst} {
  global block
  set dbu [$block getDbUnitsPerMicron]
  set output [$inst findITerm X]
  lassign [pin_location $output] x y
  set far 0.0
  foreach iterm [[$output getNet] getITerms] {
    if {$iterm eq $output || ![$iterm isInputSignal]} {
      continue
    }
    lassign [pin_location $iterm] load_x load_y
    set far [expr {max($far, (abs($load_x - $x) + abs($load_y - $y)) / double($dbu))}]
  }
  return $far
}

# smallest buffer that reaches a distance under the reach rule
proc reach_size {distance reach_per_drive} {
  foreach drive {2 4 8 16} {
    if {$drive * $reach_per_drive >= $distance} {
      return $drive
    }
  }
  return 16
}

# delay of a chain at the slow corner, first input to last output, in ns
proc chain_delay {chain clock} {
  global slow
  set first [lindex $chain 0]
  set last [lindex $chain end]
  return [expr {[pin_latency [$last getName]/X $clock $slow] - [pin_latency [$first getName]/A $clock $slow]}]
}

# members of a chain that can come out, last first, each leaving its
# previous member within reach of the loads it takes over
proc removable_members {chain sizes reach_per_drive} {
  global block
  set dbu [$block getDbUnitsPerMicron]
  set kept $chain
  set removable {}
  for {set index [expr {[llength $chain] - 1}]} {$index > 0} {incr index -1} {
    set inst [lindex $chain $index]
    set previous [lindex $chain [expr {$index - 1}]]
    lassign [pin_location [$previous findITerm X]] x y
    set reach [expr {[lindex $sizes [expr {$index - 1}]] * $reach_per_drive}]
    set fits 1
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [pin_location $iterm] load_x load_y
        if {(abs($load_x - $x) + abs($load_y - $y)) / double($dbu) > $reach} {
          set fits 0
        }
      }
    }
    # the loads of a member already taken out pass to this one too
    if {$fits && ([llength $removable] == 0 || [lindex $removable end] != $index + 1)} {
      lappend removable $index
    }
  }
  return $removable
}

# take a chain member out, its loads moving to its input net
proc remove_member {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm X] getNet]
  set loads [lsearch -all -inline -not -exact [$output getITerms] [$inst findITerm X]]
  odb::dbInst_destroy $inst
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbNet_destroy $output
}

# Rebuild each chain of the builder's delay buffers from smaller buffers
# that keep its delay. The builder takes its root buffer (sg13g2_buf_16) for
# every delay buffer, even where one drives only the next beside it. Each
# chain gets the smallest floor size (members at least that size and at
# least what their reach asks) that, with members taken out where they can
# be, comes at most tolerance (ns) after the chain's old delay.
proc rebuild_delay_chains {reach_per_drive tolerance} {
  global block
  set report {}
  estimate_parasitics -placement
  set chains [delay_chains]
  set clocks {}
  set before {}
  set reach_sizes {}
  foreach chain $chains {
    regexp {^delaybuf_\d+_(.*)$} [[lindex $chain 0] getName] -> clock
    lappend clocks $clock
    lappend before [chain_delay $chain $clock]
    lappend reach_sizes [lmap inst $chain {reach_size [farthest_load $inst] $reach_per_drive}]
  }

  # time every chain with each floor size
  set delays [dict create]
  foreach floor {2 4 8} {
    foreach chain $chains sizes $reach_sizes {
      foreach inst $chain size $sizes {
        replace_cell [$inst getName] sg13g2_buf_[expr {max($size, $floor)}]
      }
    }
    estimate_parasitics -placement
    foreach chain $chains clock $clocks index [lsearch -all $chains *] {
      dict set delays $index $floor [chain_delay $chain $clock]
    }
  }

  # choose each chain's floor, then size it and take out its surplus
  set removed_total 0
  set plans {}
  foreach chain $chains old $before sizes $reach_sizes index [lsearch -all $chains *] {
    set plan [list 16 {}]
    foreach floor {2 4 8} {
      set delay [dict get $delays $index $floor]
      set stage [expr {$delay / [llength $chain]}]
      set surplus [expr {int(floor(($delay - $old) / $stage + 0.5))}]
      set floored [lmap size $sizes {expr {max($size, $floor)}}]
      set removable [removable_members $chain $floored $reach_per_drive]
      set surplus [expr {max(0, min($surplus, [llength $removable]))}]
      if {$delay - $surplus * $stage - $old <= $tolerance} {
        set plan [list $floor [lrange $removable 0 [expr {$surplus - 1}]]]
        break
      }
    }
    lappend plans $plan
  }
  foreach chain $chains sizes $reach_sizes plan $plans {
    lassign $plan floor removals
    foreach inst $chain size $sizes {
      replace_cell [$inst getName] sg13g2_buf_[expr {max($size, $floor)}]
    }
  }
  set rebuilt {}
  foreach chain $chains plan $plans {
    set kept $chain
    foreach index [lindex $plan 1] {
      remove_member [lindex $chain $index]
      set kept [lreplace $kept $index $index]
      incr removed_total
    }
    lappend rebuilt $kept
  }
  estimate_parasitics -placement

  foreach chain $chains kept $rebuilt clock $clocks old $before plan $plans {
    set line [format "delay chain %s (%s): %d buffers, %.3f ns; %d buffers of at least sg13g2_buf_%d, %.3f ns" \
      [[lindex $kept 0] getName] $clock [llength $chain] $old [llength $kept] [lindex $plan 0] \
      [chain_delay $kept $clock]]
    puts $line
    lappend report $line
  }
  lappend report "[llength $chains] delay chains rebuilt, $removed_total delay buffers taken out"
  return $report
}

# true where every sink below a net is a clock gate
proc gates_only {net} {
  set gates 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match *slgcp* $master]} {
      incr gates
    } elseif {[regexp {^sg13g2_buf_\d+$} $master] && [[$inst findITerm X] getNet] ne "NULL"} {
      if {![gates_only [[$inst findITerm X] getNet]]} {
        return 0
      }
      incr gates
    } else {
      return 0
    }
  }
  return [expr {$gates > 0}]
}

# clock gates below a net, through buffers
proc gates_below {net} {
  set gates {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match *slgcp* [[$inst getMaster] getName]]} {
      lappend gates $inst
    } elseif {[$inst findITerm X] ne "NULL" && [[$inst findITerm X] getNet] ne "NULL"} {
      set gates [concat $gates [gates_below [[$inst findITerm X] getNet]]]
    }
  }
  return $gates
}

# Move the builder's delay that only gated banks need from ahead of their
# clock gates to behind them, where it toggles only while a gate is open.
# Each delay buffer whose loads lead to clock gates alone, and whose driver
# reaches those loads, is taken out of its net, and a copy of it goes
# between each gate below it and the gate's loads.
proc move_delay_behind_gates {reach_per_drive} {
  global block
  set dbu [$block getDbUnitsPerMicron]
  set moved 0
  set copies 0
  set index 0
  set again 1
  while {$again} {
    set again 0
    foreach inst [$block getInsts] {
      if {![string match delaybuf_* [$inst getName]] || [string match delaybuf_gate_* [$inst getName]]} {
        continue
      }
      set output [[$inst findITerm X] getNet]
      set input [[$inst findITerm A] getNet]
      if {$output eq "NULL" || $input eq "NULL" || ![gates_only $output]} {
        continue
      }

      # the driver above must reach the loads it takes over
      set driver [$input getFirstOutput]
      if {$driver eq "NULL" || ![regexp {^sg13g2_buf_(\d+)$} [[[$driver getInst] getMaster] getName] -> drive]} {
        continue
      }
      lassign [pin_location $driver] x y
      set loads [lsearch -all -inline -not -exact [$output getITerms] [$inst findITerm X]]
      set fits 1
      foreach iterm $loads {
        lassign [pin_location $iterm] load_x load_y
        if {(abs($load_x - $x) + abs($load_y - $y)) / double($dbu) > $drive * $reach_per_drive} {
          set fits 0
        }
      }
      if {!$fits} {
        continue
      }

      # copy the buffer behind every gate below it, then take it out
      set master [$inst getMaster]
      foreach gate [gates_below $output] {
        set gate_output [[$gate findITerm GCLK] getNet]
        set gate_loads [lsearch -all -inline -not -exact [$gate_output getITerms] [$gate findITerm GCLK]]
        set buffer [odb::dbInst_create $block $master delaybuf_gate_$index]
        set net [odb::dbNet_create $block delaybuf_gate_net_$index]
        $net setSigType CLOCK
        foreach iterm $gate_loads {
          $iterm disconnect
          $iterm connect $net
        }
        [$buffer findITerm A] connect $gate_output
        [$buffer findITerm X] connect $net
        lassign [$gate getLocation] gate_x gate_y
        $buffer setLocation $gate_x $gate_y
        $buffer setPlacementStatus PLACED
        incr index
        incr copies
      }
      remove_member $inst
      incr moved
      set again 1
    }
  }
  return "$moved delay buffers moved behind clock gates as $copies copies"
}
