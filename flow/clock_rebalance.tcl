# Clock balancing on the routed wires, sourced by the ECO rounds where the
# level's configuration sets clock_rebalance (the top).
#
# The tree step (flow/clock_balance.tcl) balances on placement parasitics.
# In run release-2 routing then moved whole gated subtrees: the 276 clk
# registers behind u_model2.u_sum_gate came out up to 0.27 ns late and four
# gated ring_clk banks of u_regs 0.3 ns early, so the routed spreads were
# 0.413 and 0.435 ns where the tree had 0.198 and 0.162. The partition and
# memory clock pins, hung by the same estimate, missed by up to 0.15 and
# 0.18 ns. Run tree-2 balanced once more on the routed wires of that layout,
# as this step does in the first ECO round, and reached both spreads; one
# partition pin overshot there, since a fixed step was taken for the delay
# of a pad ahead of the partition's sg13g2_buf_16. Here such a pad is sized
# by the timer, and the second round corrects the partition and memory pins
# once more on the first round's extracted wires.
#
# The first round (clock_rebalance_registers 1):
# - takes out each of the tree step's pad buffers whose whole subtree comes
#   more than clock_rebalance_late after its clock's mean register arrival,
#   and none below one taken out;
# - puts clock_pad_buffer pads ahead of the highest cell whose latest
#   register is more than clock_rebalance_early before the mean, one for
#   each clock_pad_step that it lacks.
# Both rounds then time again, and bring each partition clock pin's
# registers within clock_rebalance_partition of the top's mean, and each
# memory clock pin's lead on the top's clk registers within
# clock_rebalance_memory of memory_clock_lead: an early pin gains pads ahead
# of its own buffer, sized by the timer (pad_pin_sized), and a late one loses
# the last pad that this step put there, or else its buffer grows, where
# that brings it closer.
#
# The ECO reroutes every net that this step touched (::eco_extra_nets and
# the new cells' nets) with its hold buffers.
source flow/clock_balance.tcl
set slow [lindex $corners 0]
# pads of this step are numbered from 10000 in the first round and 20000 in
# the second, and always past any pad already there
set clock_pad_index [expr {$::eco_prefix eq "" ? 10000 : 20000}]
foreach inst [$block getInsts] {
  if {[regexp {^clock_pad_buffer_(\d+)$} [$inst getName] -> index] && $index >= $clock_pad_index} {
    set clock_pad_index [expr {$index + 1}]
  }
}
set ::eco_extra_nets {}
set rebalance_lines {}

proc rebalance_note {line} {
  global rebalance_lines
  puts $line
  lappend rebalance_lines $line
}

proc mean_arrival {clock} {
  sta::worst_slack_cmd max
  set values [dict values [register_arrivals $clock]]
  set total 0.0
  foreach value $values {
    set total [expr {$total + $value}]
  }
  return [expr {$total / [llength $values]}]
}

# the rising clock's arrival at a pin at slow, in ns
proc pin_arrival {pin_name clock} {
  global slow
  sta::worst_slack_cmd max
  set vertex [lindex [[lindex [get_pins $pin_name] 0] vertices] 0]
  set times [::clock_arrival::at_vertex $vertex rise]
  if {![dict exists $times $clock $slow]} {
    utl::error FLW 90 "no $clock arrival at $pin_name"
  }
  return [expr {[dict get $times $clock $slow] * 1e9}]
}

proc rebalance_registers {clock} {
  global block clock_pad_step clock_pad_max clock_rebalance_late clock_rebalance_early
  sta::worst_slack_cmd max
  set tree [clock_tree_walk $clock]
  set arrivals [register_arrivals $clock]
  set values [dict values $arrivals]
  set total 0.0
  foreach value $values {
    set total [expr {$total + $value}]
  }
  set mean [expr {$total / [llength $values]}]
  set spread [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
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
    if {$skip || $low <= $mean + $clock_rebalance_late} {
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
  set floor [expr {$mean - $clock_rebalance_early}]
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
  rebalance_note [format "rebalance %s: mean %.3f ns, spread %.3f ns, %d pad buffers taken out, %d added" \
    $clock $mean $spread $removed $padded]
}

# the buffer that drives a partition or memory clock pin alone (antenna
# cells aside): the flow gives each such pin one
proc pin_buffer {pin_name} {
  global block
  lassign [split $pin_name /] inst_name mterm_name
  set net [[[$block findInst $inst_name] findITerm $mterm_name] getNet]
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match *antenna* [[[$iterm getInst] getMaster] getName]]} {
      incr loads
    }
  }
  set driver [$net getFirstOutput]
  if {$loads != 1 || $driver eq "NULL" || ![regexp {^sg13g2_buf_\d+$} [[[$driver getInst] getMaster] getName]]} {
    utl::error FLW 91 "$pin_name has no buffer of its own to put a pad ahead of"
  }
  return [$driver getInst]
}

