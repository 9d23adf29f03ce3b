# Trial: balance the top's clock again on the routed, extracted wires, in
# the first ECO step (ECO_REBALANCE=1). Pad buffers whose whole subtree comes
# late are taken out, early subtrees gain pad buffers, and early partition
# and memory clock pins gain one ahead of their own buffer.
source flow/clock_balance.tcl
set slow [lindex $corners 0]
set clock_pad_index 10000
set ::eco_extra_nets {}
proc rebalance_clock {clock} {
  global block clock_pad_step clock_pad_max
  set tree [clock_tree_walk $clock]
  set arrivals [register_arrivals $clock]
  set values [dict values $arrivals]
  set total 0.0
  foreach value $values {
    set total [expr {$total + $value}]
  }
  set mean [expr {$total / [llength $values]}]
  set bounds [subtree_bounds $tree $arrivals]
  set removed 0
  set taken [dict create]
  foreach name [dict get $tree order] {
    if {![string match clock_pad_buffer* $name] || ![dict exists $bounds $name]} {
      continue
    }
    # a pad below one already taken out moves with it
    set above [dict get $tree cells $name]
    set skip 0
    while {$above ne ""} {
      if {[dict exists $taken $above]} {
        set skip 1
        break
      }
      set above [dict get $tree cells $above]
    }
    lassign [dict get $bounds $name] low high
    if {$skip || $low <= $mean + 0.06} {
      continue
    }
    set inst [$block findInst $name]
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm X] getNet]
    foreach iterm [$output getITerms] {
      if {[$iterm getInst] ne $inst} {
        $iterm disconnect
        $iterm connect $input
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    lappend ::eco_extra_nets [$input getName]
    dict set taken $name 1
    incr removed
  }
  set padded 0
  set floor [expr {$mean - 0.10}]
  set pending [dict get $tree children ""]
  while {[llength $pending] > 0} {
    set name [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {![dict exists $bounds $name] || [$block findInst $name] eq "NULL"} {
      continue
    }
    lassign [dict get $bounds $name] low high
    if {$low >= $floor} {
      continue
    }
    set steps [expr {min($clock_pad_max, int(($mean + 0.05 - $high) / $clock_pad_step))}]
    if {$steps >= 1} {
      pad_cell $name $steps
      incr padded $steps
      continue
    }
    if {[dict exists $tree children $name]} {
      set pending [concat $pending [dict get $tree children $name]]
    }
  }
  puts [format "rebalance %s: mean %.3f ns, %d pad buffers taken out, %d added" $clock $mean $removed $padded]
  return $mean
}
set means [dict create]
foreach clock {clk ring_clk} {
  dict set means $clock [rebalance_clock $clock]
}
# partition clock pins: their registers against the top's mean at slow
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [string match RM_IHPSG13_* [$master getName]]} {
    continue
  }
  set latency_file [open $::env(PARTITION_DIR)/[$master getName]_$slow.latency]
  set latencies [string trim [read $latency_file]]
  close $latency_file
  foreach {clock latency} $latencies {
    set iterm [$inst findITerm $clock]
    set driver [[$iterm getNet] getFirstOutput]
    set buffer [$driver getInst]
    set pin_name "[$inst getName]/$clock"
    set vertex [lindex [[lindex [get_pins $pin_name] 0] vertices] 0]
    set times [::clock_arrival::at_vertex $vertex rise]
    set arrival [expr {[dict get $times $clock $slow] * 1e9}]
    set diff [expr {$arrival + $latency - [dict get $means $clock]}]
    set steps [expr {int(round(-$diff / 0.12))}]
    puts [format "rebalance %s: %+.3f ns against the top's mean, %d pad buffers" $pin_name $diff [expr {max(0, $steps)}]]
    if {$steps >= 1} {
      pad_pins [list [$buffer findITerm A]] $steps
    }
  }
}
# memory clock pins: lead over 0.56 ns gains pad buffers ahead of the pin's buffer
foreach inst [$block getInsts] {
  if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    continue
  }
  foreach pin {A_CLK B_CLK} {
    set iterm [$inst findITerm $pin]
    set driver [[$iterm getNet] getFirstOutput]
    set pin_name "[$inst getName]/$pin"
    set vertex [lindex [[lindex [get_pins $pin_name] 0] vertices] 0]
    set times [::clock_arrival::at_vertex $vertex rise]
    set lead [expr {[dict get $means clk] - [dict get $times clk $slow] * 1e9}]
    set steps [expr {int(round(($lead - 0.50) / 0.12))}]
    puts [format "rebalance %s: lead %.3f ns, %d pad buffers" $pin_name $lead [expr {max(0, $steps)}]]
    if {$steps >= 1} {
      pad_pins [list [[$driver getInst] findITerm A]] $steps
    }
  }
}
