# clock cells' power by role at typical, placement parasitics, inputs at activity 0.1 (trial comparison only)
set stage_input $::env(CLOCK_MAP_DB)
set ::clock_tree_built 1
source flow/common.tcl
estimate_parasitics -placement
constraints_after_parasitics
set_case_analysis 0 [get_ports {scan_en test_mode}]
set_power_activity -input -activity 0.1
array set scene_keys {-corner typ}
set scene [sta::parse_scene scene_keys]
set groups [dict create]
set total 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set m [$inst getMaster]
  if {[$m isBlock]} { continue }
  set name [$inst getName]
  set role other
  foreach {pattern r} {clkload* dummy clock_pad_buffer* pad delaybuf* delay macro_clock_buffer* hang partition_clock_buffer* hang *clock_reach_buffer* reach clkbuf_leaf* leaf clkbuf* builder} {
    if {[string match $pattern $name]} { set role $r; break }
  }
  if {[string match *slgcp* [$m getName]]} { set role gate }
  set clocky 0
  foreach it [$inst getITerms] {
    if {[$it getNet] ne "NULL" && [[$it getNet] getSigType] eq "CLOCK"} { set clocky 1; break }
  }
  if {!$clocky} { continue }
  set p [sta::instance_power [sta::find_instance $name] $scene]
  set power [expr {[lindex $p 0] + [lindex $p 1] + [lindex $p 2]}]
  set key "$role [$m getName]"
  if {![dict exists $groups $key]} { dict set groups $key {0 0.0} }
  lassign [dict get $groups $key] n w
  dict set groups $key [list [expr {$n + 1}] [expr {$w + $power}]]
  set total [expr {$total + $power}]
}
foreach key [lsort [dict keys $groups]] {
  lassign [dict get $groups $key] n w
  puts [format "CTSPOWER %-30s %5d %8.3f mW" $key $n [expr {$w * 1e3}]]
}
puts [format "CTSPOWER total %.3f mW" [expr {$total * 1e3}]]