# the pad that the step put last ahead of a pin's buffer, or NULL
proc pin_pad {buffer} {
  set driver [[[$buffer findITerm A] getNet] getFirstOutput]
  if {$driver eq "NULL" || ![regexp {^clock_pad_buffer_(\d+)$} [[$driver getInst] getName] -> index]} {
    return NULL
  }
  # the tree step's pads are numbered below 10000
  if {$index < 10000} {
    return NULL
  }
  return [$driver getInst]
}

proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Take one pad out: its loads join its input net. Returns the delay that it
# added on the extracted wires (its input to its load).
proc remove_pin_pad {pad buffer clock} {
  global block
  set step [expr {[pin_arrival [iterm_name [$buffer findITerm A]] $clock] - [pin_arrival [iterm_name [$pad findITerm A]] $clock]}]
  set input [[$pad findITerm A] getNet]
  set output [[$pad findITerm X] getNet]
  # the buffer and any antenna cell that a repair put on the pad's output
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $pad} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $pad
  odb::dbNet_destroy $output
  lappend ::eco_extra_nets [$input getName]
  return $step
}

# Delay a clock pin by about `needed` ns with pads ahead of its own buffer,
# each of the size whose delay comes closest to what is still lacking. The
# timer reads a new pad's input as having no wire, while the routed wire to
# the buffer stays and then ends at the pad, so each timed step gets that
# wire's delay (the buffer input's arrival less its driver's, before the
# pad) added back. In run tree-3's first try, without that, pads came out
# 0.12 to 0.55 ns longer than timed. A pad that brings the pin no closer is
# taken out again; a size whose output edge is over the clock slew limit is
# not used. Returns the delay gained, as timed.
proc pad_pin_sized {pin_name clock needed} {
  global block clock_pad_index clock_rebalance_pads clock_sink_slew_limit clock_rebalance_max_pads
  set buffer [pin_buffer $pin_name]
  set load [$buffer findITerm A]
  set load_name [iterm_name $load]
  set gained 0.0
  for {set count 0} {$count < $clock_rebalance_max_pads} {incr count} {
    set lacking [expr {$needed - $gained}]
    set before [pin_arrival $pin_name $clock]
    set source [[$load getNet] getFirstOutput]
    set wire [expr {[pin_arrival $load_name $clock] - [pin_arrival [iterm_name $source] $clock]}]
    set name clock_pad_buffer_$clock_pad_index
    pad_pins [list $load] 1 [lindex $clock_rebalance_pads 0]
    set pad [$block findInst $name]
    set best ""
    set best_error [expr {abs($lacking)}]
    foreach size $clock_rebalance_pads {
      replace_cell $name $size
      set step [expr {[pin_arrival $pin_name $clock] - $before + $wire}]
      if {[get_property [get_pins $load_name] slew_max] > $clock_sink_slew_limit} {
        continue
      }
      set error [expr {abs($lacking - $step)}]
      if {$error < $best_error} {
        set best $size
        set best_error $error
        set best_step $step
      }
    }
    if {$best eq ""} {
      # no size brings the pin closer: take the pad out again
      set input [[$pad findITerm A] getNet]
      set output [[$pad findITerm X] getNet]
      $load disconnect
      odb::dbInst_destroy $pad
      odb::dbNet_destroy $output
      $load connect $input
      break
    }
    replace_cell $name $best
    set gained [expr {$gained + $best_step}]
    rebalance_note [format "  %s %s ahead of %s: %+.3f ns (wire %.3f ns)" $name $best $load_name $best_step $wire]
  }
  return $gained
}

