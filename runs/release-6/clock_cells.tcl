# Clock network cells of the top by master: count, area and power at
# typical without workload (inputs at activity 0.1), summed over each
# cell's own report_power figure (run release-6). Environment as for
# scripts/clock_map.tcl, with CORNERS=typ.
set stage_input $::env(CLOCK_MAP_DB)
set ::clock_tree_built 1
set ::parasitics_first 1
source flow/common.tcl
read_spef $::env(CLOCK_MAP_SPEF)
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
  foreach it [$inst getITerms] {
    if {[$it isOutputSignal] && [$it getNet] ne "NULL" && [[$it getNet] getSigType] eq "CLOCK"} {
      set name [$m getName]
      set p [sta::instance_power [sta::find_instance [$inst getName]] $scene]
      set power [expr {[lindex $p 0] + [lindex $p 1] + [lindex $p 2]}]
      if {![dict exists $groups $name]} { dict set groups $name {0 0.0 0.0} }
      lassign [dict get $groups $name] n a w
      dict set groups $name [list [expr {$n + 1}] [expr {$a + [$m getWidth] * [$m getHeight] / 1e6}] [expr {$w + $power}]]
      set total [expr {$total + $power}]
      break
    }
  }
}
dict for {name v} $groups {
  lassign $v n a w
  puts [format "CLOCKCELLS %-22s %5d cells %9.0f um2 %8.3f mW" $name $n $a [expr {$w * 1e3}]]
}
puts [format "CLOCKCELLS total %.3f mW" [expr {$total * 1e3}]]
