# Candidate nets for a spare inverter pair

set stage_input $::env(ECO_START)
set ::clock_tree_built 1
set ::parasitics_first 1
source flow/common.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# time the start with its own extracted wires, functional view
foreach corner $corners {
  read_spef -corner $corner $::env(SPEF_BASE)_$corner.spef
}
constraints_after_parasitics
set_case_analysis 0 [get_ports {scan_en test_mode}]

# centre of each spare group
set sums [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\d+)_} [$inst getName] -> group]} {
    set box [$inst getBBox]
    dict lappend sums $group [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  }
}
set centres [dict create]
dict for {group points} $sums {
  set x 0
  set y 0
  foreach {px py} $points {
    set x [expr {$x + $px}]
    set y [expr {$y + $py}]
  }
  set count [expr {[llength $points] / 2}]
  dict set centres $group [list [expr {$x / $count}] [expr {$y / $count}]]
}
puts "spare groups: [dict size $centres]"

# Take a net of one standard-cell driver and one standard-cell load, off
# the clocks and the spares, whose driver lies within reach of a group.
set reach [expr {40 * $dbu}]
set found {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isSpecial] || [$net getBTermCount] > 0 || [$net getITermCount] != 2} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set load ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set load $iterm
    }
  }
  if {$load eq "" || [[[$driver getInst] getMaster] isBlock] || [[[$load getInst] getMaster] isBlock]} {
    continue
  }
  if {[string match spare_* [[$driver getInst] getName]] || [string match spare_* [[$load getInst] getName]]} {
    continue
  }
  set box [[$driver getInst] getBBox]
  set dx [expr {([$box xMin] + [$box xMax]) / 2}]
  set dy [expr {([$box yMin] + [$box yMax]) / 2}]
  dict for {group centre} $centres {
    lassign $centre cx cy
    set distance [expr {abs($dx - $cx) + abs($dy - $cy)}]
    if {$distance <= $reach} {
      lappend found [list $net $driver $load $group $distance]
    }
  }
}
puts "nets within reach: [llength $found]"

# worst setup and hold slack through the driver over both corners
set candidates {}
foreach entry $found {
  lassign $entry net driver load group distance
  set pin_name "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
  set pin [get_pins -quiet [string map {\\ {}} $pin_name]]
  if {$pin eq ""} {
    continue
  }
  set setup [get_property $pin slack_max]
  set hold [get_property $pin slack_min]
  if {$setup eq "" || $hold eq "" || $setup > 1e20 || $hold > 1e20} {
    continue
  }
  if {$setup > 3.0 && $hold > 0.6} {
    lappend candidates [list [$net getName] $pin_name \
      "[[$load getInst] getName]/[[$load getMTerm] getName]" $group [format %.1f [expr {$distance / double($dbu)}]] \
      [format %.3f $setup] [format %.3f $hold]]
  }
}
puts "candidates with more than 3 ns setup and 0.6 ns hold slack: [llength $candidates]"
foreach candidate [lsort -real -index 4 $candidates] {
  puts "candidate [join $candidate { }]"
}
