# Scan replacement and chain stitching

# Run alone, this is the replacement stage. The placement stage sources it
# again with scan_step set to stitch, once cells have locations.
if {![info exists scan_step]} {
  set scan_step replace
  set stage_input $::env(BUILD_DIR)/2_floorplan.odb
  source flow/common.tcl
}

set db [ord::get_db]
set block [ord::get_db_block]
set scan_master [$db findMaster $scan_cell]
set scan_enable [[$block findBTerm scan_en] getNet]

# trace a clock pin back through buffers, inverters and gates to its port
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set next [$inst findITerm CLK]
    if {$next eq "NULL"} {
      set next [$inst findITerm A]
    }
    if {$next eq "NULL"} {
      return ""
    }
    set net [$next getNet]
  }
  return ""
}

# Order cells for a chain that starts and ends on the north edge: down the
# west half in bands, back up the east half.
proc u_order {insts band} {
  set points {}
  foreach inst $insts {
    set box [$inst getBBox]
    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
  }
  set points [lsort -integer -index 0 $points]
  set half [expr {[llength $points] / 2}]
  set order {}
  foreach side {west east} part [list [lrange $points 0 [expr {$half - 1}]] [lrange $points $half end]] {
    set bands [dict create]
    foreach point $part {
      dict lappend bands [expr {[lindex $point 1] / $band}] $point
    }
    set keys [lsort -integer [dict keys $bands]]
    if {$side eq "west"} {
      set keys [lreverse $keys]
    }
    set forward 1
    foreach key $keys {
      set row [lsort -integer -index 0 [dict get $bands $key]]
      if {!$forward} {
        set row [lreverse $row]
      }
      foreach point $row {
        lappend order [lindex $point 2]
      }
      set forward [expr {!$forward}]
    }
  }
  return $order
}

# tell a synchronizer's first stage by name or by a driver in the other domain
proc first_stage {inst domain domains} {
  global sync_first_stage_pattern
  set q_net [[$inst findITerm Q] getNet]
  if {[string match $sync_first_stage_pattern [$inst getName]]} {
    return 1
  }
  if {$q_net ne "NULL" && [string match $sync_first_stage_pattern [$q_net getName]]} {
    return 1
  }
  set d_net [[$inst findITerm D] getNet]
  if {$d_net eq "NULL"} {
    return 0
  }
  set driver [$d_net getFirstOutput]
  if {$driver eq "NULL"} {
    return 0
  }
  set source [$driver getInst]
  return [expr {[dict exists $domains [$source getName]] && [dict get $domains [$source getName]] ne $domain}]
}

# remove the tie or buffer tree left on a port's old net
proc prune_driver {net} {
  while {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    set inst [[lindex [$net getITerms] 0] getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^sg13g2_(tiehi|tielo|buf_\d+|inv_\d+)$} $master]} {
      break
    }
    set input [$inst findITerm A]
    set next [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $next
  }
}