# A late pin with no pad to take out: give its own buffer the stronger size
# that brings it closest, as timed (a resize keeps the extracted wires).
# Returns the delay saved. In run tree-3 the first try left u_history2
# A_CLK at a lead of 0.400 ns, with no pad ahead of it.
proc upsize_pin_buffer {pin_name buffer clock offset} {
  global clock_rebalance_pads
  set name [$buffer getName]
  set master [[$buffer getMaster] getName]
  if {![regexp {^(sg13g2_buf)_(\d+)$} $master -> base drive]} {
    return 0.0
  }
  set before [pin_arrival $pin_name $clock]
  set best $master
  set best_error $offset
  foreach stronger {2 4 8 16} {
    if {$stronger <= $drive} {
      continue
    }
    replace_cell $name ${base}_$stronger
    set error [expr {abs($offset - ($before - [pin_arrival $pin_name $clock]))}]
    if {$error < $best_error} {
      set best ${base}_$stronger
      set best_error $error
    }
  }
  replace_cell $name $best
  set saved [expr {$before - [pin_arrival $pin_name $clock]}]
  if {$best ne $master} {
    rebalance_note [format "  %s from %s to %s: %+.3f ns" $name $master $best [expr {-$saved}]]
  }
  return $saved
}

# Bring a pin's offset (early negative) inside +/- tolerance: take out the
# step's last pad ahead of a late pin where that brings it closer, and pad
# an early one, aiming `aim` short of 0. Returns the offset as timed.
proc balance_pin {pin_name clock offset tolerance aim} {
  set buffer [pin_buffer $pin_name]
  if {$offset > $tolerance} {
    set pad [pin_pad $buffer]
    if {$pad ne "NULL"} {
      set pad_name [$pad getName]
      set step [remove_pin_pad $pad $buffer $clock]
      rebalance_note [format "  %s taken out ahead of %s: %+.3f ns" $pad_name [$buffer getName] [expr {-$step}]]
      set offset [expr {$offset - $step}]
    }
  }
  if {$offset > $tolerance} {
    set offset [expr {$offset - [upsize_pin_buffer $pin_name $buffer $clock $offset]}]
  }
  if {$offset < -$tolerance} {
    set offset [expr {$offset + [pad_pin_sized $pin_name $clock [expr {-$offset - $aim}]]}]
  }
  return $offset
}

if {$clock_rebalance_registers && $::eco_prefix eq ""} {
  foreach clock {clk ring_clk} {
    rebalance_registers $clock
  }
}

set means [dict create]
foreach clock {clk ring_clk} {
  dict set means $clock [mean_arrival $clock]
  rebalance_note [format "rebalance %s: mean %.3f ns after the register step" $clock [dict get $means $clock]]
}

# The first round aims a little short, since its timing of the register
# step's changes is rough; the second, on the first round's extracted
# wires, aims at the target.
set aim [expr {$::eco_prefix eq "" ? $clock_rebalance_aim : 0.0}]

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
    set pin_name "[$inst getName]/$clock"
    set diff [expr {[pin_arrival $pin_name $clock] + $latency - [dict get $means $clock]}]
    set after [balance_pin $pin_name $clock $diff $clock_rebalance_partition $aim]
    rebalance_note [format "rebalance %s: %+.3f ns against the top's mean, %+.3f ns after the step" \
      $pin_name $diff $after]
  }
}

# memory clock pins: their lead on the top's clk registers
foreach inst [$block getInsts] {
  if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    continue
  }
  foreach pin $memory_clock_pins {
    set pin_name "[$inst getName]/$pin"
    set lead [expr {[dict get $means clk] - [pin_arrival $pin_name clk]}]
    set offset [balance_pin $pin_name clk [expr {$memory_clock_lead - $lead}] $clock_rebalance_memory $aim]
    rebalance_note [format "rebalance %s: lead %.3f ns, %.3f ns after the step" $pin_name $lead \
      [expr {$memory_clock_lead - $offset}]]
  }
}
foreach line $rebalance_lines {
  puts $report $line
}