if {$scan_step eq "replace"} {

  # collect plain flops first, since the loop below destroys them
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match sg13g2_dfrbp* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }

  # Swap every flop for the scan flop. The pins differ, so each flop is
  # rebuilt under its own name with its nets, and a used Q_N gets an inverter.
  set inverter [$db findMaster sg13g2_inv_1]
  set inverters 0
  foreach inst $flops {
    set name [$inst getName]
    set location [$inst getLocation]
    set nets [dict create]
    foreach pin {D CLK RESET_B Q Q_N} {
      set iterm [$inst findITerm $pin]
      dict set nets $pin [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $scan_master $name]
    foreach pin {D CLK RESET_B} {
      [$flop findITerm $pin] connect [dict get $nets $pin]
    }
    [$flop findITerm SCE] connect $scan_enable
    set q_net [dict get $nets Q]
    set q_n_net [dict get $nets Q_N]
    if {$q_n_net ne "NULL"} {
      if {$q_net eq "NULL"} {
        set q_net [odb::dbNet_create $block ${name}_true]
      }
      set inverse [odb::dbInst_create $block $inverter ${name}_inverse]
      [$inverse findITerm A] connect $q_net
      [$inverse findITerm Y] connect $q_n_net
      incr inverters
    }
    if {$q_net ne "NULL"} {
      [$flop findITerm Q] connect $q_net
    }
  }
  puts "replaced [llength $flops] flops with $scan_cell, $inverters inverters for Q_N"

  # check that no flop without a scan input is left
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$inst findITerm CLK] ne "NULL" && [$inst findITerm SCD] eq "NULL" && ![string match *lgcp* [$master getName]]} {
      utl::error FLW 20 "[$inst getName] ([$master getName]) has no scan input"
    }
  }
  write_db $build_dir/2_scan.odb

} else {


  # sort scan flops by clock domain
  set domains [dict create]
  set members [dict create]
  foreach inst [$block getInsts] {
    # Timing-driven placement may have sized some up, so take every cell with
    # a scan input, but never a spare, whose pins stay tied.
    if {[$inst findITerm SCD] eq "NULL" || [[$inst getMaster] isBlock] || [string match spare_* [$inst getName]]} {
      continue
    }
    set domain [clock_port [$inst findITerm CLK]]
    if {$domain eq ""} {
      utl::error FLW 21 "[$inst getName] has a clock that reaches no port"
    }
    dict set domains [$inst getName] $domain
    dict lappend members $domain $inst
  }

  # split each domain's flops over its chains by location, west to east
  set chains_of [dict create]
  foreach chain $scan_chains {
    dict lappend chains_of [lindex $chain 1] [lindex $chain 0]
  }
  foreach domain [dict keys $members] {
    if {![dict exists $chains_of $domain]} {
      utl::error FLW 22 "no scan chain is planned for clock $domain"
    }
  }

  set band [expr {40 * [$block getDbUnitsPerMicron]}]
  set report [open $report_dir/scan_chains.txt w]
  dict for {domain indices} $chains_of {
    if {![dict exists $members $domain]} {
      utl::error FLW 23 "scan chains $indices are planned for clock $domain, which clocks no flop"
    }
    set flops {}
    foreach inst [dict get $members $domain] {
      set box [$inst getBBox]
      lappend flops [list [$box xMin] $inst]
    }
    set flops [lsort -integer -index 0 $flops]
    set count [llength $indices]
    set total [llength $flops]
    for {set part 0} {$part < $count} {incr part} {
      set index [lindex $indices $part]
      set first [expr {$part * $total / $count}]
      set last [expr {($part + 1) * $total / $count - 1}]
      set cells {}
      foreach flop [lrange $flops $first $last] {
        lappend cells [lindex $flop 1]
      }
      set order [u_order $cells $band]

      # keep a synchronizer's first stage off the end of the chain
      set end [expr {[llength $order] - 1}]
      while {$end > 0 && [first_stage [lindex $order $end] $domain $domains]} {
        incr end -1
      }
      if {$end < [llength $order] - 1} {
        set order [concat [lrange $order 0 [expr {$end - 1}]] [lrange $order [expr {$end + 1}] end] [list [lindex $order $end]]]
      }

      # stitch scan_in, SCD to Q along the order, then scan_out
      set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
      foreach inst $order {
        [$inst findITerm SCD] connect $previous
        set q_iterm [$inst findITerm Q]
        set previous [$q_iterm getNet]
        if {$previous eq "NULL"} {
          set previous [odb::dbNet_create $block [$inst getName]_scan]
          $q_iterm connect $previous
        }
      }
      set out_port [$block findBTerm "scan_out\[$index\]"]
      set old_net [$out_port getNet]
      $out_port disconnect
      $out_port connect $previous
      if {$old_net ne "NULL"} {
        if {[llength [$old_net getITerms]] > 1 && [$old_net getName] eq [$out_port getName]} {
          $old_net rename scan_out_${index}_tie
        }
        prune_driver $old_net
      }
      set line [format "chain %d  %-9s %5d flops  first %s  last %s" $index $domain [llength $order] \
        [[lindex $order 0] getName] [[lindex $order end] getName]]
      puts $line
      puts $report $line
    }
  }
  close $report
}
